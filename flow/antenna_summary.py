#!/usr/bin/env python3
"""Count the violations of an antenna report by rule and list each with its ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# cumulative ratio that each layer's rule is judged on
LAYER_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def ratio_name(rule):
    match = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
    if not match:
        return None
    if match.group(1) not in LAYER_RATIOS:
        raise ValueError("rule %s names an unknown layer" % rule)
    return LAYER_RATIOS[match.group(1)]


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError("%s is not a report database" % path)
    top = root.findtext("top-cell")
    limits = {}
    rules = []
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        rules.append(name)
        if ratio_name(name):
            match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", "").strip())
            if not match:
                raise ValueError("no limit in the description of %s" % name)
            limits[name] = float(match.group(1))

    violations = []
    items = root.find("items")
    if items is None:
        raise ValueError("no items section in %s" % path)
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            raise ValueError("item of unknown rule '%s'" % rule)
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith(("polygon: ", "box: ", "edge-pair: ", "edge: ")):
                shape = text
            else:
                raise ValueError("unparsed value '%s' in an item of %s" % (text, rule))
        if shape is None:
            raise ValueError("item of %s without a shape" % rule)
        points = [tuple(float(number) for number in point.split(","))
                  for point in re.findall(r"(-?[0-9.]+,-?[0-9.]+)", shape)]
        name = ratio_name(rule)
        if name and name not in values:
            raise ValueError("item of %s without the value %s" % (rule, name))
        violations.append({
            "rule": rule,
            "cell": item.findtext("cell", top),
            "x": min(point[0] for point in points),
            "y": min(point[1] for point in points),
            "ratio": values.get(name) if name else None,
        })
    return top, rules, limits, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the .lyrdb report of the antenna deck")
    parser.add_argument("--tolerance", type=float, default=1.1,
                        help="factor on a rule's limit up to which a ratio may stand")
    args = parser.parse_args()

    top, rules, limits, violations = read_report(args.report)
    counts = {rule: 0 for rule in rules}
    for violation in violations:
        counts[violation["rule"]] += 1

    print("antenna report %s, top cell %s" % (args.report, top))
    print("%d violations of %d rules, %d distinct gates" % (
        len(violations), len([rule for rule in rules if counts[rule]]),
        len({(violation["cell"], violation["x"], violation["y"]) for violation in violations})))
    print()
    print("%-18s %8s %6s" % ("rule", "limit", "count"))
    for rule in rules:
        limit = "%.0f" % limits[rule] if rule in limits else "-"
        print("%-18s %8s %6d" % (rule, limit, counts[rule]))

    beyond = []
    if violations:
        print()
        print("%-18s %-24s %12s %12s %10s" % ("rule", "cell", "x (um)", "y (um)", "ratio"))
    for violation in violations:
        ratio = violation["ratio"]
        note = ""
        if ratio is not None and ratio > limits[violation["rule"]] * args.tolerance:
            note = "beyond %.0f" % (limits[violation["rule"]] * args.tolerance)
            beyond.append(violation)
        print("%-18s %-24s %12.3f %12.3f %10s %s" % (
            violation["rule"], violation["cell"], violation["x"], violation["y"],
            "-" if ratio is None else "%.1f" % ratio, note))

    print()
    print("%d violations have a ratio beyond %.2f times their rule's limit (%.0f for a limit of 200)"
          % (len(beyond), args.tolerance, 200 * args.tolerance))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL antenna_summary could not read the report: %s: %s" % (type(error).__name__, error), flush=True)
        sys.exit(2)
