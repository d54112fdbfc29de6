#!/usr/bin/env python3
"""Tile outline for a target utilization, from a routed tile.

usage: tile_outline.py DEF LEF... [--target 52]

Utilization is standard-cell area (fill and decap left out) plus macro area,
over the core area, as the floorplan check counts it. The core keeps its width
and its margins, and its height is the whole number of rows that brings the
utilization nearest the target. Prints the measured utilization and the
DIE_AREA and CORE_AREA of the new outline. Fails on a DEF without components,
a cell without a LEF size, or a DEF whose die or rows it cannot read.
"""

import argparse
import re
import sys


def sizes(paths):
    area = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                area[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("definition")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--target", type=float, default=52.0)
    options = parser.parse_args()

    lef = sizes(options.lefs)
    text = open(options.definition).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and rows and block):
        sys.exit("tile outline: FAIL: %s has no units, die area, rows or components" % options.definition)
    scale = float(units.group(1))
    site_height = lef.get(rows[0][0], (None, None))[1]
    if site_height is None:
        sys.exit("tile outline: FAIL: no LEF size for site %s" % rows[0][0])

    cells = 0.0
    macros = 0.0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block.group(1), re.M):
        if master not in lef:
            sys.exit("tile outline: FAIL: no LEF size for %s (%s)" % (master, name))
        if re.search(r"fill|decap", master):
            continue
        width, height = lef[master]
        if master.startswith("RM_"):
            macros += width * height
        else:
            cells += width * height

    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
    core_x0 = min(int(row[1]) for row in rows) / scale
    core_y0 = min(int(row[2]) for row in rows) / scale
    core_x1 = max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / scale
    core_y1 = max(int(row[2]) for row in rows) / scale + site_height
    core_width = core_x1 - core_x0
    utilization = 100.0 * (cells + macros) / (core_width * (core_y1 - core_y0))

    needed = (cells + macros) / (options.target / 100.0) / core_width
    count = max(1, round(needed / site_height))
    new_core_y1 = core_y0 + count * site_height
    new_die_y1 = new_core_y1 + (die_y1 - core_y1)
    new_utilization = 100.0 * (cells + macros) / (core_width * count * site_height)

    print("cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%"
          % (cells, macros, core_width, core_y1 - core_y0, utilization))
    print("%d rows for %.1f%%: utilization %.2f%%" % (count, options.target, new_utilization))
    print("DIE_AREA  = %g %g %g %.2f" % (die_x0, die_y0, die_x1, new_die_y1))
    print("CORE_AREA = %g %g %g %.2f" % (core_x0, core_y0, core_x1, new_core_y1))


if __name__ == "__main__":
    main()
