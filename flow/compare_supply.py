#!/usr/bin/env python3
"""Compare the supply pins of two hand-off LEFs of che and the feed points of two power files."""

import argparse
import re
import sys
import tomllib

MACRO = "che"
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
PIN_KEYWORDS = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
LISTED = 10


class Unreadable(Exception):
    pass


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


# LEF

def check_shape(keyword, body):
    """True when the words between the keyword and the semicolon make a shape."""
    if body[:1] == ["MASK"]:
        if len(body) < 2 or not body[1].isdigit():
            return False
        body = body[2:]
    if body[:1] == ["ITERATE"]:
        return len(body) > 1 and all(is_number(word) or word in ("DO", "BY", "STEP") for word in body[1:])
    if keyword == "RECT":
        return len(body) == 4 and all(is_number(word) for word in body)
    if keyword == "VIA":
        return len(body) == 3 and is_number(body[0]) and is_number(body[1])
    least = 6 if keyword == "POLYGON" else 2
    return len(body) >= least and len(body) % 2 == 0 and all(is_number(word) for word in body)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "no DIRECTION"
        self.use = "no USE"
        self.ports = 0
        self.shapes = set()
        self.in_port = False
        self.layer = None


def pin_statement(pin, words, where):
    """Take one statement of a PIN block; True at the block's END."""
    keyword = words[0]
    unparsed = Unreadable("%s: cannot parse '%s' in PIN %s" % (where, " ".join(words), pin.name))
    if keyword == "END":
        if pin.in_port and words == ["END"]:
            pin.in_port = False
            return False
        if not pin.in_port and words == ["END", pin.name]:
            return True
        raise unparsed
    if keyword == "PORT" and not pin.in_port:
        if len(words) != 1:
            raise unparsed
        pin.in_port = True
        pin.ports += 1
        pin.layer = None
        return False
    if words[-1] != ";" or words.count(";") != 1 or len(words) < 3:
        raise unparsed
    body = words[1:-1]

    # pin attributes
    if not pin.in_port:
        if keyword == "DIRECTION" and " ".join(body) in DIRECTIONS:
            pin.direction = " ".join(body)
        elif keyword == "USE" and len(body) == 1 and body[0] in USES:
            pin.use = body[0]
        elif keyword not in PIN_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise unparsed
        return False

    # port shapes
    if keyword == "LAYER":
        pin.layer = " ".join(body)
    elif keyword == "WIDTH" and pin.layer and len(body) == 1 and is_number(body[0]):
        pin.layer = "%s WIDTH %s" % (pin.layer.split(" WIDTH ")[0], body[0])
    elif keyword == "CLASS" and len(body) == 1:
        pass
    elif keyword in SHAPES and (pin.layer or keyword == "VIA") and check_shape(keyword, body):
        layer = "-" if keyword == "VIA" else pin.layer
        pin.shapes.add("%s %s %s" % (layer, keyword, " ".join(body)))
    else:
        raise unparsed
    return False


def read_lef(path):
    """SIZE, ORIGIN, {name: Pin} of the supply pins and {name: USE} of every pin of the MACRO."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))

    size = None
    origin = None
    pins = {}
    uses = {}
    inside = False
    closed = False
    pin = None
    block = None
    pending = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = "%s line %d" % (path, number)
        if not inside:
            inside = words[:2] == ["MACRO", MACRO]
            continue

        # a shape may run over several lines
        if pending:
            pending[1].extend(words)
            if ";" not in words:
                continue
            where, words = pending
            pending = None
        elif pin and pin.in_port and words[0] in SHAPES and ";" not in words:
            pending = (where, words)
            continue

        if pin:
            if pin_statement(pin, words, where):
                uses[pin.name] = pin.use
                if pin.use in SUPPLY_USES:
                    pins[pin.name] = pin
                pin = None
            continue
        if block:
            if words == ["END"]:
                block = None
            continue
        if words == ["END", MACRO]:
            closed = True
            break

        if words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable("%s: cannot parse '%s'" % (where, line.strip()))
            if words[1] in uses:
                raise Unreadable("%s: PIN %s written twice" % (where, words[1]))
            pin = Pin(words[1])
        elif words[0] in ("OBS", "DENSITY"):
            block = words[0]
        elif words[0] == "SIZE":
            if size is not None or len(words) != 5 or words[2] != "BY" or words[4] != ";" \
                    or not (is_number(words[1]) and is_number(words[3])):
                raise Unreadable("%s: cannot parse '%s'" % (where, line.strip()))
            size = " ".join(words[1:4])
        elif words[0] == "ORIGIN":
            if origin is not None or len(words) != 4 or words[3] != ";" \
                    or not (is_number(words[1]) and is_number(words[2])):
                raise Unreadable("%s: cannot parse '%s'" % (where, line.strip()))
            origin = " ".join(words[1:3])

    if not inside:
        raise Unreadable("%s: no MACRO %s" % (path, MACRO))
    if pin or pending:
        raise Unreadable("%s: PIN %s has no end" % (path, pin.name if pin else "?"))
    if not closed:
        raise Unreadable("%s: MACRO %s has no END %s" % (path, MACRO, MACRO))
    if size is None:
        raise Unreadable("%s: MACRO %s has no SIZE" % (path, MACRO))
    if not pins:
        raise Unreadable("%s: MACRO %s has no supply pin (USE POWER or USE GROUND)" % (path, MACRO))
    for name, supply in pins.items():
        if not supply.shapes:
            raise Unreadable("%s: supply pin %s has no PORT shape" % (path, name))
    return {"size": size, "origin": origin, "pins": pins, "uses": uses}


# power file

def normal(value):
    """A hashable form of one TOML value, every number as a float."""
    if isinstance(value, (bool, str)):
        return value
    if isinstance(value, (int, float)):
        return float(value)
    if isinstance(value, list):
        return tuple(normal(item) for item in value)
    if isinstance(value, dict):
        return tuple(sorted((key, normal(item)) for key, item in value.items()))
    return str(value)


def shown(value):
    """One value as the power file writes it. Positions there have two
    decimals, so a float is shown that way unless it holds more."""
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return '"%s"' % value
    if isinstance(value, float):
        return "%.2f" % value if float("%.2f" % value) == value else repr(value)
    if value and all(isinstance(item, tuple) and len(item) == 2 and isinstance(item[0], str) for item in value):
        return "{%s}" % ", ".join("%s = %s" % (key, shown(item)) for key, item in value)
    return "[%s]" % ", ".join(shown(item) for item in value)


def read_power(path):
    """{net: set of feed points} from the sources of the power file's [power] table."""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable("%s: not TOML (%s)" % (path, error))
    power = data.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise Unreadable("%s: no feed point (no sources in [power])" % path)
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise Unreadable("%s: no feed point on %s" % (path, net))
        if not all(isinstance(entry, (list, dict)) for entry in entries):
            raise Unreadable("%s: a feed point of %s is neither an array nor a table" % (path, net))
        points[net] = {normal(entry) for entry in entries}
        if len(points[net]) != len(entries):
            raise Unreadable("%s: %s lists a feed point twice" % (path, net))
    return points


# comparison

def natural(text):
    return [(0, float(word), "") if is_number(word) else (1, 0.0, word) for word in re.findall(r"-?\d+(?:\.\d+)?|\D+", text)]


def set_differences(label, reference, compared, text=str):
    """Missing and extra items in the order of their coordinates, so that a moved shape's two lines stand together."""
    lines = [(natural(text(item)), 0, "%s: missing %s" % (label, text(item))) for item in reference - compared]
    lines += [(natural(text(item)), 1, "%s: extra %s" % (label, text(item))) for item in compared - reference]
    return [line for _, _, line in sorted(lines)]


def layer_counts(shapes):
    counts = {}
    for shape in shapes:
        layer = shape.split(" ", 1)[0]
        counts[layer] = counts.get(layer, 0) + 1
    return ", ".join("%s %d" % item for item in sorted(counts.items()))


def compare_macro(reference, compared):
    differences = []
    for key in ("size", "origin"):
        if reference[key] != compared[key]:
            differences.append("%s: %s in the reference, %s here"
                               % (key.upper(), reference[key] or "not written", compared[key] or "not written"))
    origin = reference["origin"] or "0 0 (not written, the LEF default)"
    return ("macro %s" % MACRO, "SIZE %s, ORIGIN %s" % (reference["size"], origin), differences)


def compare_pin(name, reference, compared):
    item = "pin %s" % name
    if name not in compared["pins"]:
        state = "USE %s here" % compared["uses"][name] if name in compared["uses"] else "missing"
        return (item, "supply pin of the reference only", ["%s: %s" % (name, state)])
    if name not in reference["pins"]:
        state = "USE %s in the reference" % reference["uses"][name] if name in reference["uses"] else "extra"
        return (item, "supply pin of this LEF only", ["%s: %s" % (name, state)])

    before = reference["pins"][name]
    after = compared["pins"][name]
    differences = []
    for key, label in (("direction", "DIRECTION"), ("use", "USE"), ("ports", "PORT count")):
        if getattr(before, key) != getattr(after, key):
            differences.append("%s: %s %s in the reference, %s here" % (name, label, getattr(before, key), getattr(after, key)))
    differences += set_differences(name, before.shapes, after.shapes)
    summary = "%s %s, %d PORT, %d shapes (%s)" % (before.direction, before.use, before.ports,
                                                  len(before.shapes), layer_counts(before.shapes))
    if after.shapes != before.shapes:
        summary = "%d shapes against %d in the reference" % (len(after.shapes), len(before.shapes))
    return (item, summary, differences)


def compare_feed_points(net, reference, compared):
    item = "feed points %s" % net
    if net not in compared:
        return (item, "net of the reference only", ["%s: every feed point missing" % net])
    if net not in reference:
        return (item, "net of this power file only", ["%s: every feed point extra" % net])
    before = reference[net]
    after = compared[net]
    differences = set_differences(net, before, after, lambda point: "feed point " + shown(point))
    summary = "%d points" % len(before)
    if differences:
        summary = "%d points against %d in the reference" % (len(after), len(before))
    return (item, summary, differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-ref", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--power-ref", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()

    print("Supply pins of %s and feed points of %s" % (args.lef, args.power))
    print("against %s and %s" % (args.lef_ref, args.power_ref))
    readers = ((read_lef, args.lef_ref), (read_lef, args.lef), (read_power, args.power_ref), (read_power, args.power))
    results = []
    problems = []
    for reader, path in readers:
        try:
            results.append(reader(path))
        except Unreadable as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print("SUPPLY FAIL: cannot compare: %s" % problem)
        return 2
    lef_ref, lef, power_ref, power = results

    items = [compare_macro(lef_ref, lef)]
    for name in sorted(set(lef_ref["pins"]) | set(lef["pins"])):
        items.append(compare_pin(name, lef_ref, lef))
    for net in sorted(set(power_ref) | set(power)):
        items.append(compare_feed_points(net, power_ref, power))

    differing = 0
    for item, summary, differences in items:
        if not differences:
            print("PASS %s: %s, the same in both" % (item, summary))
            continue
        differing += 1
        print("FAIL %s: %s, %d difference%s" % (item, summary, len(differences), "" if len(differences) == 1 else "s"))
        for line in differences[:LISTED]:
            print("    %s" % line)
        if len(differences) > LISTED:
            print("    ... and %d more" % (len(differences) - LISTED))
    if differing:
        print("SUPPLY FAIL: %d of %d items differ" % (differing, len(items)))
        return 1
    print("SUPPLY PASS: %d items compared, none differs" % len(items))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("SUPPLY FAIL: the comparison could not run: %s: %s" % (type(error).__name__, error), flush=True)
        sys.exit(2)
