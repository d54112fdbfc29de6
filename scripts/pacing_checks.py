#!/usr/bin/env python3
"""Verdict of the pacing checks from the logs of their testbench runs."""

import os
import re
import sys

# lines that every run of the testbench with the monitors must print, and those of each run
COMMON = [
    (r"^beat monitor: share 6, \d+ renewals, .* 0 past the share,", "beat monitor summary with no beat past the share"),
] + [(r"^schedule monitor: tile %d longest schedule \d+ cycles .*, [1-9]\d* reports, 0 overruns, 0 over the bound of 3986$"
      % tile, "schedule monitor summary of tile %d with no overrun and none over the bound" % tile) for tile in range(4)]
# every run, and the context port monitor of each tile
PORTS = [(r"^context port monitor: \S*u_tile%d\S*, \d+ beats .*, 0 faults$" % tile,
          "context port monitor summary of tile %d with no fault" % tile) for tile in range(4)]
CASES = ["disabled_tile", "share_saturation", "renewal_check", "start_on_renewal", "timed_renewal", "reset_count",
         "flush_schedule", "idle_state_write"]
OWN = {
    "pacing": [(r"^setup_beats_most \d+$", "setup_beats_most"),
               (r"^ENABLEs across a buffer start [1-9]", "an ENABLE across a buffer start")],
    "late_beats": [(r"^late_beats aim hit", "the late beats' aim"),
                   (r"^late_beats dump under a command taken after 1 cycle$", "the dump under a command")],
    "strobe_edge": [(r"^strobe_edge aim hit at offset 0$", "the strobe at the early swap's edge"),
                    (r"^strobe_edge aim hit at offset 1$", "the strobe at the edge after it")],
    "worst_schedule": [(r"^worst_schedule tile 0 schedule \d+ of 4003 cycles", "the worst schedule of tile 0"),
                       (r"^worst_schedule terms of tile [03]: ", "the terms of the worst tile's longest schedule")],
}
OWN.update({case: [(r"^%s checked: " % case, "the outcome of the case")] for case in CASES})


def check(folder, run):
    """Problems of one run, and its time in seconds."""
    problems = []
    log_path = os.path.join(folder, run + ".log")
    seconds = None
    try:
        start, end = open(os.path.join(folder, run + ".time")).read().split()
        seconds = float(end) - float(start)
        status = int(open(os.path.join(folder, run + ".status")).read().strip())
        lines = open(log_path, errors="replace").read().splitlines()
    except (OSError, ValueError) as error:
        return ["cannot read its results (%s)" % error], seconds
    if status == 124:
        problems.append("timed out")
    elif status != 0:
        problems.append("simulator exit %d" % status)
    bench = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        problems.append("%d BENCH FAIL lines, first: %s" % (len(failures), failures[0]))
    if not bench or bench[-1] != "BENCH PASS":
        problems.append("no BENCH PASS at the end")
    for pattern, name in ([] if run in CASES else COMMON) + PORTS + OWN.get(run, []):
        if not any(re.search(pattern, line) for line in lines):
            problems.append("missing: " + name)
    return problems, seconds


def main():
    if len(sys.argv) < 3:
        print("usage: pacing_checks.py FOLDER RUN...")
        return 2
    folder = sys.argv[1]
    failed = []
    total = 0.0
    for run in sys.argv[2:]:
        problems, seconds = check(folder, run)
        total += seconds or 0.0
        took = "%.1f s" % seconds if seconds is not None else "no time"
        if problems:
            failed.append(run)
            print("%-15s FAIL (%s): %s" % (run, took, "; ".join(problems)))
        else:
            print("%-15s PASS (%s)" % (run, took))
        log_path = os.path.join(folder, run + ".log")
        if os.path.exists(log_path):
            for line in open(log_path, errors="replace"):
                if re.match(r"^(schedule monitor|beat monitor|context port monitor|worst_schedule|late_beats|strobe_edge|%s)" % "|".join(CASES),
                            line):
                    print("    " + line.rstrip())
    if failed:
        print("PACING CHECKS FAIL: %s of %d runs failed (%s), %.0f s" % (len(failed), len(sys.argv) - 2,
                                                                       " ".join(failed), total))
        return 1
    print("PACING CHECKS PASS: %d runs, %.0f s" % (len(sys.argv) - 2, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
