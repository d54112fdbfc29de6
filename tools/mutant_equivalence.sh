#!/bin/sh
# Sequential equivalence of an RTL module and its mutated copy, with eqcheck
#
# usage: tools/mutant_equivalence.sh FOLDER TOP
# FOLDER/in/gold.v and FOLDER/in/gate.v hold the two as Yosys gate cells,
# each with its top module named TOP and clocked by clk. The run starts from
# rst_n held low for two ticks, and registers need not pair one to one.
# Exit status as eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer.
set -u
folder=$1
top=$2
budget=${EQUIV_BUDGET_S:-900}

# eqcheck refuses paths through links and inputs in its working folder
cd "$(realpath "$folder")" || exit 5
cat > job.yaml <<EOF
input_paths: [in/gold.v, in/gate.v]
verilog_design1_top: $top
verilog_design2_top: $top
fine_cells: both
registers: free
mode: reset
clock: clk
reset: {rst_n: 0}
reset_cycles: 2
control_rule: off
budget_wall_s: $budget
threads: 2
report_json: report.json
log_file: eqcheck.log
EOF
${EQUIV_EXE:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
grep -o 'Verdict: .*' run.log | tail -1
exit $status
