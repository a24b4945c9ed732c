#!/usr/bin/env python3
"""Summarize the port tables of make compare-views and hold them to the netlist's ports and an optimism bound."""

import argparse
import re
import sys

CHECKS = {
    "input": ("input_setup", "input_hold"),
    "output": ("output_late", "output_early"),
}
GROUPS = CHECKS["input"] + CHECKS["output"]
COLUMNS = ["port", "check", "flat_ns", "model_ns", "difference_ps"]

# the table's slacks carry 0.1 ps, so a difference may be off by 0.1 ps after rounding
ROUNDING_PS = 0.15


def read_ports(path):
    """{bit: direction} of the first module's ports, a bus bit as name[i]."""
    declaration = re.compile(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    ports = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(r"\s*module\s+\w+", line) is not None
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
                continue
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, index)] = direction
    if not ports:
        raise ValueError("no ports found in %s" % path)
    return ports


def slack(text):
    return None if text == "-" else float(text)


def read_table(corner, path, ports, bound, misses):
    """{(port, check): (flat, model, difference)} of one corner, with its misses appended."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        misses.append("%s: no table (%s)" % (corner, error.strerror))
        return rows
    if not lines or not lines[0].startswith("#") or "difference = model - flat" not in lines[0]:
        misses.append("%s: the first line does not state the difference as model - flat" % corner)
    header_seen = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields == COLUMNS:
            header_seen = True
            continue
        where = "%s line %d" % (corner, number)
        if len(fields) != len(COLUMNS):
            misses.append("%s: %d fields, expected %d: %s" % (where, len(fields), len(COLUMNS), line.strip()))
            continue
        port, check, flat_text, model_text, difference_text = fields
        if port not in ports:
            misses.append("%s: %s is not a port of the netlist" % (where, port))
            continue
        if (port, check) in rows:
            misses.append("%s: %s %s is listed twice" % (where, port, check))
            continue
        try:
            flat, model = slack(flat_text), slack(model_text)
            difference = None if difference_text == "-" else float(difference_text)
        except ValueError:
            misses.append("%s: can't read the figures: %s" % (where, line.strip()))
            continue
        if check == "clock":
            if ports[port] != "input" or (flat, model, difference) != (None, None, None):
                misses.append("%s: clock row of %s must be an input without figures" % (where, port))
            rows[(port, check)] = (None, None, None)
            continue
        if check not in CHECKS[ports[port]]:
            misses.append("%s: %s is an %s, not timed by %s" % (where, port, ports[port], check))
            continue
        if (flat is None) != (model is None):
            side = "flat block" if model is None else "model"
            misses.append("%s: %s %s is timed in the %s only" % (where, port, check, side))
            continue
        if flat is not None:
            if difference is None or abs(difference - (model - flat) * 1000.0) > ROUNDING_PS:
                misses.append("%s: %s %s difference %s is not model - flat" % (where, port, check, difference_text))
                continue
            if difference > bound:
                misses.append("%s: %s %s %+.1f ps is optimistic beyond the bound of %g ps"
                              % (corner, port, check, difference, bound))
        elif difference is not None:
            misses.append("%s: %s %s has a difference but no slacks" % (where, port, check))
        rows[(port, check)] = (flat, model, difference)
    if not header_seen:
        misses.append("%s: no column line '%s'" % (corner, " ".join(COLUMNS)))
    for port, direction in sorted(ports.items()):
        if (port, "clock") in rows:
            continue
        for check in CHECKS[direction]:
            if (port, check) not in rows:
                misses.append("%s: %s %s is absent from the table" % (corner, port, check))
    return rows


def summarize(corner, rows):
    lines = []
    for group in GROUPS:
        timed = [(row[2], port) for (port, check), row in rows.items() if check == group and row[2] is not None]
        untimed = sum(1 for (port, check), row in rows.items() if check == group and row[2] is None)
        if not timed:
            lines.append("%-6s %-13s %5d %5d %10s %-18s %10s %-18s" % (corner, group, 0, untimed, "-", "-", "-", "-"))
            continue
        low = min(timed)
        high = max(timed)
        lines.append("%-6s %-13s %5d %5d %+10.1f %-18s %+10.1f %-18s"
                     % (corner, group, len(timed), untimed, low[0], low[1], high[0], high[1]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist whose ports every table must list")
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--bound-ps", type=float, required=True,
                        help="largest difference, model - flat, that may stand on the optimistic side")
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist)
    misses = []
    summary = []
    for entry in arguments.table:
        corner, separator, path = entry.partition("=")
        if not separator or not corner or not path:
            parser.error("--table takes CORNER=PATH, not %s" % entry)
        rows = read_table(corner, path, ports, arguments.bound_ps, misses)
        if rows:
            summary.extend(summarize(corner, rows))

    print("difference = model - flat in ps, negative where the model is pessimistic")
    print("%-6s %-13s %5s %5s %10s %-18s %10s %-18s"
          % ("corner", "check", "timed", "none", "min", "at", "max", "at"))
    for line in summary:
        print(line)
    if misses:
        print("FAIL compare-views: %d miss%s" % (len(misses), "" if len(misses) == 1 else "es"))
        for miss in misses:
            print("    %s" % miss)
        return 1
    print("PASS compare-views: %d ports, every difference within +%g ps" % (len(ports), arguments.bound_ps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
