#!/usr/bin/env python3
"""Compare the layouts and views of two builds of both levels.

The routed DEF, the final netlist and the tile's timing and LEF views are
compared byte for byte by SHA-256. The GDS files carry the time at which they
were written, so they are compared shape by shape with KLayout's strmcmp.
A missing file, a missing strmcmp or any difference fails.

    compare_layouts.py REFERENCE_BUILD CANDIDATE_BUILD
"""

import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

TEXT_FILES = [
    "correlator_tile/final.def",
    "correlator_tile/final.v",
    "correlator_tile/correlator_tile.lef",
    "correlator_tile/correlator_tile_slow.lib",
    "correlator_tile/correlator_tile_typ.lib",
    "correlator_tile/correlator_tile_fast.lib",
    "tracker/final.def",
    "tracker/final.v",
]
GDS_FILES = [
    "correlator_tile/final.gds",
    "tracker/final.gds",
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    reference, candidate = Path(argv[1]), Path(argv[2])
    failures = 0
    for name in TEXT_FILES + GDS_FILES:
        a, b = reference / name, candidate / name
        missing = [str(p) for p in (a, b) if not p.is_file()]
        if missing:
            print(f"FAIL  {name}: missing {', '.join(missing)}")
            failures += 1
            continue
        if name in TEXT_FILES:
            da, db = digest(a), digest(b)
            if da == db:
                print(f"SAME  {name}: sha256 {da[:16]}")
            else:
                print(f"FAIL  {name}: sha256 {da[:16]} against {db[:16]}")
                failures += 1
            continue
        strmcmp = shutil.which("strmcmp")
        if strmcmp is None:
            print(f"FAIL  {name}: strmcmp not found")
            failures += 1
            continue
        result = subprocess.run([strmcmp, str(a), str(b)], capture_output=True, text=True)
        if result.returncode == 0:
            print(f"SAME  {name}: strmcmp finds no difference")
        else:
            lines = (result.stdout + result.stderr).strip().splitlines()
            print(f"FAIL  {name}: strmcmp exit {result.returncode}, {len(lines)} lines, first: "
                  f"{lines[0] if lines else '(none)'}")
            failures += 1
    total = len(TEXT_FILES) + len(GDS_FILES)
    if failures:
        print(f"LAYOUTS DIFFER: {failures} of {total} files")
        return 1
    print(f"LAYOUTS EQUAL: {total} of {total} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
