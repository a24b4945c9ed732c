#!/usr/bin/env python3
"""Hold a stage's timing summary, and the global route's overflow, to the pending list.

Negative setup slack in a mode, and after the clock tree negative hold slack
at any corner, passes only when signoff/pending lists the stage's own key (for
example place_setup_slack or cts_hold_slack), and such a row must go once the
slack is met. With --overflow, tracks over the global router's adjusted
capacity pass only while route_overflow is pending, in the same way. A missing
file or a line that can't be read fails.
"""

import argparse
import re
import sys

SUMMARY_LINE = re.compile(r"^(\S+)(?: (?:global|extracted))?(?: (slow|fast))? (setup|hold) wns (\S+) tns (\S+)$")
OTHER_LINE = re.compile(r"^(flow (setup|hold)|congested gcells|\S+ global route setup|router violations|antenna violations"
                        r"|wiring faults|unrouted nets|unconnected supply pins|global route over adjusted capacity"
                        r"|repaired design routes clean:) ")


def read_pending(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            keys[key] = reason.strip()
    return keys


def read_summary(path, modes):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = SUMMARY_LINE.match(text)
            if match and match.group(1) in modes:
                corner = match.group(2) or "slow"
                kind = match.group(3)
                if corner == "slow" or kind == "hold":
                    key = (match.group(1), kind)
                    slacks[key] = min(slacks.get(key, float("inf")), float(match.group(4)))
            elif not match and not OTHER_LINE.match(text):
                raise ValueError("%s:%d: unread line: %s" % (path, number, text))
    return slacks


OVERFLOW_LINE = re.compile(r"^global route over adjusted capacity tracks (\d+) edges (\d+)$")


def read_overflow(path):
    with open(path) as handle:
        for line in handle:
            match = OVERFLOW_LINE.match(line.strip())
            if match:
                return int(match.group(1)), int(match.group(2))
    raise ValueError("%s: no line on the global route's overflow" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", default="func")
    parser.add_argument("--overflow", help="summary of the global route")
    args = parser.parse_args()

    modes = args.modes.split(",")
    try:
        pending = read_pending(args.pending)
        slacks = read_summary(args.summary, modes)
        overflow = read_overflow(args.overflow) if args.overflow else None
    except (OSError, ValueError) as error:
        print("check_slack: FAIL: %s" % error)
        return 1

    # hold counts once the clocks are propagated, at every corner
    kinds = ["setup"] if args.stage == "place" else ["setup", "hold"]
    failed = False
    for mode in modes:
        for kind in kinds:
            key = "%s_%s_slack" % (args.stage, kind)
            if (mode, kind) not in slacks:
                print("check_slack: FAIL: no %s slack of mode %s in %s" % (kind, mode, args.summary))
                failed = True
                continue
            slack = slacks[(mode, kind)]
            if slack < 0 and key not in pending:
                print("check_slack: FAIL: %s %s WNS %.3f ns after %s, and %s is not pending"
                      % (mode, kind, slack, args.stage, key))
                failed = True
            elif slack < 0:
                print("check_slack: %s %s WNS %.3f ns after %s, pending: %s"
                      % (mode, kind, slack, args.stage, pending[key]))
            elif key in pending:
                print("check_slack: FAIL: %s %s met (%.3f ns), so %s must leave the pending list"
                      % (mode, kind, slack, key))
                failed = True
            else:
                print("check_slack: %s %s WNS %.3f ns after %s" % (mode, kind, slack, args.stage))
    if overflow is not None:
        tracks, edges = overflow
        key = "route_overflow"
        if tracks and key not in pending:
            print("check_slack: FAIL: global route over adjusted capacity by %d tracks on %d gcell edges, "
                  "and %s is not pending" % (tracks, edges, key))
            failed = True
        elif tracks:
            print("check_slack: global route over adjusted capacity by %d tracks on %d gcell edges, pending: %s"
                  % (tracks, edges, pending[key]))
        elif key in pending:
            print("check_slack: FAIL: the global route has no overflow, so %s must leave the pending list" % key)
            failed = True
        else:
            print("check_slack: global route within its adjusted capacity")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
