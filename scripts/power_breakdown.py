#!/usr/bin/env python3
"""Split a level's signed-off workload power by kind of cell and by RTL unit."""

import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 1e-6

KINDS = [
    ("clock", "clock network"),
    ("register", "registers"),
    ("sram", "SRAM macros"),
    ("tile", "tiles"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("io", "I/O buffers"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("fill", "fill cells"),
]

# Flow-added cells by the prefix of their name
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire", "eco_fanout")
IO_PREFIXES = ("input", "output", "port_buffer_", "scan_in_", "scan_out_")
LOGIC_PREFIXES = ("remap", "eco_cell")

# Scan data input of the kit's scan flops
SCAN_DATA_PINS = {"SCD"}

CLOCK_ROW = "clock network"
INTERFACE_ROW = "interface"
PHYSICAL_ROW = "fill and antenna"


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
    return path.read_text(errors="strict")


# Sign-off report

def read_report(path):
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "workload_ns")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: figures missing: {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path}: no passed power section")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        fail(f"{path}: the power section gives no run, mode and corner")
    return {
        "figures": figures,
        "run": found.group(1),
        "mode": found.group(2),
        "corner": found.group(3),
        "notes": power.get("notes", []),
        "inputs": report.get("inputs", {}),
    }


def read_power_script(path):
    text = read_text(path)
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        fail(f"{path}: no list of libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


# Liberty pin directions and cell kinds

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]|\\\n|\S', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        tokens = LIBERTY_TOKEN.findall(text)
        stack = []
        cell = pin = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus", "bundle") and not any(k in ("pin", "bus", "bundle") for k, _ in stack):
                    pin = None
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                close = tokens.index(")", index + 2)
                argument = "".join(tokens[index + 2:close]).strip('"')
                after = tokens[close + 1] if close + 1 < len(tokens) else ";"
                if after == "{":
                    stack.append((token, argument))
                    if token == "cell":
                        cell = cells.setdefault(argument, {"pins": {}, "flags": set(), "library": path})
                    elif token in ("pin", "bus", "bundle") and cell is not None and pin is None:
                        pin = cell["pins"].setdefault(argument, {"direction": None, "clock": False, "function": None})
                    elif token in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                        cell["flags"].add("sequential")
                    elif token == "memory" and cell is not None:
                        cell["flags"].add("memory")
                    index = close + 2
                else:
                    index = close + 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == ":":
                value = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
                if cell is not None:
                    if token == "clock_gating_integrated_cell":
                        cell["flags"].add("clock_gate")
                    elif token == "is_macro_cell" and value == "true":
                        cell["flags"].add("macro")
                    elif pin is not None and token == "direction":
                        pin["direction"] = value
                    elif pin is not None and token == "clock" and value == "true":
                        pin["clock"] = True
                    elif pin is not None and token == "function" and pin["function"] is None:
                        pin["function"] = value.replace(" ", "")
                index += 3
                continue
            index += 1
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


def logic_function(cell):
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return None
    function = outputs[0]["function"] or ""
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return "inverter"
    return None


# Power table

def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = {"cell": fields[1], "power": (internal, switching, leakage, total)}
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Netlist and DEF

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][\da-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|[().,;{}=]|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, liberty):
    text = re.sub(r"//[^\n]*", " ", read_text(path))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statements = text.split(";")
    module = None
    ports = {}
    instances = {}
    aliases = []
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        tokens = VERILOG_TOKEN.findall(body)
        head = tokens[0]
        if head == "endmodule":
            head = tokens[1] if len(tokens) > 1 else None
            tokens = tokens[1:]
            if head is None:
                continue
        if head == "module":
            if module is not None:
                fail(f"{path}: more than one module")
            module = tokens[1]
            continue
        if head in ("input", "output", "inout"):
            width = tokens[1] if len(tokens) > 2 and tokens[1].startswith("[") else None
            for name in tokens[2 if width else 1:]:
                if name == ",":
                    continue
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{net_name(name)}[{bit}]"] = head
                else:
                    ports[net_name(name)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: unparsed assignment: {body[:80]}")
            aliases.append((net_name(tokens[1]), net_name(tokens[3])))
            continue
        if len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
            cell, name = tokens[0], net_name(tokens[1])
            if cell not in liberty:
                fail(f"{path}: {name} is a {cell}, which no library describes")
            pins = {}
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if not (tokens[index] == "." or tokens[index].startswith(".")):
                    fail(f"{path}: unparsed connection in {name}: {' '.join(tokens[index:index + 4])}")
                pin = tokens[index + 1]
                depth, close = 0, index + 2
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                nets = [net_name(token) for token in tokens[index + 3:close]
                        if token not in ("{", "}", ",") and not re.match(r"\d+'", token)]
                pins[pin] = nets
                index = close + 1
            if name in instances:
                fail(f"{path}: {name} placed twice")
            instances[name] = {"cell": cell, "pins": pins}
            continue
        fail(f"{path}: unparsed statement: {body[:80]}")
    if module is None:
        fail(f"{path}: no module")
    return module, ports, instances, aliases


def read_def_components(path):
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if inside and fields and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
    fail(f"{path}: no COMPONENTS section")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Connectivity

class Graph:
    def __init__(self, ports, instances, liberty, aliases):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction in ("input", "inout"):
                self.drivers[find(port)].append((None, port))
            if direction in ("output", "inout"):
                self.sinks[find(port)].append((None, port))
        for name, instance in instances.items():
            cell = liberty[instance["cell"]]
            for pin, nets in instance["pins"].items():
                if pin not in cell["pins"]:
                    fail(f"{name}: {instance['cell']} has no pin {pin}")
                direction = cell["pins"][pin]["direction"]
                if direction not in ("input", "output", "inout"):
                    fail(f"{name}: pin {pin} of {instance['cell']} has no direction")
                for net in map(find, nets):
                    if direction in ("output", "inout"):
                        self.drivers[net].append((name, pin))
                        self.outputs[name].append(net)
                    if direction in ("input", "inout"):
                        self.sinks[net].append((name, pin))
                        self.inputs[name].append((net, pin))


def clock_network(graph, instances, liberty):
    clock_pins = [(name, pin) for name, instance in instances.items()
                  for pin in instance["pins"] if liberty[instance["cell"]]["pins"][pin]["clock"]]
    network = set()
    pending = [net for name, pin in clock_pins for net in instances[name]["pins"][pin]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, _ in graph.drivers[net]:
            if driver is None:
                continue
            cell = liberty[instances[driver]["cell"]]
            if "clock_gate" in cell["flags"]:
                feeds = [pin for pin in instances[driver]["pins"] if cell["pins"][pin]["clock"]]
            elif logic_function(cell):
                feeds = [pin for pin in instances[driver]["pins"] if cell["pins"][pin]["direction"] == "input"]
            else:
                continue
            network.add(driver)
            for pin in feeds:
                pending.extend(instances[driver]["pins"][pin])

    # Branches that leave through a port (the divided clock) are clock as well
    pending = list(seen)
    while pending:
        net = pending.pop()
        for sink, pin in graph.sinks[net]:
            if sink is None or sink in network:
                continue
            cell = liberty[instances[sink]["cell"]]
            passes = cell["pins"][pin]["clock"] if "clock_gate" in cell["flags"] else bool(logic_function(cell))
            if passes:
                network.add(sink)
                pending.extend(graph.outputs[sink])
    return network


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def search(graph, start, anchors, forward):
    """Units reached first from an instance, as counts of the pins that reach them, the
    names of those pins, and whether a port or tile was met on the way."""
    frontier, seen = [start], {start}
    terminal = False
    while frontier:
        reached = collections.Counter()
        pins = set()
        following = []
        for name in frontier:
            if forward:
                neighbours = [sink for net in graph.outputs[name] for sink in graph.sinks[net]]
            else:
                neighbours = [driver for net, _ in graph.inputs[name] for driver in graph.drivers[net]]
            for other, pin in neighbours:
                if other is None:
                    terminal = True
                    continue
                if other in seen:
                    continue
                if other in anchors:
                    if anchors[other] is None:
                        terminal = True
                    else:
                        reached[anchors[other]] += 1
                        pins.add(pin)
                    continue
                seen.add(other)
                following.append(other)
        if reached:
            return reached, pins, terminal
        frontier = following
    return None, set(), terminal


# Classification

def kind_of(name, cell_name, cell, clock_cells):
    if name in clock_cells or "clock_gate" in cell["flags"]:
        return "clock"
    if "memory" in cell["flags"]:
        return "sram"
    if "macro" in cell["flags"]:
        return "tile"
    if "sequential" in cell["flags"]:
        return "register"
    if cell_name.startswith("sg13g2_fill") or cell_name.startswith("sg13g2_decap"):
        return "fill"
    if cell_name.startswith("sg13g2_antenna"):
        return "antenna"
    if cell_name.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    if name.startswith(IO_PREFIXES):
        return "io"
    if name.startswith("_") or name.startswith(LOGIC_PREFIXES) or unit_of(name):
        return "logic"
    fail(f"{name} ({cell_name}) fits no kind of cell")


def breakdown(args):
    report = read_report(args.report)
    figures = report["figures"]
    libraries = read_power_script(Path(args.power) / "power.tcl")
    liberty = read_liberty(libraries)
    rows = read_instances(Path(args.power) / "instances.tsv")
    module, ports, instances, aliases = read_netlist(args.netlist, liberty)
    components = read_def_components(args.def_file)

    # Same layout as signed off
    signed = [value for key, value in report["inputs"].items() if key.endswith(".def")]
    if file_hash(args.def_file) not in signed:
        fail(f"{args.def_file}: not a DEF that the sign-off read")
    for name, row in rows.items():
        if components.get(name) != row["cell"]:
            fail(f"{name}: {row['cell']} in the power table, {components.get(name)} in the DEF")
    if len(components) != len(rows):
        fail(f"{len(components)} components in the DEF, {len(rows)} in the power table")
    for name, instance in instances.items():
        if name not in rows:
            fail(f"{name}: in the netlist, not in the power table")
        if rows[name]["cell"] != instance["cell"]:
            fail(f"{name}: {instance['cell']} in the netlist, {rows[name]['cell']} in the power table")
    for name, row in rows.items():
        if name not in instances and not row["cell"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            fail(f"{name}: a {row['cell']} without connections in the netlist")

    # Tiles count at the power of their own sign-off
    tile_cells = {name for name, row in rows.items()
                  if row["cell"] in liberty and liberty[row["cell"]]["flags"] & {"macro", "memory"} == {"macro"}}
    powers = {name: tuple(value * 1e3 for value in row["power"]) for name, row in rows.items()}
    tile_report = None
    if tile_cells:
        if not args.tile_report:
            fail(f"{len(tile_cells)} hard macros and no --tile-report")
        tile_report = read_report(args.tile_report)
        tile = tile_report["figures"]
        if not any(f"{tile['power_mw']:.2f} mW of its own run" in note for note in report["notes"]):
            fail(f"{args.report}: no note that a tile counts at {tile['power_mw']:.2f} mW")
        for name in tile_cells:
            if any(powers[name]):
                fail(f"{name}: the power table gives the tile a power of its own")
            powers[name] = (tile["internal_power_mw"], tile["switching_power_mw"],
                            tile["leakage_power_mw"], tile["power_mw"])

    # Kinds of cell
    graph = Graph(ports, instances, liberty, aliases)
    clock_cells = clock_network(graph, instances, liberty)
    kinds = {}
    for name, row in rows.items():
        if row["cell"] not in liberty:
            fail(f"{name}: no library describes {row['cell']}")
        kinds[name] = kind_of(name, row["cell"], liberty[row["cell"]], clock_cells)

    # Units by name, then by connectivity
    anchors = {}
    for name, kind in kinds.items():
        if name not in instances or kind == "clock" and "clock_gate" not in liberty[rows[name]["cell"]]["flags"]:
            continue
        if kind == "tile":
            anchors[name] = None
        elif unit_of(name) or kind in ("register", "sram"):
            anchors[name] = unit_of(name) or module
    shares = {}
    split_mw = 0.0
    scan_hold = [0, 0.0]
    for name, kind in kinds.items():
        if kind == "clock":
            shares[name] = {CLOCK_ROW: 1.0}
        elif kind in ("fill", "antenna"):
            shares[name] = {PHYSICAL_ROW: 1.0}
        elif kind == "tile":
            shares[name] = {name: 1.0}
        elif name in anchors:
            shares[name] = {anchors[name]: 1.0}
        else:
            reached, pins, ahead = search(graph, name, anchors, not args.input_first)
            if kind == "hold" and not args.input_first and pins and pins <= SCAN_DATA_PINS:
                scan_hold[0] += 1
                scan_hold[1] += powers[name][3]
            if reached is None:
                reached, _, behind = search(graph, name, anchors, args.input_first)
                if reached is None:
                    if not (ahead or behind):
                        fail(f"{name} ({rows[name]['cell']}) reaches no unit, port or tile")
                    reached = {INTERFACE_ROW: 1}
            count = sum(reached.values())
            shares[name] = {unit: value / count for unit, value in reached.items()}
            if len(reached) > 1:
                split_mw += powers[name][3]

    # Tables
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter(anchors[name] for name, kind in kinds.items() if kind == "register")
    for name, kind in kinds.items():
        entry = by_kind[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += powers[name][index]
        for unit, share in shares[name].items():
            by_unit[unit][kind] += share * powers[name][3]
    total = figures["power_mw"]
    kind_sum = sum(entry[4] for entry in by_kind.values())
    unit_sum = sum(sum(values.values()) for values in by_unit.values())
    for label, value in (("kinds of cell", kind_sum), ("units", unit_sum)):
        if abs(value - total) > TOLERANCE_MW:
            fail(f"the {label} add up to {value:.6f} mW, and the sign-off gives {total:.6f} mW")

    # Same groups as the sign-off's own
    groups = {
        "clock": (by_kind["clock"][4], figures["clock_power_mw"]),
        "sequential": (by_kind["register"][4], figures["sequential_power_mw"]),
        "macro": (by_kind["sram"][4] + by_kind.get("tile", [0.0] * 5)[4], figures["macro_power_mw"]),
        "combinational": (sum(by_kind.get(kind, [0.0] * 5)[4] for kind in ("logic", "hold", "repair", "io", "tie", "antenna", "fill")),
                          figures["combinational_power_mw"]),
    }

    for group, (ours, theirs) in groups.items():
        if abs(ours - theirs) > TOLERANCE_MW:
            fail(f"{group} cells give {ours:.6f} mW here and {theirs:.6f} mW in the sign-off")

    out = []
    out.append(f"{module}: {total:.3f} mW on the run {report['run']}, mode {report['mode']}, corner {report['corner']}, "
               f"{figures['workload_ns'] / 1e3:.1f} us of workload")
    if tile_report:
        out.append(f"each of the {len(tile_cells)} tiles counts at {tile_report['figures']['power_mw']:.3f} mW "
                   "from the tile's own sign-off")
    out.append("")
    out.append(f"{'kind':<22}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}{'%':>7}")
    for kind, label in KINDS:
        if kind not in by_kind:
            continue
        cells, internal, switching, leakage, power = by_kind[kind]
        out.append(f"{label:<22}{cells:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.4f}{power:>10.3f}"
                   f"{100 * power / total:>7.2f}")
    out.append(f"{'total':<22}{len(kinds):>8}{sum(e[1] for e in by_kind.values()):>10.3f}"
               f"{sum(e[2] for e in by_kind.values()):>11.3f}{sum(e[3] for e in by_kind.values()):>9.4f}"
               f"{kind_sum:>10.3f}{100 * kind_sum / total:>7.2f}")
    out.append("")
    out.append("sign-off groups: " + ", ".join(f"{group} {ours:.4f} mW against {theirs:.4f}"
                                                for group, (ours, theirs) in groups.items()))

    out.append("")

    columns = [kind for kind, _ in KINDS if kind in by_kind and kind not in ("clock", "antenna", "fill")]
    short = {"register": "regs", "sram": "SRAM", "tile": "tile", "logic": "logic", "hold": "hold",
             "repair": "repair", "io": "I/O", "tie": "tie"}
    width = max(len(unit) for unit in by_unit) + 2
    out.append(f"{'unit':<{width}}{'flops':>7}" + "".join(f"{short[kind]:>9}" for kind in columns) + f"{'total mW':>10}{'%':>7}")
    physical = (CLOCK_ROW, INTERFACE_ROW, PHYSICAL_ROW)
    order = sorted((unit for unit in by_unit if unit not in physical), key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order + [unit for unit in physical if unit in by_unit]:
        values = by_unit[unit]
        power = sum(values.values())
        out.append(f"{unit:<{width}}{flops.get(unit, 0):>7}" + "".join(f"{values.get(kind, 0.0):>9.3f}" for kind in columns) +
                   f"{power:>10.3f}{100 * power / total:>7.2f}")
    out.append(f"{'total':<{width}}{sum(flops.values()):>7}" + "".join(f"{sum(v.get(kind, 0.0) for v in by_unit.values()):>9.3f}"
                                                for kind in columns) + f"{unit_sum:>10.3f}{100 * unit_sum / total:>7.2f}")
    out.append("")
    # Registers behind a clock gate against the rest
    gated_nets, pending = set(), [net for name in clock_cells
                                  if "clock_gate" in liberty[instances[name]["cell"]]["flags"]
                                  for net in graph.outputs[name]]
    while pending:
        net = pending.pop()
        if net not in gated_nets:
            gated_nets.add(net)
            pending.extend(out for sink, _ in graph.sinks[net] if sink in clock_cells for out in graph.outputs[sink])
    groups_by_clock = {"behind a clock gate": [], "on a free-running clock": []}
    for name, kind in kinds.items():
        if kind == "register":
            clock_nets = [net for pin, nets in instances[name]["pins"].items()
                          if liberty[instances[name]["cell"]]["pins"][pin]["clock"] for net in nets]
            gated = any(net in gated_nets for net in clock_nets)
            groups_by_clock["behind a clock gate" if gated else "on a free-running clock"].append(powers[name][0] * 1e3)
    for label, values in groups_by_clock.items():
        if values:
            values.sort()
            out.append(f"registers {label}: {len(values)}, internal power per register {values[0]:.3f} to "
                       f"{values[-1]:.3f} uW, median {values[len(values) // 2]:.3f} uW, {sum(values) / 1e3:.3f} mW in all")

    connected = [name for name in shares if name not in anchors and kinds[name] not in ("clock", "fill", "antenna", "tile")]
    out.append(f"attributed by connectivity: {len(connected)} cells, {sum(powers[name][3] for name in connected):.3f} mW, "
               f"of which {split_mw:.3f} mW is split between units reached at the same depth")
    if not args.input_first:
        out.append(f"hold buffers that reach registers at their scan input only: {scan_hold[0]} cells, {scan_hold[1]:.3f} mW")
    else:
        out.append("gates attributed by their input side first")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--power", required=True, help="sign-off power folder (power.tcl, instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tile-report", help="sign-off report.json of the hardened tile")
    parser.add_argument("--input-first", action="store_true",
                        help="attribute gates by their input side first, to see how much the unit split moves")
    parser.add_argument("--output", help="also write the tables here")
    args = parser.parse_args()
    try:
        text = breakdown(args)
    except (BreakdownError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"power breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
