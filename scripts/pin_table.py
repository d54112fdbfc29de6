# Generates the reStructuredText pin table of a level from its final DEF
import argparse
import hashlib
import os
import re
import statistics
import sys

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def def_sections(path):
    """Die area, database units and the PINS section's statements."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    statements = [s for s in re.split(r";\s*\n", pins.group(1)) if s.strip()]
    return scale, die_box, statements


def parse_pin(statement, scale):
    name = re.match(r"\s*-\s+(\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    if not (name and direction):
        fail(f"cannot read the pin statement: {statement.strip()[:80]}")

    # Every PORT has its own shapes and placement, relative to the placed point.
    ports = []
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if placed is None:
            fail(f"pin {name.group(1)} is not placed")
        x0, y0 = int(placed.group(1)), int(placed.group(2))
        if placed.group(3) != "N":
            fail(f"pin {name.group(1)} has orientation {placed.group(3)}, which this script does not turn")
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            ports.append((layer, (x0 + int(x1)) / scale, (y0 + int(y1)) / scale,
                          (x0 + int(x2)) / scale, (y0 + int(y2)) / scale))
    if not ports:
        fail(f"pin {name.group(1)} has no shapes")
    return {
        "name": name.group(1),
        "direction": direction.group(1).lower(),
        "use": use.group(1) if use else "SIGNAL",
        "shapes": ports,
    }


def edge_of(shape, die):
    """The die edge that a pin shape touches."""
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    gaps = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.01:
        return None
    return edge


def along(edge, x, y):
    return y if edge in ("west", "east") else x


def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_rows(pins, die):
    rows = []
    for pin in pins:
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            fail(f"signal pin {pin['name']} does not touch the die edge")
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        rows.append((EDGE_ORDER.index(edge), shape[0], along(edge, x, y), name_key(pin["name"]),
                     [pin["name"], pin["direction"], edge, shape[0], f"{x:.2f}, {y:.2f}"]))
    rows.sort(key=lambda row: row[:4])
    return [row[4] for row in rows]


def strap_rows(pins):
    """One row for each supply net and layer: its straps, from shapes at least ten times as long as wide."""
    rows = []
    for pin in pins:
        layers = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            width, height = x2 - x1, y2 - y1
            if max(width, height) < 10 * min(width, height):
                continue
            running = "east-west" if width > height else "north-south"
            centre = (y1 + y2) / 2 if running == "east-west" else (x1 + x2) / 2
            layers.setdefault((layer, running), {})[round(centre, 3)] = min(width, height)
        for (layer, running), centres in sorted(layers.items()):
            lines = sorted(centres)
            axis = "y" if running == "east-west" else "x"
            pitch = statistics.median(b - a for a, b in zip(lines, lines[1:])) if len(lines) > 1 else 0
            rows.append([pin["name"], layer, running, f"{max(centres.values()):.2f}", str(len(lines)),
                         f"{axis} = {lines[0]:.2f} to {lines[-1]:.2f}", f"{pitch:.2f}"])
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a level from its final DEF")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--root", default=".", help="folder that paths in the header count from")
    args = parser.parse_args()

    scale, die, statements = def_sections(args.def_file)
    pins = [parse_pin(statement, scale) for statement in statements]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals:
        fail(f"{args.def_file} has no signal pins")

    with open(args.def_file, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()[:16]
    source = os.path.relpath(os.path.abspath(args.def_file), os.path.abspath(args.root))
    width, height = die[2] - die[0], die[3] - die[1]

    lines = [
        f".. Generated by scripts/pin_table.py from {source}",
        f"   (sha256 {digest}...). Do not edit: run make pin-table.",
        "",
        f"Pins of a {width:g} x {height:g} um outline, by edge (west, north, east, south), then",
        "layer, then place along the edge. A position is the centre of the pin shape, from",
        "the lower left corner.",
        "",
    ]
    lines += list_table(["pin", "direction", "edge", "layer", "position (um)"],
                        signal_rows(signals, die), [30, 12, 10, 12, 20])
    straps = strap_rows(supplies)
    if straps:
        lines += ["", "Supply pins are straps across the outline:", ""]
        lines += list_table(["net", "layer", "running", "width (um)", "straps", "centres (um)", "usual pitch (um)"],
                            straps, [8, 12, 14, 10, 8, 26, 10])

    temporary = args.output + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, args.output)
    print(f"pin_table: {len(signals)} signal pins and {len(straps)} strap groups of {source} in {args.output}")


if __name__ == "__main__":
    main()
