#!/usr/bin/env python3
"""Enable duty of every clock gate, from the log of a testbench run with
scripts/benches/gate_duty.sv bound into the clock gate wrapper.

usage: gate_duty.py LOG

Prints one line per gate: the enabled clk cycles, all clk cycles and the duty
in percent. Fails on a log without gate lines, on a gate line that does not
parse, on a gate that saw no clk cycle and on a run that did not finish.
"""

import re
import sys

LINE = re.compile(r"^GATE DUTY (\S+) (\d+) (\d+)$")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        lines = open(argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print("gate duty: FAIL: %s" % error)
        return 1
    gates = []
    problems = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("GATE DUTY"):
            continue
        match = LINE.match(line.strip())
        if not match:
            problems.append("line %d: unparsed: %s" % (number, line))
            continue
        path, enabled, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        if cycles == 0 or enabled > cycles:
            problems.append("line %d: %s: %d enabled of %d cycles" % (number, path, enabled, cycles))
            continue
        gates.append((path.replace(".u_gate_duty", ""), enabled, cycles))
    if not gates:
        problems.append("no gate lines in %s" % argv[1])
    if "BENCH PASS" not in (line.strip() for line in lines):
        problems.append("the run printed no BENCH PASS line")
    for path, enabled, cycles in sorted(gates):
        print("%-60s %10d %10d %7.3f%%" % (path, enabled, cycles, 100.0 * enabled / cycles))
    if problems:
        for problem in problems:
            print("gate duty: FAIL: %s" % problem)
        return 1
    print("gate duty: %d gates" % len(gates))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
