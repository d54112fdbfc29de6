# Tracker top level with four hardened correlator tiles

include = "signoff/tracker.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tracker/synth.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"

# Hardened tile
[[macro]]
name = "correlator_tile"
lef = "build/correlator_tile/correlator_tile.lef"
gds = "build/correlator_tile/final.gds"
lib = { slow = "build/correlator_tile/correlator_tile_slow.lib", typical = "build/correlator_tile/correlator_tile_typ.lib", fast = "build/correlator_tile/correlator_tile_fast.lib" }
model = [
  "rtl/tracker_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sample_buffer.sv",
  "rtl/pass_scheduler.sv",
  "rtl/carrier_nco.sv",
  "rtl/code_generator.sv",
  "rtl/lane.sv",
  "rtl/sum_accumulator.sv",
  "rtl/accumulator_bank.sv",
  "rtl/context_store.sv",
  "rtl/dump_port.sv",
  "rtl/correlator_tile.sv",
]

# SRAMs, at the top and inside the tiles
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker.sdc"]

# Resets
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer on clk or sample_clk. axi_clk is divided from clk, so a release
# on clk is timed into it.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "sample_rst_n"]
modes = ["func"]
reason = "outside pins, released through reset_sync chains on clk (rst_n, axi_aresetn, and sample_rst_n at the FIFO's core side) and on sample_clk (rst_n and sample_rst_n at the sample side); the AXI slave takes the core reset's state through a sync_cell on axi_clk, and only its two address readies are cleared by the core reset directly"

# In test mode the reset pins take the raw resets past their synchronizers, so
# that no reset is launched by a flop of the chains while they shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn", "sample_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds every reset released while the chains shift"

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_crossing.write_gray", "u_sample_crossing.read_gray", "u_sample_crossing.dropped", "u_sample_crossing.u_drop_sync.data_out"]
reason = "Gray-coded FIFO pointers, and the dropped-word flag with its acknowledgement back to the sample side, each bit through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_sample_crossing.memory"]
reason = "a FIFO word is written before its write pointer crosses and is read only once the synchronized pointer shows it"

# Ports
[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every register write writes the whole register, as the interface specification states, so the write strobes are accepted and not used"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into chains 4 to 7 after placement"

# The extra rules take over an hour on a die of this size, and a release over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false

[power]
workload = "test=workload"
