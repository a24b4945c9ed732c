#!/usr/bin/env python3
"""Read che's hand-off views back and hold each to the ports of the routed netlist."""

import argparse
import re
import sys

# Clock of each port, from the interface description. The first pattern that
# matches the whole name (a bus bit as name[i]) binds. Kinds:
#   clock   a clock pin
#   data    timed against its clock: setup and hold, or clock to output
#   reset   asynchronous, released through synchronizers on each of its clocks
#   held    held by case analysis in the functional mode, so no arc in the models
#   unread  not read by revision A (no arc), timed on its clock in revision B
PORTS = [
    (r"clk", "clock", ("clk",)),
    (r"reg_clk", "clock", ("reg_clk",)),
    (r"rst_n", "reset", ("clk", "reg_clk")),
    (r"reg_rst_n", "reset", ("reg_clk",)),
    (r"scan_en|test_mode", "held", ("clk",)),
    (r"car_impulse", "unread", ("clk",)),
    (r"car_valid|car_\w+\[\d+\]", "data", ("clk",)),
    (r"est_valid|est_\w+\[\d+\]", "data", ("clk",)),
    (r"reg_(req|write|ack)|reg_(addr|wdata|rdata)\[\d+\]", "data", ("reg_clk",)),
    (r"scan_(in|out)\[15\]", "data", ("reg_clk",)),
    (r"scan_(in|out)\[\d+\]", "data", ("clk",)),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# layers: the block's own, and the chip's above it; GDS layer numbers of the kit
BLOCK_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
CHIP_LAYER = ("TopMetal2", 134)
SUPPLY_LAYER = "TopMetal1"
# figures that the chip's router needs on every signal pin
ANTENNA_FIGURES = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
LABEL_DATATYPE = 25

# capacitance factor of each corner's extraction: max RC slow, min RC fast
CORNER_CAPACITANCE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
CORNER_ORDER = ("slow", "typ", "fast")

SETUP_ARCS = {"setup_rising", "recovery_rising"}
INPUT_ARCS = {"setup_rising", "hold_rising"}
RESET_ARCS = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expectation(bit):
    for pattern, kind, clocks in PORTS:
        if re.fullmatch(pattern, bit):
            return kind, clocks
    return None, ()


class Checks:
    def __init__(self):
        self.run = 0
        self.failed = 0

    def report(self, name, misses, passed_note=""):
        self.run += 1
        if misses:
            self.failed += 1
            print("FAIL %s: %d miss%s" % (name, len(misses), "" if len(misses) == 1 else "es"))
            for miss in misses[:20]:
                print("    %s: %s" % (name, miss))
            if len(misses) > 20:
                print("    ... and %d more" % (len(misses) - 20))
        else:
            print("PASS %s%s" % (name, ": " + passed_note if passed_note else ""))


# netlist

def read_netlist(path):
    """Module name and {bit: direction} of the netlist's ports, and {port: (msb, lsb)} of its buses."""
    module = None
    bits = {}
    buses = {}
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                match = re.match(r"\s*module\s+(\\\S+|\w+)", line)
                if match:
                    module = unescape(match.group(1))
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            name = unescape(name)
            if msb is None:
                bits[name] = direction
            else:
                buses[name] = (int(msb), int(lsb))
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits["%s[%d]" % (name, index)] = direction
    if module is None or not bits:
        raise ValueError("no module with ports in %s" % path)
    return module, bits, buses


def compare_bits(reference, found, what, directions=True):
    """Misses between the netlist's {bit: direction} and a view's."""
    misses = []
    for bit in sorted(set(reference) - set(found)):
        misses.append("%s is missing" % bit)
    for bit in sorted(set(found) - set(reference)):
        misses.append("%s is not a port of the netlist" % bit)
    for bit in sorted(set(reference) & set(found)):
        if directions and found[bit] != reference[bit]:
            misses.append("%s is %s in the %s, %s in the netlist" % (bit, found[bit], what, reference[bit]))
    return misses


# LEF

def read_lef(path):
    """Size, {pin: (direction, use, layers)} and obstruction layers of the one macro in a LEF file."""
    macros = []
    pins = {}
    obstructions = set()
    size = None
    pin = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "antenna": {}}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] in ANTENNA_FIGURES and section == "pin":
                pins[pin]["antenna"][words[0]] = words[1] if len(words) > 1 else ""
            elif words[0] == "LAYER" and section == "pin" and len(words) == 2:
                pins[pin]["layers"].add(words[1])
            elif words[0] == "LAYER" and section == "obs":
                obstructions.add(words[1])
    return macros, size, pins, obstructions


def check_lef(path, module, ports):
    macros, size, pins, obstructions = read_lef(path)
    misses = []
    if macros != [module]:
        misses.append("macros %s, expected %s alone" % (" ".join(macros) or "none", module))
    if not size:
        misses.append("no SIZE")
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misses.extend(compare_bits(ports, signal, "LEF"))
    for name, use in SUPPLIES.items():
        if name not in pins:
            misses.append("supply pin %s is missing" % name)
        elif pins[name]["use"] != use or pins[name]["layers"] != {SUPPLY_LAYER}:
            misses.append("supply pin %s is %s on %s, expected %s on %s"
                          % (name, pins[name]["use"], " ".join(sorted(pins[name]["layers"])), use, SUPPLY_LAYER))
    for name, pin in sorted(pins.items()):
        if not pin["layers"]:
            misses.append("%s has no shape" % name)
        for layer in sorted(pin["layers"] - set(BLOCK_LAYERS)):
            misses.append("%s has a shape on %s" % (name, layer))
    for name in sorted(signal):
        for figure in ANTENNA_FIGURES:
            value = pins[name]["antenna"].get(figure)
            if value is None:
                misses.append("%s has no %s" % (name, figure))
            elif not re.fullmatch(r"\d+(\.\d*)?", value):
                misses.append("%s has %s '%s'" % (name, figure, value))
    for layer in sorted(obstructions - set(BLOCK_LAYERS)):
        misses.append("obstruction on %s" % layer)
    layers = sorted(obstructions, key=list(BLOCK_LAYERS).index) if obstructions <= set(BLOCK_LAYERS) else sorted(obstructions)
    return misses, "%d signal pins with antenna figures, %s free, obstructions on %s" % (len(signal), CHIP_LAYER[0], " ".join(layers))


# GDS

def check_gds(path, module, ports):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    misses = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [module]:
        return ["top cells %s, expected %s alone" % (" ".join(tops) or "none", module)], ""
    top = layout.top_cell()
    labels = {}
    chip_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == CHIP_LAYER[1]:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                chip_shapes += 1
                shapes.next()
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(info.layer)
    if chip_shapes:
        misses.append("%d shapes on %s, which belongs to the chip" % (chip_shapes, CHIP_LAYER[0]))
    expected = dict(ports)
    expected.update({name: None for name in SUPPLIES})
    found = {name: None for name in labels}
    misses.extend(compare_bits(expected, found, "GDS", directions=False))
    for name in SUPPLIES:
        if name in labels and labels[name] != {BLOCK_LAYERS[SUPPLY_LAYER]}:
            misses.append("%s is labelled on layers %s, expected %d" % (name, sorted(labels[name]), BLOCK_LAYERS[SUPPLY_LAYER]))
    for name, layers in sorted(labels.items()):
        if layers - set(BLOCK_LAYERS.values()):
            misses.append("%s is labelled on layers %s" % (name, sorted(layers - set(BLOCK_LAYERS.values()))))
    return misses, "%d labels, no shape on %s" % (len(labels), CHIP_LAYER[0])


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    parse_body(child)
                else:
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError("unexpected '%s' after '%s' in %s" % (tokens[position], name, path))
        if group.kind != "file":
            raise ValueError("%s ends inside a group" % path)

    root = Group("file", [])
    parse_body(root)
    libraries = root.all("library")
    if len(libraries) != 1:
        raise ValueError("%d library groups in %s" % (len(libraries), path))
    return libraries[0]


def liberty_pins(library, cell):
    """{bit: (direction, is clock, [(related pin, timing type)], early and late rise delays at the first table point)} and the bus widths."""
    types = {group.args[0]: group.attributes for group in library.all("type")}
    pins = {}
    widths = {}

    def take(pin, direction):
        arcs = []
        delays = []
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            arcs.append((timing.attributes.get("related_pin"), kind))
            if kind == "rising_edge":
                for table in timing.all("cell_rise"):
                    values = table.attributes.get("values")
                    if values:
                        delays.append(float(values[0].split(",")[0]))
        pins[pin.args[0]] = (pin.attributes.get("direction", direction), pin.attributes.get("clock") == "true", arcs, delays)

    for pin in cell.all("pin"):
        take(pin, None)
    for bus in cell.all("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"), {})
        if "bit_from" in bus_type and "bit_to" in bus_type:
            widths[bus.args[0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        else:
            widths[bus.args[0]] = None
        for pin in bus.all("pin"):
            take(pin, bus.attributes.get("direction"))
    return pins, widths


def check_liberty(path, module, ports, buses):
    library = parse_liberty(path)
    cells = [cell for cell in library.all("cell") if cell.args == [module]]
    if len(cells) != 1:
        return ["%d cells named %s" % (len(cells), module)], "", {}
    cell = cells[0]
    pins, widths = liberty_pins(library, cell)
    misses = compare_bits(ports, {bit: pin[0] for bit, pin in pins.items()}, "Liberty")
    supplies = {group.args[0] for group in cell.all("pg_pin")}
    for name in sorted(set(SUPPLIES) - supplies):
        misses.append("supply pin %s is missing" % name)
    for name, (msb, lsb) in sorted(buses.items()):
        if name not in widths:
            misses.append("bus %s is missing" % name)
        elif widths[name] != (msb, lsb):
            misses.append("bus %s is %s, [%d:%d] in the netlist" % (name, widths[name], msb, lsb))
    for name in sorted(set(widths) - set(buses)):
        misses.append("bus %s is not a bus of the netlist" % name)

    arc_count = 0
    for bit in sorted(set(ports) & set(pins)):
        direction, is_clock, arcs, _ = pins[bit]
        kind, clocks = expectation(bit)
        arc_count += len(arcs)
        if kind is None:
            misses.append("%s has no expected clock" % bit)
            continue
        if kind == "clock":
            if not is_clock:
                misses.append("%s is not marked as a clock" % bit)
            for related, timing_type in arcs:
                if related not in (None, bit):
                    misses.append("%s has a %s arc from %s" % (bit, timing_type, related))
            continue
        if is_clock:
            misses.append("%s is marked as a clock" % bit)
        for related, timing_type in arcs:
            if kind == "held":
                misses.append("%s has a %s arc from %s, but is held in the functional mode" % (bit, timing_type, related))
            elif related not in clocks:
                misses.append("%s has a %s arc from %s, expected %s" % (bit, timing_type, related, " or ".join(clocks)))
        if kind == "data" and direction == "input":
            for clock in clocks:
                for timing_type in sorted(INPUT_ARCS - {arc_type for related, arc_type in arcs if related == clock}):
                    misses.append("%s has no %s arc from %s" % (bit, timing_type, clock))
        elif kind == "data" and direction == "output":
            for clock in clocks:
                if (clock, "rising_edge") not in arcs:
                    misses.append("%s has no rising_edge arc from %s" % (bit, clock))
        elif kind == "reset":
            for clock in clocks:
                if not {arc_type for related, arc_type in arcs if related == clock} & SETUP_ARCS:
                    misses.append("%s has no recovery or setup arc from %s" % (bit, clock))
            for related, timing_type in arcs:
                if timing_type not in RESET_ARCS:
                    misses.append("%s has a %s arc from %s" % (bit, timing_type, related))
        elif kind == "unread" and arcs:
            for clock in clocks:
                for timing_type in sorted(INPUT_ARCS - {arc_type for related, arc_type in arcs if related == clock}):
                    misses.append("%s has no %s arc from %s" % (bit, timing_type, clock))
    clock_to_out = {bit: max(pin[3]) for bit, pin in pins.items() if pin[3]}
    return misses, "%d pins, %d arcs" % (len(pins), arc_count), clock_to_out


def check_corner_order(clock_to_out):
    """Each output's clock to output must fall from slow to typical to fast."""
    misses = []
    corners = [corner for corner in CORNER_ORDER if corner in clock_to_out]
    for bit in sorted(set.intersection(*(set(clock_to_out[corner]) for corner in corners))):
        delays = [clock_to_out[corner][bit] for corner in corners]
        if any(later >= earlier for earlier, later in zip(delays, delays[1:])):
            misses.append("%s clock to output %s ns at %s" % (bit, " ".join("%.3f" % delay for delay in delays), " ".join(corners)))
    return misses, "%s" % " > ".join(corners)


# SPEF

def check_spef(path, corner, module, ports):
    misses = []
    header = {}
    names = {}
    found = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*DESIGN", "*C_UNIT", "*DIVIDER", "*BUS_DELIMITER"):
                header[words[0]] = words[1:]
                section = None
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                found[unescape(names.get(words[0], words[0]).replace("\\", ""))] = directions.get(words[1], words[1])
    if header.get("*DESIGN", [""])[0].strip('"') != module:
        misses.append("design %s, expected %s" % (header.get("*DESIGN"), module))
    unit = header.get("*C_UNIT", [])
    expected = CORNER_CAPACITANCE.get(corner)
    if len(unit) != 2 or unit[1] != "PF" or expected is None or abs(float(unit[0]) - expected) > 1e-9:
        misses.append("capacitance unit %s, expected %s PF for the %s corner" % (" ".join(unit) or "none", expected, corner))
    misses.extend(compare_bits(ports, found, "SPEF"))
    return misses, "%d ports, capacitance unit %s" % (len(found), " ".join(unit))


# SDC

def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def check_sdc(path, ports):
    misses = []
    clocks = {}
    delays = {}
    named = set()
    for command in sdc_commands(path):
        listed = [unescape(name) for group in re.findall(r"get_ports \{([^}]*)\}", command) for name in group.split()]
        listed += [unescape(name) for name in re.findall(r"get_ports ([^\s{}\[\]]+)\]", command)]
        named.update(listed)
        words = command.split()
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", command)
            for port in listed:
                clocks[port] = name.group(1) if name else port
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", command)
            sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
            for port in listed:
                for side in sides:
                    delays.setdefault((port, words[0]), set()).add((clock.group(1) if clock else None, side))
    for name in sorted(named - set(ports)):
        misses.append("%s is not a port of the netlist" % name)
    for bit, direction in sorted(ports.items()):
        kind, expected = expectation(bit)
        if kind is None:
            misses.append("%s has no expected clock" % bit)
        elif kind == "clock":
            if clocks.get(bit) != bit:
                misses.append("%s has clock %s, expected %s" % (bit, clocks.get(bit), bit))
        elif kind != "reset":
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            given = delays.get((bit, command), set())
            for clock, side in sorted(given):
                if clock not in expected:
                    misses.append("%s has a %s %s against %s, expected %s" % (bit, side, command, clock, " or ".join(expected)))
            for side in ("min", "max"):
                if not any(clock in expected and given_side == side for clock, given_side in given):
                    misses.append("%s has no %s %s against %s" % (bit, side, command, " or ".join(expected)))
    return misses, "%d clocks, %d ports with delays" % (len(clocks), len({port for port, _ in delays}))


def corner_files(values, option):
    files = {}
    for value in values or []:
        corner, separator, path = value.partition("=")
        if not separator or not path:
            raise ValueError("%s takes NAME=FILE, not %s" % (option, value))
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist without supply pins, whose ports are the reference")
    parser.add_argument("--power-netlist", help="the routed netlist with supply pins")
    parser.add_argument("--lef", help="abstract")
    parser.add_argument("--gds", help="layout")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE, a timing model")
    parser.add_argument("--spef", action="append", help="CORNER=FILE, parasitics")
    parser.add_argument("--sdc", action="append", help="MODE=FILE, constraints")
    args = parser.parse_args()
    liberty_files = corner_files(args.liberty, "--liberty")
    spef_files = corner_files(args.spef, "--spef")
    sdc_files = corner_files(args.sdc, "--sdc")
    if not (args.power_netlist or args.lef or args.gds or liberty_files or spef_files or sdc_files):
        parser.error("no view to check")

    checks = Checks()
    module, ports, buses = read_netlist(args.netlist)
    misses = [message for bit in sorted(ports) for message in
              (["%s has no expected clock" % bit] if expectation(bit)[0] is None else [])]
    checks.report("netlist", misses, "%s, %d ports in %d bits" % (module, len(buses) + len(ports) - sum(
        abs(msb - lsb) + 1 for msb, lsb in buses.values()), len(ports)))

    if args.power_netlist:
        power_module, power_ports, power_buses = read_netlist(args.power_netlist)
        expected = dict(ports)
        expected.update({name: "inout" for name in SUPPLIES})
        misses = compare_bits(expected, power_ports, "netlist with supplies")
        if power_module != module:
            misses.append("module %s, expected %s" % (power_module, module))
        if power_buses != buses:
            misses.append("buses differ from the netlist's")
        checks.report("power netlist", misses, "%d ports in %d bits" % (len(power_ports) - len(ports), len(power_ports)))

    if args.lef:
        checks.report("lef", *check_lef(args.lef, module, ports))

    if args.gds:
        checks.report("gds", *check_gds(args.gds, module, ports))

    clock_to_out = {}
    for corner, path in liberty_files.items():
        misses, note, clock_to_out[corner] = check_liberty(path, module, ports, buses)
        checks.report("liberty " + corner, misses, note)
    if len([corner for corner in CORNER_ORDER if clock_to_out.get(corner)]) > 1:
        checks.report("corner order", *check_corner_order({corner: delays for corner, delays in clock_to_out.items() if delays}))

    for corner, path in spef_files.items():
        checks.report("spef " + corner, *check_spef(path, corner, module, ports))

    for mode, path in sdc_files.items():
        checks.report("sdc " + mode, *check_sdc(path, ports))

    print("%d of %d checks failed" % (checks.failed, checks.run))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL check_views could not run: %s: %s" % (type(error).__name__, error), flush=True)
        sys.exit(2)
