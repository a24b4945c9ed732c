#!/usr/bin/env python3
"""Hold the placed che design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

# the plan's targets
UTILIZATION_PCT = 57.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
DIE_AREA_MAX_UM2 = 6.887e6
CORE_UM = (3676.32, 1840.86)
COLUMN_GAP_MIN_UM = 150.0
MACROS_PER_STORE = 5
STORES = ("u_pex", "u_lane1", "u_lane2")
CHAINS = 16
SPARE_PREFIX = "spare_"
REG_CLK_CHAIN = 15
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CHECK_NAMES = ("outline", "macros", "keep-outs", "pins", "scan", "routing-layers")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or match.group(2).startswith("["):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        values[match.group(1)] = value
    return values


def read_lefs(paths):
    """Macro sizes, classes and pin directions, and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


def sections(path):
    """The DEF's statements, split at semicolons, by section."""
    text = open(path).read()
    found = {}
    header = text
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if match:
            found[name] = [statement.split() for statement in match.group(1).split(";") if statement.strip()]
            header = header.replace(match.group(0), "")
    found["HEADER"] = [statement.split() for statement in header.split(";") if statement.strip()]
    return found


def read_def(path):
    parts = sections(path)
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "special_layers": set(), "nets": {}}
    for words in parts["HEADER"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append(words)
    for words in parts.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component["status"] = word
                if word != "UNPLACED":
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            elif word == "HALO":
                offset = index + 1
                if words[offset] == "SOFT":
                    offset += 1
                component["halo"] = tuple(float(value) for value in words[offset:offset + 4])
        design["components"][unescape(words[1])] = component
    for words in parts.get("PINS", []):
        if words[0] != "-":
            continue
        pin = {"layers": [], "location": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][unescape(words[1])] = pin
    for words in parts.get("BLOCKAGES", []):
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [float(word) for word in words[words.index("RECT"):] if re.match(r"^-?\d+$", word)]
            design["blockages"].append((words, numbers[:4]))
    for words in parts.get("SPECIALNETS", []):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    for words in parts.get("NETS", []):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][unescape(words[1])] = connections
    return design


class Checks:
    def __init__(self, only):
        self.only = only
        self.run = 0
        self.failed = 0

    def report(self, name, misses, passed_note=""):
        if self.only and name not in self.only:
            return
        self.run += 1
        if misses:
            self.failed += 1
            print("FAIL %s: %d miss%s" % (name, len(misses), "" if len(misses) == 1 else "es"))
            for miss in misses[:12]:
                print("    " + miss)
            if len(misses) > 12:
                print("    ... and %d more" % (len(misses) - 12))
        else:
            print("PASS %s%s" % (name, ": " + passed_note if passed_note else ""))


def netlist_area(path, masters):
    area = 0.0
    count = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), re.M):
        master = masters.get(match.group(1))
        if master and master["size"] and master["class"] != "BLOCK":
            area += master["size"][0] * master["size"][1]
            count += 1
    return area, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", help="synthesized netlist, before scan, for the outline check")
    parser.add_argument("--chains", help="chain record (CHAIN INSTANCE lines) to hold against the traced chains")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--only", help="comma-separated checks to report: " + ", ".join(CHECK_NAMES))
    args = parser.parse_args()
    only = set(args.only.split(",")) if args.only else set()
    if only - set(CHECK_NAMES):
        parser.error("unknown checks %s" % ", ".join(sorted(only - set(CHECK_NAMES))))
    if not args.netlist and (not only or "outline" in only):
        parser.error("the outline check needs --netlist")

    settings = read_settings(args.settings)
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    checks = Checks(only)

    def um(value):
        return value / units

    # outline and utilization at the floorplan
    misses = []
    rows = design["rows"]
    if not rows or "die" not in design:
        misses.append("no rows or no die area in the DEF")
        core = (0.0, 0.0, 1.0, 1.0)
    else:
        row_boxes = []
        for row in rows:
            x, y = float(row[3]), float(row[4])
            count = int(row[row.index("DO") + 1])
            step = float(row[row.index("STEP") + 1])
            row_boxes.append((x, y, x + count * step, y + sites[row[2]][1] * units))
        core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    cell_area, cell_count = netlist_area(args.netlist, masters) if args.netlist else (0.0, 0)
    macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in design["components"].values()
                     if masters.get(component["master"], {}).get("class") == "BLOCK")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    die = design.get("die", (0, 0, 0, 0))
    die_area = um(die[2] - die[0]) * um(die[3] - die[1])
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append("utilization at the floorplan %.2f%%, target %.1f%% +- %.1f" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    if abs(core_width / core_height - ASPECT) > ASPECT_TOLERANCE:
        misses.append("core %.1f x %.1f um is not %.0f:1" % (core_width, core_height, ASPECT))
    if die_area > DIE_AREA_MAX_UM2:
        misses.append("die area %.0f um2 over %.0f" % (die_area, DIE_AREA_MAX_UM2))
    if abs(core_width - CORE_UM[0]) > 1e-3 or abs(core_height - CORE_UM[1]) > 1e-3:
        misses.append("core %.2f x %.2f um is not the frozen %.2f x %.2f" % (core_width, core_height, CORE_UM[0], CORE_UM[1]))
    checks.report("outline", misses, "utilization %.2f%% of a %.1f x %.1f um core from %d cells (%.0f um2) and macros (%.0f um2), die %.0f um2"
                  % (utilization, core_width, core_height, cell_count, cell_area, macro_area, die_area))

    # macros: R0, three columns of five, one store each, rows in line
    misses = []
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    columns = []
    for store in STORES:
        members = sorted((component["location"][1], name, component) for name, component in macros.items()
                         if name.startswith(store + ".") and component["location"])
        if len(members) != MACROS_PER_STORE:
            misses.append("%s has %d macros, expected %d" % (store, len(members), MACROS_PER_STORE))
        xs = {component["location"][0] for _, _, component in members}
        if len(xs) > 1:
            misses.append("%s macros are not in one column: x %s" % (store, sorted(um(x) for x in xs)))
        columns.append((store, members))
    for name, component in sorted(macros.items()):
        if component["orient"] != "N":
            misses.append("%s orientation %s, expected R0 (N)" % (name, component["orient"]))
        if component["status"] != "FIXED":
            misses.append("%s is %s, not fixed" % (name, component["status"]))
    if len(macros) != MACROS_PER_STORE * len(STORES):
        misses.append("%d macros in the design, expected %d" % (len(macros), MACROS_PER_STORE * len(STORES)))
    gaps = []
    for (west, west_members), (east, east_members) in zip(columns, columns[1:]):
        if not west_members or not east_members:
            continue
        west_macro = west_members[0][2]
        west_edge = west_macro["location"][0] + masters[west_macro["master"]]["size"][0] * units
        gap = um(east_members[0][2]["location"][0] - west_edge)
        gaps.append(gap)
        if gap < COLUMN_GAP_MIN_UM:
            misses.append("gap %s to %s is %.1f um, under %.0f" % (west, east, gap, COLUMN_GAP_MIN_UM))
    row_sets = [[member[0] for member in members] for _, members in columns if members]
    if any(rows_y != row_sets[0] for rows_y in row_sets):
        misses.append("macro rows of the columns do not line up")
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        x, y = component["location"]
        if um(x) < um(core[0]) - 1e-6 or um(y) < um(core[1]) - 1e-6 or x + width * units > core[2] + 1 or y + height * units > core[3] + 1:
            misses.append("%s lies outside the core" % name)
    checks.report("macros", misses, "%d macros R0 in columns %s, gaps %s um"
                  % (len(macros), " ".join(store for store, _ in columns), " ".join("%.1f" % gap for gap in gaps)))

    # keep-outs: halos on every macro, no cell inside one, partial blockages in the gaps
    misses = []
    halo_setting = float(settings.get("macro_halo", 0))
    keep_outs = []
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        x, y = component["location"]
        halo = component["halo"]
        if not halo or min(halo) < halo_setting * units - 1e-6:
            misses.append("%s halo %s, expected %.1f um on each side" % (name, halo, halo_setting))
            halo = halo or (0, 0, 0, 0)
        keep_outs.append((name, x - halo[0], y - halo[1], x + width * units + halo[2], y + height * units + halo[3]))
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name in macros or not master or not component["location"]:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for macro, x0, y0, x1, y1 in keep_outs:
            if x < x1 and x + width * units > x0 and y < y1 and y + height * units > y0:
                inside.append("%s lies in the keep-out of %s" % (name, macro))
                break
    misses.extend(inside)
    gap_blockages = []
    for (_, west_members), (_, east_members) in zip(columns, columns[1:]):
        for (y, _, west_macro), (_, _, east_macro) in zip(west_members, east_members):
            west_edge = west_macro["location"][0] + masters[west_macro["master"]]["size"][0] * units
            east_edge = east_macro["location"][0]
            covered = [numbers for words, numbers in design["blockages"] if "PARTIAL" not in words and "SOFT" not in words
                       and numbers[0] <= west_edge + halo_setting * units and numbers[2] >= east_edge - halo_setting * units
                       and numbers[1] <= y and numbers[3] >= y + masters[west_macro["master"]]["size"][1] * units]
            if covered:
                gap_blockages.append(covered[0])
            else:
                misses.append("no placement blockage in the gap beside %s at y %.2f" % (west_macro["master"], um(y)))
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name in macros or not master or not component["location"]:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for x0, y0, x1, y1 in gap_blockages:
            if x < x1 and x + width * units > x0 and y < y1 and y + height * units > y0:
                misses.append("%s lies in a gap blockage" % name)
                break
    unplaced = [name for name, component in design["components"].items() if component["status"] not in ("PLACED", "FIXED")]
    misses.extend("%s is not placed" % name for name in unplaced)
    checks.report("keep-outs", misses, "halos of %.1f um, blockages beside the macros in all %d gap rows, no cell inside either"
                  % (halo_setting, len(gap_blockages)))

    # pins by edge
    misses = []
    x0, y0, x1, y1 = die

    def edge(location):
        x, y = location
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    column_p = columns[0][1]
    if len(column_p) == MACROS_PER_STORE:
        middle = MACROS_PER_STORE // 2
        below = column_p[middle - 1][2]
        channel = (below["location"][1] + masters[below["master"]]["size"][1] * units, column_p[middle][0])
    else:
        channel = (y0, y1)
    groups = {"est_tx1": [], "est_sum": [], "est_tx2": []}
    for name, pin in sorted(signal_pins.items()):
        if not pin["location"]:
            misses.append("%s is not placed" % name)
            continue
        side = edge(pin["location"])
        if name.startswith("car_"):
            wanted = "west"
            if not channel[0] <= pin["location"][1] <= channel[1]:
                misses.append("%s at y %.2f is outside column P's middle channel (%.2f to %.2f)"
                              % (name, um(pin["location"][1]), um(channel[0]), um(channel[1])))
        elif name.startswith("est_"):
            wanted = "east"
            group = "est_tx1" if name.startswith("est_tx1_") else "est_tx2" if name.startswith("est_tx2_") else "est_sum"
            groups[group].append(pin["location"][1])
        else:
            wanted = "south"
        if side != wanted:
            misses.append("%s is on the %s edge, expected %s" % (name, side, wanted))
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                misses.append("%s is on %s" % (name, layer))
    if all(groups.values()):
        if min(groups["est_tx1"]) <= max(groups["est_sum"]) or min(groups["est_sum"]) <= max(groups["est_tx2"]):
            misses.append("estimate pins are not in data-flow order (transmitter 1 north, sum, transmitter 2 south)")
    else:
        misses.append("an estimate pin group is empty")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            misses.append("supply pin %s on %s" % (name, sorted(set(pin["layers"]))))
    checks.report("pins", misses, "%d signal pins on their edges" % len(signal_pins))

    # scan chains
    misses = []
    scan_cell = settings.get("scan_cell", "")
    first_stage = re.compile(settings.get("sync_first_stage", "^$"))
    net_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
        loads[net] = connections

    def direction(instance, pin):
        if instance == "PIN":
            return design["pins"].get(pin, {}).get("direction")
        component = design["components"].get(instance)
        return masters.get(component["master"], {}).get("pins", {}).get(pin, {}).get("direction") if component else None

    def one_input_cell(instance):
        component = design["components"].get(instance)
        master = masters.get(component["master"]) if component else None
        if not master:
            return None
        signals = [(pin, value["direction"]) for pin, value in master["pins"].items() if value["use"] == "SIGNAL"]
        inputs = [pin for pin, value in signals if value == "INPUT"]
        outputs = [pin for pin, value in signals if value == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def forward(net):
        """Loads reached from a net through buffers and inverters: (instance, pin) pairs and ports."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append((instance, pin))
                    continue
                if direction(instance, pin) != "INPUT":
                    continue
                buffer = one_input_cell(instance)
                if buffer:
                    output_net = net_of.get((instance, buffer[1]))
                    if output_net:
                        todo.append(output_net)
                found.append((instance, pin))
        return found

    def backward(net):
        """The port behind a net, through buffers, inverters and clock gates."""
        for _ in range(32):
            drivers = [(instance, pin) for instance, pin in loads.get(net, [])
                       if direction(instance, pin) == ("INPUT" if instance == "PIN" else "OUTPUT")]
            if not drivers:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            master = masters[design["components"][instance]["master"]]
            source = "CLK" if "CLK" in master["pins"] else (one_input_cell(instance) or [None])[0]
            net = net_of.get((instance, source))
            if not net:
                return None
        return None

    def tie_driven(instance, pin):
        """True when the net on a pin is driven by a cell without signal inputs, a tie cell."""
        for driver, driver_pin in loads.get(net_of.get((instance, pin)), []):
            if driver == "PIN" or direction(driver, driver_pin) != "OUTPUT":
                continue
            master = masters.get(design["components"][driver]["master"], {})
            if not any(value["direction"] == "INPUT" and value["use"] == "SIGNAL" for value in master.get("pins", {}).values()):
                return True
        return False

    # Repair may resize the scan flops, so any drive of the family counts. A
    # spare flop stands outside the chains while its scan enable is still tied,
    # and once an ECO puts it on the scan-enable tree it must be in a chain.
    family = re.compile("^%sq?_[0-9]+$" % re.escape(re.sub(r"_[0-9]+$", "", scan_cell)))
    scan_cells = {name for name, component in design["components"].items() if family.match(component["master"])}
    idle_spares = {name for name in scan_cells if name.startswith(SPARE_PREFIX) and tie_driven(name, "SCE")}
    flops = scan_cells - idle_spares
    plain = sorted(name for name, component in design["components"].items()
                   if component["master"].startswith("sg13g2_dfr"))
    misses.extend("%s is a %s, not a scan flop" % (name, design["components"][name]["master"]) for name in plain)
    chained = {}
    lengths = []
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        order = []
        net = start
        ended = False
        while net and len(order) <= len(flops):
            reached = forward(net)
            scan_inputs = [instance for instance, pin in reached if pin == "SCD" and instance in scan_cells]
            ports = [pin for instance, pin in reached if instance == "PIN" and pin.startswith("scan_out")]
            if ports:
                if ports != ["scan_out[%d]" % chain] or scan_inputs:
                    misses.append("chain %d branches or ends at %s" % (chain, ports))
                ended = True
                break
            if len(scan_inputs) != 1:
                misses.append("chain %d: %d scan inputs after %s" % (chain, len(scan_inputs), order[-1] if order else "scan_in"))
                break
            flop = scan_inputs[0]
            order.append(flop)
            net = net_of.get((flop, "Q"))
        if not ended:
            misses.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(len(order))
        wanted = "reg_clk" if chain == REG_CLK_CHAIN else "clk"
        for flop in order:
            if flop in chained:
                misses.append("%s is in chains %d and %d" % (flop, chained[flop], chain))
            chained[flop] = chain
            if flop in idle_spares:
                misses.append("chain %d: spare %s is stitched, but its scan enable is still tied" % (chain, flop))
            clock = backward(net_of.get((flop, "CLK")))
            if chain == REG_CLK_CHAIN and clock != wanted:
                misses.append("chain %d is the reg_clk chain, but %s is clocked by %s" % (chain, flop, clock))
            elif clock != wanted:
                misses.append("chain %d: %s is clocked by %s, expected %s" % (chain, flop, clock, wanted))
        if order and first_stage.search(order[-1]):
            misses.append("chain %d ends on a synchronizer's first stage, %s" % (chain, order[-1]))
    missing = sorted(flops - set(chained))
    misses.extend("%s is in no chain" % name for name in missing)
    for flop in sorted(flops):
        if backward(net_of.get((flop, "SCE"))) != "scan_en":
            misses.append("%s: scan enable is not driven from scan_en" % flop)
    if args.chains:
        recorded = {}
        for number, line in enumerate(open(args.chains), 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit() or int(words[0]) >= CHAINS:
                misses.append("%s:%d: not a chain line: %s" % (args.chains, number, line.strip()))
                continue
            # the ECO writes its own flops in Tcl braces
            recorded[unescape(words[1].strip("{}"))] = int(words[0])
        for flop in sorted(set(recorded) | set(chained)):
            if recorded.get(flop) != chained.get(flop):
                misses.append("%s is in chain %s of the layout but in chain %s of the record"
                              % (flop, chained.get(flop, "none"), recorded.get(flop, "none")))
    spares = sorted(name for name in chained if name.startswith(SPARE_PREFIX))
    checks.report("scan", misses, "%d chains of %s flops (chain %d on reg_clk), %d flops in all, %d spare flops idle%s%s"
                  % (CHAINS, " ".join(str(length) for length in lengths), REG_CLK_CHAIN, len(chained), len(idle_spares),
                     ", stitched: " + " ".join("%s in %d" % (name, chained[name]) for name in spares) if spares else "",
                     ", as recorded in " + args.chains if args.chains else ""))

    # routing layers
    misses = []
    for key in ("min_routing_layer", "max_routing_layer"):
        if settings.get(key) not in SIGNAL_LAYERS:
            misses.append("settings: %s is %s, outside %s to %s" % (key, settings.get(key), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    if settings.get("max_routing_layer") != SIGNAL_LAYERS[-1]:
        misses.append("settings: signals end at %s, the plan gives %s" % (settings.get("max_routing_layer"), SIGNAL_LAYERS[-1]))
    if CHIP_LAYER in design["special_layers"]:
        misses.append("the power grid uses %s, which belongs to the chip" % CHIP_LAYER)
    checks.report("routing-layers", misses, "signals %s to %s, grid on %s"
                  % (settings.get("min_routing_layer"), settings.get("max_routing_layer"), " ".join(sorted(design["special_layers"]))))

    print("%d of %d checks failed" % (checks.failed, checks.run))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL check_floorplan could not run: %s: %s" % (type(error).__name__, error), flush=True)
        sys.exit(2)
