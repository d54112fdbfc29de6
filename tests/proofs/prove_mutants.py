#!/usr/bin/env python3
"""Prove that a mutant of the RTL changes no output.

Each proof compares the original module with a copy that holds the mutation.
The equivalence checker takes the two after a reset (tools/mutant_equivalence.sh),
and where it finds no answer SymbiYosys proves a miter of the two with ABC's
pdr from a start of zeros. A proof passes only with a proved verdict. With
--control the copy gets a change that does alter the outputs instead, and the
proof must fail.
"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
HERE = os.path.dirname(os.path.abspath(__file__))

# Registers clocked through a clock gate are taken as flops with the enable
# that the gate stands for, with scan_en opening it as the gate does.
START_GATE = (
    """  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (load_start_values),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );
""", "")
START_FLOPS = (
    """  always_ff @(posedge start_clk) begin
    for (int code = 0; code < 4; code++) begin""",
    """  always_ff @(posedge clk) begin
    if (load_start_values || scan_en)
    for (int code = 0; code < 4; code++) begin""")

RATE_GATE = (
    """  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );
""", "")
RATE_FLOPS = (
    """  always_ff @(posedge rate_clk) begin
    if (load_valid && load_word == 5'(CTX_ADJUST)) begin""",
    """  always_ff @(posedge clk) if (load_rate || scan_en) begin
    if (load_valid && load_word == 5'(CTX_ADJUST)) begin""")
CHIP_GATE = (
    """  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );
""", "")
CHIP_FLOPS = ("always_ff @(posedge chip_clk) begin", "always_ff @(posedge clk) if (chip_enable || scan_en) begin")
LFSR_GATE = (
    """  clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (lfsr_enable),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );
""", "")
LFSR_FLOPS = ("always_ff @(posedge lfsr_clk) begin", "always_ff @(posedge clk) if (lfsr_enable || scan_en) begin")
FRACTION_GATE = (
    """  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (load_fraction || advance),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );
""", "")
FRACTION_FLOPS = ("always_ff @(posedge fraction_clk) begin",
                  "always_ff @(posedge clk) if (load_fraction || advance || scan_en) begin")
CODE_GATES = [START_GATE, START_FLOPS, RATE_GATE, RATE_FLOPS, CHIP_GATE, CHIP_FLOPS, LFSR_GATE, LFSR_FLOPS,
              FRACTION_GATE, FRACTION_FLOPS]

HIGH_GATE = (
    """  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );
""", "")
HIGH_FLOPS = ("always_ff @(posedge high_clk) begin", "always_ff @(posedge clk) if (high_enable || scan_en) begin")
SUM_GATES = [HIGH_GATE, HIGH_FLOPS]

FLAG_GATE = (
    """  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );
""", "")
CHANNEL_FLAGS = (
    """  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      channel_start <= '0;
      scheduled_enable <= '0;
      scheduled_start <= '0;
    end else begin""",
    """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      channel_start <= '0;
      scheduled_enable <= '0;
      scheduled_start <= '0;
    end else if (flag_enable || scan_en) begin""")
SCHEDULE_FLAGS = (
    """  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      overrun <= 1'b0;
    end else begin""",
    """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      overrun <= 1'b0;
    end else if (flag_enable || scan_en) begin""")
SCHEDULER_GATES = [FLAG_GATE, CHANNEL_FLAGS, SCHEDULE_FLAGS]

BEAT_GATE = (
    """  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );
""", "")
BEAT_FLOPS = (
    """  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel <= 3'd0;
      dump_beat <= 3'd0;
      dump_data <= '0;
    end else if (!dump_valid) begin""",
    """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel <= 3'd0;
      dump_beat <= 3'd0;
      dump_data <= '0;
    end else if (!(beat_enable || scan_en)) begin
    end else if (!dump_valid) begin""")
PORT_GATES = [BEAT_GATE, BEAT_FLOPS]

PROOFS = {
    # top draw: pass_scheduler.sv line 339, start flag written as 1 by every control write
    "scheduler_start_flag": dict(
        module="pass_scheduler",
        files=["pass_scheduler.sv"],
        edits={"pass_scheduler.sv": SCHEDULER_GATES},
        mutation=("channel_start[index] <= control_enable || (channel_start[index] && !begin_schedule);",
                  "channel_start[index] <= control_enable || 1'b1;"),
        control=("assign busy = state != IDLE && state != REPORT;", "assign busy = state != IDLE;"),
        engine="checker",
    ),
    # top draw of release 1.2: dump_port.sv line 66, dump_beat without its reset
    "dump_beat_reset": dict(
        module="dump_port",
        files=["dump_port.sv"],
        edits={"dump_port.sv": PORT_GATES},
        mutation=("""      dump_beat <= 3'd0;
      dump_data <= '0;
    end else if (!(beat_enable || scan_en)) begin
    end else if (!dump_valid) begin
      dump_channel <= dump_request ? channel : 3'd0;
      dump_beat <= dump_request ? 3'd0 : REPORT_BEAT;
      dump_data <= dump_request ? sum_vector[DUMP_WIDTH-1:0] : DUMP_WIDTH'(report);
    end else begin
      dump_beat <= next_beat;
      dump_data <= final_beat ? '0 : beats[DUMP_WIDTH*next_beat +: DUMP_WIDTH];
    end
  end""", """      dump_data <= '0;
    end else if (!(beat_enable || scan_en)) begin
    end else if (!dump_valid) begin
      dump_channel <= dump_request ? channel : 3'd0;
      dump_data <= dump_request ? sum_vector[DUMP_WIDTH-1:0] : DUMP_WIDTH'(report);
    end else begin
      dump_data <= final_beat ? '0 : beats[DUMP_WIDTH*next_beat +: DUMP_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!(beat_enable || scan_en)) begin
    end else if (!dump_valid) begin
      dump_beat <= dump_request ? 3'd0 : REPORT_BEAT;
    end else begin
      dump_beat <= next_beat;
    end
  end"""),
        control=("dump_beat <= dump_request ? 3'd0 : REPORT_BEAT;", "dump_beat <= dump_request ? 3'd1 : REPORT_BEAT;"),
        wrapper=("beats_check", "beats_zero"),
        engine="pdr",
        zero_undefined=True,
    ),
    # tile draw of release 1.2: sum_accumulator.sv line 96, the carry's case
    # taken for every cycle without a borrow, which only scan shift clocks
    "sum_high_select": dict(
        module="sum_accumulator",
        files=["sum_accumulator.sv"],
        edits={"sum_accumulator.sv": SUM_GATES},
        mutation=("""      2'b01:   high = high_plus;
      2'b11:   high = high_minus;
      default: high = sum[SUM_WIDTH-1:11];""", """      2'b11:   high = high_minus;
      default: high = high_plus;"""),
        control=("2'b11:   high = high_minus;", "2'b11:   high = high_plus;"),
        wrapper=("high_check", "high_zero"),
        engine="pdr",
    ),
    # tile draw: code_generator.sv line 144, chip n+2 of code 2 read from the registers of code 0
    "window_chip_select": dict(
        module="code_generator",
        files=["code_generator.sv"],
        edits={"code_generator.sv": CODE_GATES},
        mutation=("start_chip_0 : lfsr[code][0][11] ^ lfsr[code][1][11];",
                  "start_chip_0 : lfsr[code == 2 ? 0 : code][0][11] ^ lfsr[code][1][11];"),
        control=("start_chip_0 : lfsr[code][0][12] ^ lfsr[code][1][12];",
                 "start_chip_0 : lfsr[code == 2 ? 0 : code][0][12] ^ lfsr[code][1][12];"),
        engine="checker",
    ),
    # tile draw of release 1.3: code_generator.sv line 157, the same chip read
    # from the second register of code 0
    "window_chip_select_1": dict(
        module="code_generator",
        files=["code_generator.sv"],
        edits={"code_generator.sv": CODE_GATES},
        mutation=("start_chip_0 : lfsr[code][0][11] ^ lfsr[code][1][11];",
                  "start_chip_0 : lfsr[code][0][11] ^ lfsr[code == 2 ? 0 : code][1][11];"),
        control=("start_chip_0 : lfsr[code][0][12] ^ lfsr[code][1][12];",
                 "start_chip_0 : lfsr[code][0][12] ^ lfsr[code == 2 ? 0 : code][1][12];"),
        engine="checker",
    ),
    # tile draw: accumulator_bank.sv line 28, load_valid taken as 1 for bit 8 of sum 4.
    # The equivalence checker found no relation in 900 s, so pdr proves it.
    "sum_load_enable": dict(
        module="accumulator_bank",
        files=["pass_scheduler.sv", "sum_accumulator.sv", "accumulator_bank.sv"],
        edits={"pass_scheduler.sv": SCHEDULER_GATES, "sum_accumulator.sv": SUM_GATES},
        mutation=("assign load_enable[j] = load_valid && (load_word == 5'((SUM_WIDTH*x + j) / 64));",
                  "assign load_enable[j] = (x == 4 && j == 8 || load_valid) && (load_word == 5'((SUM_WIDTH*x + j) / 64));"),
        control=("assign load_enable[j] = load_valid && (load_word == 5'((SUM_WIDTH*x + j) / 64));",
                 "assign load_enable[j] = (x == 0 && j == 0 || load_valid) && (load_word == 5'((SUM_WIDTH*x + j) / 64));"),
        wrapper=("sums_check", "sums_zero"),
        engine="pdr",
    ),
    # tile draw of release 1.2: the same at bit 19 of sum 4, in the same context word
    "sum_load_enable_19": dict(
        module="accumulator_bank",
        files=["pass_scheduler.sv", "sum_accumulator.sv", "accumulator_bank.sv"],
        edits={"pass_scheduler.sv": SCHEDULER_GATES, "sum_accumulator.sv": SUM_GATES},
        mutation=("assign load_enable[j] = load_valid && (load_word == 5'((SUM_WIDTH*x + j) / 64));",
                  "assign load_enable[j] = (x == 4 && j == 19 || load_valid) && (load_word == 5'((SUM_WIDTH*x + j) / 64));"),
        control=("assign load_enable[j] = load_valid && (load_word == 5'((SUM_WIDTH*x + j) / 64));",
                 "assign load_enable[j] = (x == 0 && j == 0 || load_valid) && (load_word == 5'((SUM_WIDTH*x + j) / 64));"),
        wrapper=("sums_check", "sums_zero"),
        engine="pdr",
    ),
}


def edited(text, edits, name):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit("%s: the text to change is not found once in %s: %s" % (name, name, old.strip()))
        text = text.replace(old, new)
    return text


def prepare(name, proof, control, work):
    """Write the sources and the SymbiYosys file of one proof into `work`."""
    module = proof["module"]
    change = proof["control" if control else "mutation"]
    sources = ["tracker_pkg.sv"]
    shutil.copy(os.path.join(ROOT, "rtl", "tracker_pkg.sv"), work)
    for filename in proof["files"]:
        with open(os.path.join(ROOT, "rtl", filename)) as handle:
            text = edited(handle.read(), proof.get("edits", {}).get(filename, []), filename)
        with open(os.path.join(work, filename), "w") as handle:
            handle.write(text)
        sources.append(filename)
        if filename == module + ".sv":
            mutant = edited(text, [change, ("module %s" % module, "module %s_mutant" % module)], filename)
            with open(os.path.join(work, module + "_mutant.sv"), "w") as handle:
                handle.write(mutant)
    sources.append(module + "_mutant.sv")

    if "wrapper" in proof:
        check, zero = proof["wrapper"]
        for filename in (check + ".sv", zero + ".sv"):
            shutil.copy(os.path.join(HERE, filename), work)
        reads = ["read_slang --top %s %s %s.sv" % (check, " ".join(sources), check),
                 "read_slang --top %s tracker_pkg.sv %s.sv" % (zero, zero)]
        gold, gate = check, zero
        sources += [check + ".sv", zero + ".sv"]
    else:
        original = [source for source in sources if source != module + "_mutant.sv"]
        reads = ["read_slang --top %s %s" % (module, " ".join(original)),
                 "read_slang --top %s_mutant tracker_pkg.sv %s_mutant.sv" % (module, module)]
        gold, gate = module, module + "_mutant"

    if proof["engine"] == "checker":
        os.makedirs(os.path.join(work, "in"))
        for side, read, top in (("gold", reads[0], gold), ("gate", reads[1], gate)):
            rename = "" if top == gold else "rename %s %s; " % (top, gold)
            script = ("%s; proc; memory; opt; techmap; opt -fast; setundef -zero; opt -fast; %s"
                      "write_verilog -noexpr -noattr in/%s.v" % (read, rename, side))
            subprocess.run(["yosys", "-q", "-p", script], cwd=work, check=True)
        return

    lines = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]"] + reads + [
        "proc",
        "memory",
        "miter -equiv -flatten -make_assert %s %s miter" % (gold, gate),
        "hierarchy -top miter",
        "prep -top miter",
        "setundef -init -zero"] + (
        # an indexed select past its vector reads x in both copies, which the
        # mapping to gates must show before the x can be set to zero
        ["techmap", "setundef -zero"] if proof.get("zero_undefined") else []) + [
        "", "[files]"] + sorted(set(sources))
    with open(os.path.join(work, name + ".sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_checker(proof, folder, timeout):
    top = proof["wrapper"][0] if "wrapper" in proof else proof["module"]
    run = subprocess.run([os.path.join(ROOT, "tools", "mutant_equivalence.sh"), folder, top], capture_output=True,
                         text=True, timeout=timeout)
    verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no verdict"
    # exit 0 is equivalent and 1 a difference, as a proof's PASS and FAIL
    return {0: "(PASS", 1: "(FAIL"}.get(run.returncode, "(ERROR") + ") " + verdict


def run_pdr(name, folder, timeout):
    run = subprocess.run(["sby", "-f", name + ".sby"], cwd=folder, capture_output=True, text=True, timeout=timeout)
    verdict = [line for line in run.stdout.splitlines() if " DONE " in line]
    return verdict[-1].split(" DONE ")[1] if verdict else "no verdict (exit %d)" % run.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--control", action="store_true", help="prove the control change, which must fail")
    parser.add_argument("--work", help="folder for the proof files (default: a new temporary one)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each proof")
    options = parser.parse_args()
    names = options.proofs or sorted(PROOFS)
    work = options.work or tempfile.mkdtemp(prefix="mutant_proofs_")
    failed = 0
    for name in names:
        if name not in PROOFS:
            raise SystemExit("unknown proof %s; known: %s" % (name, ", ".join(sorted(PROOFS))))
        folder = os.path.join(work, name + ("_control" if options.control else ""))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        proof = PROOFS[name]
        prepare(name, proof, options.control, folder)
        try:
            if proof["engine"] == "checker":
                result = run_checker(proof, folder, options.timeout)
            else:
                result = run_pdr(name, folder, options.timeout)
        except subprocess.TimeoutExpired:
            result = "TIMEOUT after %d s" % options.timeout
        # a mutant passes when proved; a control passes when the proof finds the change
        wanted = "(FAIL" if options.control else "(PASS"
        good = result.startswith(wanted)
        failed += 0 if good else 1
        print("%-22s %-8s %s  %s" % (name, "control" if options.control else "mutant", result,
                                     "as expected" if good else "NOT AS EXPECTED"))
        print("  files in %s" % folder)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
