# Correlator tile, hardened once and placed four times at the top

include = "signoff/correlator_tile.limits.toml"
design = "designs/correlator_tile.json"

[files]
synth = "build/correlator_tile/synth.v"
def = "build/correlator_tile/final.def"
gds = "build/correlator_tile/final.gds"

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The testbench runs the whole tracker, so the top's SRAMs need their entries too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/correlator_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_tile.sdc"]

# Port budgets
# Every tile port meets a flop on both sides, so the tile and the top share the
# core cycle equally (4.17 ns of 8.333 each way).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.17]
output_ns = [0.0, 4.17]
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings
# rst_n is released by the top's synchronizer in clk, so the tile has no
# asynchronous input and no crossing of its own.

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains after placement, so only the layout has the chains"

# A release over 10,000 cells leaves out the extra rules as well.
[decks]
extra_rules = false

# Power
# The tile is fed over its own TopMetal1 supply pins, which the top's TopMetal2
# grid joins, so no other feed points are given.
[power]
workload = "test=workload"

# Synthesis joins constant and equal bits of these registers (the code
# offsets of the three lanes, and the chip register of the last lane, which
# repeats bits of the others). The placed netlist is proved equal to the RTL by
# the equivalence step of the flow (make tile-equivalence).
[[retimed]]
registers = ["u_code_generator.offset_stage*", "g_lane[2].u_lane.chips_q*"]
reason = "synthesis merges constant and equal bits of these registers; the equivalence check of the placed netlist against the RTL proves them"
