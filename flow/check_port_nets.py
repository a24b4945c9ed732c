#!/usr/bin/env python3
"""Hold the pin net of every port to bounds on its routed length, its capacitance and its cells."""

import argparse
import sys

from compare_views import read_ports

COLUMNS = ["port", "direction", "net", "length_um", "capacitance_ff", "cells", "cell_distances"]
DIODE_CELL = "sg13g2_antennanp"


def read_cells(text):
    """[(master, distance)] of a cell_distances field, '-' for none."""
    if text == "-":
        return []
    cells = []
    for entry in text.split(","):
        master, separator, distance = entry.rpartition(":")
        if not separator or not master:
            raise ValueError("'%s' is not master:distance" % entry)
        cells.append((master, float(distance)))
    return cells


def read_table(path):
    """{port: row} of the table, each row a dict of the parsed columns."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ValueError("%s is empty" % path)
    if not lines[0].startswith("# ") or "final.odb" not in lines[0] or "final_slow.spef" not in lines[0]:
        raise ValueError("%s: the first line does not name the database and its parasitics" % path)
    if len(lines) < 2 or lines[1].split() != COLUMNS:
        raise ValueError("%s line 2: expected the column names %s" % (path, " ".join(COLUMNS)))
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        where = "%s line %d" % (path, number)
        if len(fields) != len(COLUMNS):
            raise ValueError("%s: %d fields, expected %d: %s" % (where, len(fields), len(COLUMNS), line.strip()))
        port, direction, net, length, capacitance, count, distances = fields
        if direction not in ("input", "output"):
            raise ValueError("%s: direction '%s'" % (where, direction))
        if port in rows:
            raise ValueError("%s: %s is listed twice" % (where, port))
        try:
            cells = read_cells(distances)
            row = {
                "direction": direction,
                "net": net,
                "length": float(length),
                "capacitance": float(capacitance),
                "count": int(count),
                "cells": cells,
            }
        except ValueError as error:
            raise ValueError("%s: %s" % (where, error))
        others = sum(1 for master, _ in cells if master != DIODE_CELL)
        if others != row["count"]:
            raise ValueError("%s: %s counts %d cells, but lists %d other than %s"
                             % (where, port, row["count"], others, DIODE_CELL))
        rows[port] = row
    if not rows:
        raise ValueError("%s has no port lines" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog of the block")
    parser.add_argument("--max-length-um", type=float, required=True)
    parser.add_argument("--max-cap-ff", type=float, required=True)
    parser.add_argument("--max-cells", type=int, default=1,
                        help="cells other than antenna diodes on a pin net, the driver of an output included")
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist)
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print("port_nets: FAIL: %s" % error)
        return 1

    misses = []
    for port in sorted(ports):
        if port not in rows:
            misses.append("%s: port of the netlist missing from the table" % port)
        elif rows[port]["direction"] != ports[port]:
            misses.append("%s: %s in the table, %s in the netlist" % (port, rows[port]["direction"], ports[port]))
    for port in sorted(rows):
        if port not in ports:
            misses.append("%s: not a port of the netlist" % port)

    for port, row in rows.items():
        if row["length"] > args.max_length_um:
            misses.append("%s: routed length %.1f um over the bound of %g um" % (port, row["length"], args.max_length_um))
        if row["capacitance"] > args.max_cap_ff:
            misses.append("%s: capacitance %.2f fF over the bound of %g fF" % (port, row["capacitance"], args.max_cap_ff))
        if row["count"] > args.max_cells:
            misses.append("%s: %d cells other than antenna diodes, over the bound of %d"
                          % (port, row["count"], args.max_cells))

    bound_cells = "%d cell%s" % (args.max_cells, "" if args.max_cells == 1 else "s")
    longest = max(rows, key=lambda port: rows[port]["length"])
    largest = max(rows, key=lambda port: rows[port]["capacitance"])
    print("port_nets: %d ports, longest pin net %.1f um (%s), largest capacitance %.2f fF (%s)"
          % (len(rows), rows[longest]["length"], longest, rows[largest]["capacitance"], largest))
    for miss in misses:
        print("port_nets: FAIL: %s" % miss)
    if misses:
        over = len({miss.split(":")[0] for miss in misses})
        print("port_nets: FAIL: %d misses on %d ports, bounds %g um, %g fF and %s"
              % (len(misses), over, args.max_length_um, args.max_cap_ff, bound_cells))
        return 1
    print("port_nets: every pin net within %g um, %g fF and %s" % (args.max_length_um, args.max_cap_ff, bound_cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
