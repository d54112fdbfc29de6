#!/usr/bin/env python3
"""Cases of the worst_schedule run for the tiles' timing of release 1.3, written into a scratch folder."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import gen_cases  # noqa: E402

# No beat holds a swap in release 1.3, so every schedule before the worst
# buffer lasts 3,596 cycles and the tiles report in the order 0 to 3. The
# dump port then serves tile 0 first and tile 3 last, and the dumps of all
# four tiles meet with release 1.2.1's trims taken out, as the schedule
# monitor showed. The bench takes tile 3 for the worst (+worst_tile=3).
WORST_ORDER_1_3 = (0, 1, 2, 3)
WORST_TRIM_1_3 = ((0, 0, 0, 0, 0), (0, 0, 0, 0, 0), (0, 0, 0, 0, 0), (0, 0, 0, 0, 0))


def main():
    if len(sys.argv) != 2:
        print("usage: worst_schedule_cases.py FOLDER")
        return 2
    folder = os.path.join(sys.argv[1], "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    gen_cases.CASES = folder
    gen_cases.WORST_ORDER = WORST_ORDER_1_3
    gen_cases.WORST_TRIM = WORST_TRIM_1_3
    gen_cases.main(["worst_schedule"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
