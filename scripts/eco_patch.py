#!/usr/bin/env python3
"""Functional ECO patch from a synthesized netlist onto a routed netlist.

We simulate the new synthesized netlist and the routed netlist of the released
layout on the same random values of their leaves (registers, ports, macro
outputs), matched by name. An endpoint (a register or macro input pin, or an
output port) is changed where its values differ or its cone reaches a new
register. Each changed endpoint and each new register is then driven by a copy
of the new netlist's gates, except that a new net reuses a routed net that has
the same values and the same leaves. Simulation only finds the patch; the
equivalence check of the patched netlist against the RTL proves it. The result
is a Tcl script of database edits for the ECO stage, and a report.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\S")
DELAY_CELLS = re.compile(r"sg13g2_dlygate\w*$")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
SCAN_ONLY_PINS = {"SCE", "SCD"}
CLOCK_PINS = {"CLK", "A_CLK", "clk"}

# Random patterns per leaf: groups of bits with a chance of one of 1/2, 1/8,
# 7/8, 1/64 and 63/64, so that wide AND and OR terms and comparisons with
# constants toggle too. A group is the AND (or OR) of several fair words.
PATTERN_GROUPS = [(1, False, 4096), (3, False, 1024), (3, True, 1024), (6, False, 1024), (6, True, 1024)]
WIDTH = sum(bits for _, _, bits in PATTERN_GROUPS)
MASK = (1 << WIDTH) - 1


class Library:
    """Pin directions, output functions and sequential cells from Liberty files."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        group = re.compile(r'\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)')
        direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
        function = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
        cells = 0
        with open(path) as handle:
            for line in handle:
                for match in group.finditer(line):
                    kind, name = match.groups()
                    if kind == "cell":
                        cell, pin = name.strip(), None
                        cells += 1
                    elif kind in ("pin", "bus"):
                        pin = re.sub(r"\[.*", "", name.strip())
                    elif cell is not None:
                        self.sequential.add(cell)
                if cell and ("clock_gating_integrated_cell" in line or "state_function" in line):
                    self.sequential.add(cell)
                match = direction.search(line)
                if match and cell and pin and match.group(1) == "output":
                    self.outputs[cell].add(pin)
                match = function.search(line)
                if match and cell and pin:
                    self.functions[(cell, pin)] = match.group(1)
        if cells == 0:
            sys.exit(f"eco_patch: no cells read from {path}")

    def is_output(self, cell, pin):
        if cell not in self.outputs:
            sys.exit(f"eco_patch: cell {cell} is in no Liberty file given")
        return re.sub(r"\[.*", "", pin) in self.outputs[cell]

    def is_gate(self, cell):
        return cell.startswith("sg13g2_") and cell not in self.sequential

    def evaluator(self, cell, pin):
        """A Python function of the input values for a gate's output pin."""
        text = self.functions.get((cell, pin))
        if text is None:
            sys.exit(f"eco_patch: no function for {cell}/{pin}")
        if text in ("0", "1"):
            value = MASK if text == "1" else 0
            return lambda values: value
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
        code = compile(f"({expression}) & {MASK}", f"{cell}/{pin}", "eval")
        return lambda values: eval(code, {}, {"values": values})


class Netlist:
    """A flat structural netlist: ports, instances and their pin nets."""

    def __init__(self, path, library):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.library = library
        self.parse(open(path).read())
        self.index()

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        modules = sum(1 for statement in statements if statement and statement[0] == "module")
        if modules != 1:
            sys.exit(f"eco_patch: {self.path} holds {modules} modules, expected one flat module")
        for statement in statements:
            if not statement or statement[0] in ("module", "wire", "endmodule"):
                continue
            if statement[0] in ("input", "output"):
                self.declare(statement[0], statement[1:])
            elif statement[0] == "assign":
                target, after = self.expression(statement, 1)
                source, _ = self.expression(statement, after + 1)
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(statement)

    def declare(self, kind, tokens):
        width = None
        names = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
                continue
            if tokens[index] != ",":
                names.append(self.name(tokens[index]))
            index += 1
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if width:
                low, high = min(width), max(width)
                target.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                target.add(name)

    def expression(self, tokens, index):
        """Nets of an expression at tokens[index], MSB first, and the index after it."""
        token = tokens[index]
        if token == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self.expression(tokens, index)
                nets.extend(part)
            return nets, index + 1
        if "'" in token:
            size, value = token.split("'")
            bits = value[1:].rjust(int(size), "0")
            if any(bit not in "01" for bit in bits):
                sys.exit(f"eco_patch: constant {token} in {self.path} is not binary")
            return [f"1'b{bit}" for bit in bits], index + 1
        name = self.name(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
            return [f"{name}[{tokens[index + 2]}]"], index + 4
        return [name], index + 1

    def instance(self, tokens):
        cell, name = tokens[0], self.name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                sys.exit(f"eco_patch: cannot read instance {name} in {self.path}")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                index += 1
                continue
            nets, index = self.expression(tokens, index)
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if self.library.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers in {self.path}")
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("", port))
        self.registers = {}
        for name, (cell, _) in self.instances.items():
            if cell in self.library.sequential and re.match(r"sg13g2_s?dfrbp", cell):
                key = name.split("$")[0]
                if key in self.registers:
                    sys.exit(f"eco_patch: two registers named {key} in {self.path}")
                self.registers[key] = name
        self.register_key = {name: key for key, name in self.registers.items()}

    def cell(self, name):
        return self.instances[name][0]

    def leaf(self, net):
        """The leaf that drives a net, or None for a gate."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net not in self.driver:
            return ("open", net)
        name, pin = self.driver[net]
        if name == "":
            return ("port", pin)
        if name in self.register_key:
            return ("register", self.register_key[name], pin)
        if self.library.is_gate(self.cell(name)):
            return None
        return ("macro", name, pin)

    def endpoints(self):
        """Endpoint pins: register and macro inputs (not clocks or scan pins) and output ports."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.library.is_gate(cell):
                continue
            owner = ("register", self.register_key[name]) if name in self.register_key else ("macro", name)
            for pin, net in pins.items():
                if self.library.is_output(cell, pin) or pin in SCAN_ONLY_PINS or pin in CLOCK_PINS:
                    continue
                found[owner + (pin,)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = self.resolve(port)
        return found


class Simulation:
    """Values of every net on the shared random leaf values."""

    def __init__(self, netlist, seed, fixed=None, overrides=None):
        self.netlist = netlist
        self.seed = seed
        self.fixed = fixed or (lambda leaf: None)
        self.values = dict(overrides or {})
        self.supports = {}
        self.evaluators = {}

    def leaf_value(self, leaf):
        kind = leaf[0]
        fixed = self.fixed(leaf)
        if fixed is not None:
            return fixed
        if kind == "const":
            return MASK if leaf[1] == "1" else 0
        if kind == "register" and leaf[2] == "Q_N":
            return ~self.leaf_value(("register", leaf[1], "Q")) & MASK
        generator = random.Random(f"{self.seed}/{leaf[:3]}")
        value = 0
        offset = 0
        for words, invert, bits in PATTERN_GROUPS:
            group = (1 << bits) - 1
            for _ in range(words):
                group &= generator.getrandbits(bits)
            if invert:
                group ^= (1 << bits) - 1
            value |= group << offset
            offset += bits
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not netlist.library.is_output(cell, p)}
            if expanded:
                on_path.discard(current)
                key = (cell, pin)
                if key not in self.evaluators:
                    self.evaluators[key] = netlist.library.evaluator(cell, pin)
                self.values[current] = self.evaluators[key]({p: self.values[n] for p, n in inputs.items()})
                continue
            if current in on_path:
                sys.exit(f"eco_patch: combinational loop through {current} in {netlist.path}")
            on_path.add(current)
            stack.append((current, True))
            for input_net in inputs.values():
                if input_net not in self.values:
                    if input_net in on_path:
                        sys.exit(f"eco_patch: combinational loop through {input_net} in {netlist.path}")
                    stack.append((input_net, False))
        return self.values[net]

    def support(self, net):
        """Leaves of a net's cone."""
        if net in self.supports:
            return self.supports[net]
        netlist = self.netlist
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.supports:
                found |= self.supports[current]
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(leaf[:2] + (("Q",) if leaf[0] == "register" else leaf[2:]))
                continue
            name, _ = netlist.driver[current]
            cell, pins = netlist.instances[name]
            stack.extend(n for p, n in pins.items() if not netlist.library.is_output(cell, p))
        self.supports[net] = frozenset(found)
        return self.supports[net]


class Patch:
    def __init__(self, new, routed, prefix, seed):
        self.new, self.routed = new, routed
        self.prefix = prefix
        self.new_values = Simulation(new, seed)
        self.routed_values = Simulation(routed, seed)
        self.realized = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.flops = []
        self.copied = 0
        self.reused = 0
        self.by_value = None

    def routed_index(self):
        """Routed nets by value, driver nets ahead of delay cells' outputs."""
        self.by_value = defaultdict(list)
        for net in self.routed.driver:
            if self.routed.leaf(net) is not None:
                continue
            name, _ = self.routed.driver[net]
            if DELAY_CELLS.match(self.routed.cell(name)) or BUFFERS.match(self.routed.cell(name)):
                continue
            self.by_value[self.routed_values.value(net)].append(net)

    def new_leaves(self, net):
        """Leaves of a new net's cone that the routed netlist lacks."""
        return {leaf for leaf in self.new_values.support(net)
                if leaf[0] == "register" and leaf[1] not in self.routed.registers}

    def match(self, net):
        """A routed net with the same values and leaves as a new net."""
        if self.new_leaves(net):
            return None
        value = self.new_values.value(net)
        support = self.new_values.support(net)
        for candidate in self.by_value.get(value, []):
            if self.routed_values.support(candidate) == support:
                return candidate
        return None

    def fresh(self, kind):
        count = len(self.cells) if kind == "cell" else len(self.nets)
        return f"{self.prefix}_{kind}_{count}"

    def add_cell(self, cell):
        instance = self.fresh("cell")
        self.cells.append((instance, cell))
        return instance

    def add_net(self):
        net = self.fresh("net")
        self.nets.append(net)
        return net

    def realize(self, net):
        """A routed net that carries a net of the new netlist, copying gates where needed."""
        if net in self.realized:
            return self.realized[net]
        leaf = self.new.leaf(net)
        result = None
        if leaf is None:
            result = self.match(net)
            if result:
                self.reused += 1
        elif leaf[0] == "const":
            instance = self.add_cell("sg13g2_tiehi" if leaf[1] == "1" else "sg13g2_tielo")
            result = self.add_net()
            self.connections.append((instance, "L_HI" if leaf[1] == "1" else "L_LO", result))
        elif leaf[0] == "port":
            if leaf[1] not in self.routed.inputs:
                sys.exit(f"eco_patch: port {leaf[1]} is not an input of the routed netlist")
            result = leaf[1]
        elif leaf[0] == "register" and leaf[1] not in self.routed.registers:
            result = self.flop_nets[net]
        elif leaf[0] in ("register", "macro"):
            instance = self.routed.registers[leaf[1]] if leaf[0] == "register" else leaf[1]
            if instance not in self.routed.instances:
                sys.exit(f"eco_patch: {instance} is not in the routed netlist")
            pins = self.routed.instances[instance][1]
            result = pins.get(leaf[2])
            if result is None and leaf[2] == "Q_N" and pins.get("Q"):
                inverter = self.add_cell("sg13g2_inv_1")
                self.connections.append((inverter, "A", pins["Q"]))
                result = self.add_net()
                self.connections.append((inverter, "Y", result))
            if result is None:
                sys.exit(f"eco_patch: pin {instance}/{leaf[2]} is unconnected in the routed netlist")
        else:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        if result is not None:
            self.realized[net] = result
            return result

        name, pin = self.new.driver[net]
        cell, pins = self.new.instances[name]
        instance = self.add_cell(cell)
        output = self.add_net()
        self.realized[net] = output
        self.copied += 1
        for input_pin, input_net in sorted(pins.items()):
            if self.new.library.is_output(cell, input_pin):
                if input_net == net:
                    self.connections.append((instance, input_pin, output))
                continue
            self.connections.append((instance, input_pin, self.realize(input_net)))
        return output

    def name_flop_nets(self):
        """Output nets of the new registers, named after the register where the name is free."""
        self.flop_nets = {}
        for key in self.added:
            cell, pins = self.new.instances[self.new.registers[key]]
            for pin, net in sorted(pins.items()):
                if not self.new.library.is_output(cell, pin):
                    continue
                name = key if pin == "Q" else f"{key}_{pin}"
                if name in self.routed.driver or name in self.routed.aliases or name in self.flop_nets.values():
                    name = self.fresh("net")
                self.flop_nets[net] = name
                self.nets.append(name)

    def build(self):
        self.routed_index()
        new_ends = self.new.endpoints()
        routed_ends = self.routed.endpoints()
        self.changed = []
        self.added = sorted(set(self.new.registers) - set(self.routed.registers))
        self.removed = sorted(set(self.routed.registers) - set(self.new.registers))
        self.name_flop_nets()
        for key, net in sorted(new_ends.items()):
            if key[0] == "register" and key[1] not in self.routed.registers:
                continue
            if key not in routed_ends:
                sys.exit(f"eco_patch: endpoint {' '.join(key)} is not in the routed netlist")
            routed_net = routed_ends[key]
            if self.new_leaves(net) or self.new_values.value(net) != self.routed_values.value(routed_net):
                self.changed.append(key)
        self.substitute(new_ends, routed_ends)
        for key in self.changed:
            if key in self.fixed_by_substitution:
                continue
            net = self.realize(new_ends[key])
            if key[0] == "register":
                self.connections.append((self.routed.registers[key[1]], key[2], net))
            elif key[0] == "macro":
                self.connections.append((key[1], key[2], net))
            else:
                self.connections.append(("PORT", key[1], net))
        for key in self.added:
            name = self.new.registers[key]
            cell, pins = self.new.instances[name]
            self.flops.append((name, cell))
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS:
                    continue
                if self.new.library.is_output(cell, pin):
                    self.connections.append((name, pin, self.flop_nets[net]))
                else:
                    self.connections.append((name, pin, self.realize(net)))

    def dirty_nets(self, nets):
        """Gate nets of the new netlist that reach a new register, with their depth from it."""
        depth = {}
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if net in depth or self.new.leaf(net) is not None or not self.new_leaves(net):
                continue
            name, _ = self.new.driver[net]
            cell, pins = self.new.instances[name]
            inputs = [n for p, n in pins.items() if not self.new.library.is_output(cell, p)]
            if expanded:
                depth[net] = 1 + max([depth.get(n, 0) for n in inputs] or [0])
                continue
            stack.append((net, True))
            stack.extend((n, False) for n in inputs if n not in depth)
        return depth

    def unmatched_cone(self, net, unmatched):
        """Gate nets of a new net's cone that have no routed match."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.new.leaf(current) is not None:
                continue
            seen.add(current)
            if current not in unmatched:
                unmatched[current] = self.match(current) is None
            if not unmatched[current]:
                continue
            found.append(current)
            name, _ = self.new.driver[current]
            cell, pins = self.new.instances[name]
            stack.extend(n for p, n in pins.items() if not self.new.library.is_output(cell, p))
        return found

    def routed_cone(self, nets):
        """Gate nets of the routed cones of some nets, delay cells and buffers left out."""
        found = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in found or self.routed.leaf(current) is not None:
                continue
            name, _ = self.routed.driver[current]
            cell, pins = self.routed.instances[name]
            if not (DELAY_CELLS.match(cell) or BUFFERS.match(cell)):
                found.add(current)
            stack.extend(n for p, n in pins.items() if not self.routed.library.is_output(cell, p))
        return found

    def resubstitute(self, routed_net, net):
        """One gate of the routed net and a net of the new cone, where that is
        the new function: the new condition joins the old logic at its end."""
        value = self.new_values.value(net)
        old = self.routed_values.value(routed_net)
        cone = []
        seen = set()
        stack = [net]
        while stack and len(cone) < 400:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net:
                cone.append(current)
            if self.new.leaf(current) is None:
                name, _ = self.new.driver[current]
                cell, pins = self.new.instances[name]
                stack.extend(n for p, n in pins.items() if not self.new.library.is_output(cell, p))
        # gate, pin of the routed net, pin of the condition, output, function
        forms = [
            ("sg13g2_and2_1", "A", "B", "X", lambda a, b: a & b),
            ("sg13g2_or2_1", "A", "B", "X", lambda a, b: a | b),
            ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda a, b: a & ~b & MASK),
            ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda a, b: (a | ~b) & MASK),
        ]
        for condition in sorted(cone, key=lambda n: (self.new.leaf(n) is None, n)):
            if not self.new_leaves(condition):
                continue
            other = self.new_values.value(condition)
            for cell, routed_pin, condition_pin, output_pin, function in forms:
                if function(old, other) == value:
                    instance = self.add_cell(cell)
                    output = self.add_net()
                    self.connections.append((instance, routed_pin, routed_net))
                    self.connections.append((instance, condition_pin, self.realize(condition)))
                    self.connections.append((instance, output_pin, output))
                    self.resubstituted.append((routed_net, cell, condition))
                    self.realized[net] = output
                    return output
        return None

    def substitute(self, new_ends, routed_ends):
        """Substitution points: routed nets that, driven by a new net instead,
        give every endpoint the new function.

        With the new registers held at 0 or at 1 the changed logic often
        computes the old functions, so a new net whose held copy equals a
        routed net marks where the change enters the old logic. We take such
        points nearest to the new registers first, then the frontier gates of
        what is left, and keep each point that makes more endpoints agree."""
        self.substitutions = []
        self.resubstituted = []
        self.fixed_by_substitution = set()
        added = set(self.added)
        depth = self.dirty_nets([new_ends[key] for key in self.changed])
        candidates = []
        for level in (0, MASK):
            held = Simulation(self.new, self.new_values.seed,
                              fixed=lambda leaf: (level if leaf[2] == "Q" else level ^ MASK)
                              if leaf[0] == "register" and leaf[1] in added else None)
            for net in sorted(depth, key=lambda n: (depth[n], n)):
                value = held.value(net)
                if value in (0, MASK):
                    continue
                clean = {leaf for leaf in self.new_values.support(net) if not
                         (leaf[0] == "register" and leaf[1] in added)}
                for routed_net in self.by_value.get(value, []):
                    if self.routed_values.support(routed_net) <= clean:
                        candidates.append((routed_net, net))
                        break
        candidates.sort(key=lambda pair: depth[pair[1]])

        # Endpoints that each routed net reaches
        loads = defaultdict(list)
        for name, (cell, pins) in self.routed.instances.items():
            for pin, net in pins.items():
                if not self.routed.library.is_output(cell, pin):
                    loads[net].append(name)
        end_of_net = defaultdict(list)
        for key, net in routed_ends.items():
            end_of_net[net].append(key)

        def reached(net):
            found, seen, stack = set(), set(), [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                found.update(end_of_net.get(current, []))
                for name in loads.get(current, []):
                    cell, pins = self.routed.instances[name]
                    if self.routed.library.is_gate(cell):
                        stack.extend(n for p, n in pins.items() if self.routed.library.is_output(cell, p))
            return found

        target = {key: self.new_values.value(new_ends[key]) for key in routed_ends if key in new_ends}

        def agreeing(overrides, keys):
            trial = Simulation(self.routed, self.new_values.seed, overrides=overrides)
            return {key for key in keys if key in target and trial.value(routed_ends[key]) == target[key]}

        changed = set(self.changed)
        overrides = {}
        scope = set(changed)
        agree = set()
        used = set()
        for routed_net, net in candidates:
            if routed_net in used or changed <= agree:
                continue
            touched = reached(routed_net)
            if not touched & (changed - agree):
                continue
            trial = dict(overrides)
            trial[routed_net] = self.new_values.value(net)
            keys = scope | touched
            now = agreeing(trial, keys)
            if now & changed > agree & changed and keys - changed <= now:
                overrides, agree, scope = trial, now, keys
                used.add(routed_net)
                self.substitutions.append((routed_net, net))
        # Frontier gates of the differences left
        # A gate of the new netlist whose inputs all have routed matches but
        # whose output has none is where a change without new registers
        # enters. The routed nets of the same endpoints' cones that differ
        # from it in the fewest patterns are tried in its place.
        remaining = changed - agree
        if remaining:
            counts = defaultdict(int)
            unmatched = {}
            for key in sorted(remaining):
                for net in self.unmatched_cone(new_ends[key], unmatched):
                    counts[net] += 1
            frontier = []
            for net, count in counts.items():
                name, _ = self.new.driver[net]
                cell, pins = self.new.instances[name]
                inputs = [n for p, n in pins.items() if not self.new.library.is_output(cell, p)]
                if not any(unmatched.get(n) for n in inputs):
                    frontier.append((-count, net))
            cone = self.routed_cone([routed_ends[key] for key in remaining])
            for _, net in sorted(frontier):
                if changed <= agree:
                    break
                value = self.new_values.value(net)
                nearest = sorted(cone, key=lambda n: ((self.routed_values.value(n) ^ value).bit_count(), n))
                for routed_net in nearest[:3]:
                    if routed_net in used:
                        continue
                    touched = reached(routed_net)
                    if not touched & (changed - agree):
                        continue
                    trial = dict(overrides)
                    trial[routed_net] = value
                    keys = scope | touched
                    now = agreeing(trial, keys)
                    if now & changed > agree & changed and keys - changed <= now:
                        overrides, agree, scope = trial, now, keys
                        used.add(routed_net)
                        self.substitutions.append((routed_net, net))
                        break
        if not self.substitutions:
            return
        self.fixed_by_substitution = changed & agree
        moved = defaultdict(list)
        for name, (cell, pins) in self.routed.instances.items():
            for pin, net in pins.items():
                if net in used and not self.routed.library.is_output(cell, pin):
                    moved[net].append((name, pin))
        for routed_net, net in self.substitutions:
            source = self.resubstitute(routed_net, net) or self.realize(net)
            for name, pin in moved[routed_net]:
                self.connections.append((name, pin, source))
            for port in self.routed.outputs:
                if self.routed.resolve(port) == routed_net:
                    self.connections.append(("PORT", port, source))

    def write_tcl(self, path):
        def quote(text):
            return "{" + text + "}"
        with open(path, "w") as out:
            out.write("# Generated by scripts/eco_patch.py; build output, not committed\n")
            out.write(f"# new netlist {self.new.path}\n# routed netlist {self.routed.path}\n\n")
            for register in self.removed:
                out.write(f"eco_remove_register {quote(self.routed.registers[register])}\n")
            for net in self.nets:
                out.write(f"eco_net {quote(net)}\n")
            for name, cell in self.cells:
                out.write(f"eco_cell {quote(name)} {cell}\n")
            for name, cell in self.flops:
                out.write(f"eco_flop {quote(name)} {cell}\n")
            for instance, pin, net in self.connections:
                if instance == "PORT":
                    out.write(f"eco_port {quote(pin)} {quote(net)}\n")
                else:
                    out.write(f"eco_connect {quote(instance)} {pin} {quote(net)}\n")

    def write_report(self, path):
        with open(path, "w") as out:
            out.write(f"new netlist    {self.new.path}\n")
            out.write(f"routed netlist {self.routed.path}\n")
            out.write(f"patterns {WIDTH}\n")
            out.write(f"endpoints changed {len(self.changed)}\n")
            for key in self.changed:
                out.write("  changed " + " ".join(key) + "\n")
            out.write(f"registers added {len(self.added)}\n")
            for key in self.added:
                out.write(f"  added {key}\n")
            out.write(f"registers removed {len(self.removed)}\n")
            for key in self.removed:
                out.write(f"  removed {key}\n")
            out.write(f"substitution points {len(self.substitutions)}\n")
            for routed_net, net in self.substitutions:
                out.write(f"  routed net {routed_net} now driven as new net {net}\n")
            for routed_net, cell, condition in self.resubstituted:
                out.write(f"  routed net {routed_net} joined with new net {condition} in a {cell}\n")
            out.write(f"endpoints mended by substitution {len(self.fixed_by_substitution)}\n")
            for key in self.changed:
                if key not in self.fixed_by_substitution:
                    out.write("  copied " + " ".join(key) + "\n")
            out.write(f"gates copied {self.copied}\n")
            out.write(f"cells added {len(self.cells) + len(self.flops)}\n")
            out.write(f"routed nets reused {self.reused}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = Library(args.liberty)
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)
    patch = Patch(new, routed, args.prefix, args.seed)
    patch.build()
    if not patch.changed and not patch.added and not patch.removed:
        sys.exit("eco_patch: no endpoint differs, so there is no patch")
    patch.write_tcl(args.tcl)
    patch.write_report(args.report)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
