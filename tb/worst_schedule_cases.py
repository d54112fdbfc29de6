#!/usr/bin/env python3
"""Cases of the worst_schedule run for the tiles' timing of release 1.3, written into a scratch folder."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import gen_cases  # noqa: E402

# Steps added to the epochs of tiles 0 to 3 in passes 0 to 4, as the schedule
# monitor measured them on release 1.3's RTL. No beat holds a swap there, so
# the dumps of all four tiles meet with release 1.2.1's trims taken out.
WORST_TRIM_1_3 = ((0, 0, 0, 0, 0), (0, 0, 0, 0, 0), (0, 0, 0, 0, 0), (0, 0, 0, 0, 0))


def main():
    if len(sys.argv) != 2:
        print("usage: worst_schedule_cases.py FOLDER")
        return 2
    folder = os.path.join(sys.argv[1], "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    gen_cases.CASES = folder
    gen_cases.WORST_TRIM = WORST_TRIM_1_3
    gen_cases.main(["worst_schedule"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
