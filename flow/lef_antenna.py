#!/usr/bin/env python3
"""Give every signal pin of the block's abstract the gate and diffusion area on its net."""

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# cell LEF

def read_cell_lef(path, masters):
    """Add {master: {"block": bool, "pins": {pin: (gate, diffusion)}}} from one LEF, None where a pin has no figure."""
    macro = None
    pin = None
    definitions = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and macro is None:
                if len(words) < 2:
                    raise InputError("%s:%d: MACRO without a name" % (path, number))
                macro = words[1]
                masters[macro] = {"block": False, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None:
                macro = None
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                masters[macro]["pins"][pin] = [None, None]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                try:
                    value = float(words[1])
                except (IndexError, ValueError):
                    raise InputError("%s:%d: unreadable %s" % (path, number, words[0]))
                figures = masters[macro]["pins"][pin]
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                # A figure given for several layers is the same device seen
                # from each, so the largest is taken, not the sum.
                figures[index] = value if figures[index] is None else max(figures[index], value)
    if macro is not None:
        raise InputError("%s ends inside MACRO %s" % (path, macro))


# DEF

def def_sections(path):
    """Lines of the COMPONENTS, PINS and NETS sections, each with its declared count."""
    section = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    yield section, "start", int(words[1]), number
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                yield section, "end", None, number
                section = None
                continue
            yield section, "line", line, number


def read_def(path):
    """{instance: master}, {port: net} of signal ports, and {net: [(instance, pin)]} of the nets that hold a port."""
    components = {}
    ports = {}
    port_nets = {}
    counts = {}
    seen = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    net = None
    connecting = False
    connections = []
    pin = None

    def close_net():
        if net is not None and any(instance == "PIN" for instance, _ in connections):
            port_nets[net] = list(connections)

    for section, kind, line, number in def_sections(path):
        if kind == "start":
            counts[section] = line
            continue
        if kind == "end":
            if section == "NETS":
                close_net()
                net = None
            continue
        words = line.split()
        if section == "COMPONENTS":
            if words[0] == "-":
                if len(words) < 3:
                    raise InputError("%s:%d: unparsed component '%s'" % (path, number, line.strip()))
                components[words[1]] = words[2]
                seen[section] += 1
        elif section == "PINS":
            if words[0] == "-":
                if len(words) < 2:
                    raise InputError("%s:%d: unparsed pin '%s'" % (path, number, line.strip()))
                pin = unescape(words[1])
                ports[pin] = {"net": None, "use": "SIGNAL"}
                seen[section] += 1
            for index, word in enumerate(words[:-1]):
                if word == "NET" and words[index - 1] == "+":
                    ports[pin]["net"] = words[index + 1]
                elif word == "USE" and words[index - 1] == "+":
                    ports[pin]["use"] = words[index + 1]
        elif section == "NETS":
            if words[0] == "-":
                close_net()
                if len(words) < 2:
                    raise InputError("%s:%d: unparsed net '%s'" % (path, number, line.strip()))
                net = words[1]
                connections = []
                connecting = True
                seen[section] += 1
                words = words[2:]
            if not connecting:
                continue
            text = " ".join(words)
            end = re.search(r"(^|\s)[+;]", text)
            if end:
                text = text[:end.start()]
                connecting = False
            groups = re.findall(r"\(\s*(\S+)\s+(\S+)[^()]*\)", text)
            if re.sub(r"\([^()]*\)", "", text).strip():
                raise InputError("%s:%d: unparsed connection in net %s '%s'" % (path, number, net, line.strip()))
            connections.extend((instance, unescape(pin_name) if instance == "PIN" else pin_name)
                               for instance, pin_name in groups)

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise InputError("%s has no %s section" % (path, section))
        if seen[section] != counts[section]:
            raise InputError("%s declares %d %s and holds %d" % (path, counts[section], section, seen[section]))
    return components, ports, port_nets


# figures of each port

def port_figures(components, ports, port_nets, masters):
    errors = []
    warnings = []
    figures = {}
    for instance, master in sorted(components.items()):
        if master not in masters:
            errors.append("cell %s is a %s, which no cell LEF holds" % (instance, master))
    for port, pin in sorted(ports.items()):
        if pin["use"] in SUPPLY_USES:
            continue
        gate = 0.0
        diffusion = 0.0
        if pin["net"] is None:
            errors.append("port %s has no NET in the DEF" % port)
        connections = port_nets.get(pin["net"], [])
        if pin["net"] and pin["net"] not in port_nets:
            errors.append("port %s is on net %s, which has no connection to it in NETS" % (port, pin["net"]))
        for instance, cell_pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                errors.append("net %s of port %s connects %s, which is no component" % (pin["net"], port, instance))
                continue
            if master not in masters:
                continue
            if cell_pin not in masters[master]["pins"]:
                errors.append("net %s of port %s connects %s/%s, a pin that %s lacks" % (pin["net"], port, instance, cell_pin, master))
                continue
            cell_gate, cell_diffusion = masters[master]["pins"][cell_pin]
            if masters[master]["block"]:
                warnings.append("port %s reaches the macro pin %s/%s (%s) on net %s"
                                % (port, instance, cell_pin, master, pin["net"]))
            elif cell_gate is None and cell_diffusion is None:
                errors.append("net %s of port %s connects %s/%s, and %s gives that pin no antenna figure"
                              % (pin["net"], port, instance, cell_pin, master))
            gate += cell_gate or 0.0
            diffusion += cell_diffusion or 0.0
        figures[port] = (gate, diffusion)
    return figures, errors, warnings


# abstract

def rewrite_abstract(path, figures):
    """Lines of the abstract with each signal pin's figures replaced, and the signal pins written."""
    output = []
    macros = 0
    pin = None
    body = []
    written = []
    with open(path) as lef:
        lines = lef.readlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if pin is None:
            if words and words[0] == "MACRO":
                macros += 1
            if words and words[0] == "PIN":
                if len(words) != 2:
                    raise InputError("%s:%d: unparsed pin '%s'" % (path, number, line.strip()))
                pin = words[1]
                body = [line]
            else:
                output.append(line)
            continue
        body.append(line)
        if words[:2] != ["END", pin]:
            continue
        use = [entry.replace(";", " ; ").split() for entry in body]
        use = [entry[1] for entry in use if entry and entry[0] == "USE" and len(entry) > 1]
        if use and use[0] in SUPPLY_USES:
            output.extend(body)
        else:
            if pin not in figures:
                raise InputError("signal pin %s of the abstract is not a signal port of the DEF" % pin)
            output.extend(rewrite_pin(pin, body, figures[pin], path))
            written.append(pin)
        pin = None
    if pin is not None:
        raise InputError("%s ends inside PIN %s" % (path, pin))
    if macros != 1:
        raise InputError("%s holds %d macros, not one" % (path, macros))
    return output, written


def rewrite_pin(pin, body, figures, path):
    gate, diffusion = figures
    kept = [line for line in body if line.split()[:1] not in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"])]
    indent = re.match(r"\s*", body[1] if len(body) > 2 else body[0]).group(0) or "    "
    gate_line = "%sANTENNAGATEAREA %.6f ;\n" % (indent, gate)
    diffusion_line = "%sANTENNADIFFAREA %.6f ;\n" % (indent, diffusion)
    heads = [line.split()[:1] for line in kept]
    if ["ANTENNAMODEL"] in heads:
        model = heads.index(["ANTENNAMODEL"])
        return kept[:model] + [diffusion_line, kept[model], gate_line] + kept[model + 1:]
    if ["PORT"] not in heads:
        raise InputError("%s: pin %s has no PORT" % (path, pin))
    port = heads.index(["PORT"])
    return kept[:port] + [diffusion_line, gate_line] + kept[port:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the block's LEF as the layout tool writes it")
    parser.add_argument("--cell-lef", action="append", required=True, help="a LEF of the cells and macros inside the block")
    parser.add_argument("--def", dest="design", required=True, help="the routed DEF of the block")
    parser.add_argument("--output", required=True, help="the abstract with antenna figures")
    args = parser.parse_args()

    masters = {}
    for path in args.cell_lef:
        read_cell_lef(path, masters)
    components, ports, port_nets = read_def(args.design)
    figures, errors, warnings = port_figures(components, ports, port_nets, masters)
    lines, written = rewrite_abstract(args.abstract, figures)
    for port in sorted(set(figures) - set(written)):
        errors.append("signal port %s of the DEF is no signal pin of the abstract" % port)

    for warning in warnings:
        print("WARNING %s" % warning)
    if errors:
        for error in errors[:20]:
            print("ERROR %s" % error)
        if len(errors) > 20:
            print("ERROR ... and %d more" % (len(errors) - 20))
        return 1

    with open(args.output, "w") as output:
        output.writelines(lines)
    gates = sum(1 for port in written if figures[port][0] > 0)
    diffusions = sum(1 for port in written if figures[port][1] > 0)
    print("%d signal pins written to %s, %d with gate area, %d with diffusion area"
          % (len(written), args.output, gates, diffusions))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print("ERROR %s" % error)
        sys.exit(1)
