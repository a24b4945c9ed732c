#!/usr/bin/env python3
# Noise-average bias check of the P update (design review S6).
#
# A steady or noisy noise power q is fed through the update of the reference
# model. With the dither the average settles on the mean of q within half a
# step. The run with --no-dither shows the fault that the dither removes: P
# stops short of q and the check fails.

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from che_model import noise_blend  # noqa: E402


def settle(source, b, dither, updates=200000, start=40):
    power = start
    z = 0xACE1
    total = 0
    counted = 0
    for step in range(updates):
        q = source()
        if dither:
            power, z = noise_blend(power, q, b, z)
        else:
            power, _ = noise_blend(power, q, b, 0)
        if step >= updates // 2:
            total += power
            counted += 1
    return total / counted


def main():
    dither = "--no-dither" not in sys.argv
    rng = random.Random(7)
    cases = [
        ("steady 47 from 40, b = 4", lambda: 47, 4, 47.0),
        ("uniform 80 to 120, b = 4", lambda: rng.randint(80, 120), 4, 100.0),
        ("uniform 0 to 60, b = 6", lambda: rng.randint(0, 60), 6, 30.0),
        ("steady 200 from 40, b = 7", lambda: 200, 7, 200.0),
    ]
    failed = 0
    for name, source, b, mean in cases:
        average = settle(source, b, dither)
        error = average - mean
        good = abs(error) <= 0.5
        failed += not good
        print("%-28s average %7.2f  error %+6.2f  %s" % (name, average, error, "pass" if good else "FAIL"))
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
