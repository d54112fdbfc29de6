Workload power breakdown
========================

Release 1.1 signs off at 23.28 mW for the correlator tile and 108.8 mW for
the tracker, in which each of the four tiles counts at the tile's own
23.28 mW. A plan for power recovery needs to know where that power goes, so
this record splits the signed-off power of both levels by kind of cell and by
RTL unit. Nothing was rebuilt. The breakdown only reads the sign-off outputs
and the routed netlists, and no layout, RTL or constraint changed.

How it was made
---------------

The power comes from the release run of commit ``c2f9080``
(release_1_1_signoff.rst). Its power step reports every leaf instance of the
routed layout at the typical corner (``typ_1p20V_25C``, mode ``func``) with
the typical parasitics, on the activity of the testbench's ``workload`` test.
The activity is counted over the whole simulation, 1,272,865 ns with ``clk``
at 8.334 ns and ``sample_clk`` at 16.292 ns, and it annotates every pin
(80,390 in the tile, 78,134 at the top).

The tables were made by ``scripts/power_breakdown.py`` through

.. code-block:: sh

   make power-breakdown POWER_BREAKDOWN=<scratch folder>

at ``63632e0``, on the build of ``c2f9080``. The target
writes one text file per level (``build/power_breakdown`` by default). The
script reads the level's ``report.json``, ``power/power.tcl`` (for the
libraries), ``power/instances.tsv``, the routed netlist and the DEF beside
it. The DEF must be one whose hash the sign-off recorded among its inputs,
and the DEF, the netlist and the power table must hold the same instances
with the same cells.

Tile
----

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - clock network
     - 355
     - 0.780
     - 2.075
     - 2.855
     - 12.3%
   * - registers
     - 2,294
     - 11.495
     - 1.176
     - 12.673
     - 54.4%
   * - SRAM macros
     - 3
     - 4.016
     - 0.004
     - 4.021
     - 17.3%
   * - combinational logic
     - 14,722
     - 1.115
     - 1.974
     - 3.091
     - 13.3%
   * - hold buffers
     - 1,743
     - 0.086
     - 0.039
     - 0.126
     - 0.54%
   * - repair buffers
     - 2,344
     - 0.083
     - 0.429
     - 0.512
     - 2.2%
   * - I/O buffers
     - 240
     - 0.002
     - 0.003
     - 0.004
     - 0.02%
   * - tie cells, antenna diodes, fill
     - 48,211
     - 0.000
     - 0.000
     - 0.000
     - 0.00%
   * - total
     - 69,912
     - 17.577
     - 5.700
     - 23.282
     - 100%

Leakage is 0.005 mW in all and is included in the totals.

By unit, the clock network stays a row of its own. The lanes are
``g_lane[0..2].u_lane``.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - registers (mW)
     - SRAM (mW)
     - logic (mW)
     - hold (mW)
     - other buffers (mW)
     - total (mW)
     - share
   * - ``u_accumulator_bank``
     - 624
     - 3.975
     - 0
     - 1.690
     - 0
     - 0.196
     - 5.860
     - 25.2%
   * - ``u_sample_buffer``
     - 218
     - 1.302
     - 3.570
     - 0.070
     - 0.041
     - 0.047
     - 5.031
     - 21.6%
   * - ``u_code_generator``
     - 424
     - 1.990
     - 0
     - 0.223
     - 0.003
     - 0.088
     - 2.303
     - 9.9%
   * - ``u_carrier_nco``
     - 392
     - 1.924
     - 0
     - 0.228
     - 0.007
     - 0.009
     - 2.168
     - 9.3%
   * - ``u_context_store``
     - 284
     - 1.404
     - 0.451
     - 0.060
     - 0.075
     - 0.097
     - 2.087
     - 9.0%
   * - lanes (three)
     - 132
     - 1.520
     - 0
     - 0.800
     - 0
     - 0.046
     - 2.366
     - 10.2%
   * - ``u_pass_scheduler``
     - 108
     - 0.540
     - 0
     - 0.017
     - 0
     - 0
     - 0.557
     - 2.4%
   * - ``u_dump_port``
     - 112
     - 0.019
     - 0
     - 0.004
     - 0
     - 0.033
     - 0.055
     - 0.24%
   * - clock network
     -
     -
     -
     -
     -
     -
     - 2.855
     - 12.3%
   * - total
     - 2,294
     - 12.673
     - 4.021
     - 3.091
     - 0.126
     - 0.516
     - 23.282
     - 100%

The lanes are 0.789, 0.776 and 0.801 mW. Other buffers are the repair and
I/O buffers together with the tie cells.

Top
---

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - clock network
     - 528
     - 0.578
     - 3.214
     - 3.793
     - 3.5%
   * - registers
     - 2,692
     - 11.387
     - 0.073
     - 11.463
     - 10.5%
   * - SRAM macros
     - 3
     - 0.148
     - 0.000
     - 0.148
     - 0.14%
   * - tiles
     - 4
     - 70.309
     - 22.799
     - 93.128
     - 85.6%
   * - combinational logic
     - 12,290
     - 0.019
     - 0.028
     - 0.049
     - 0.05%
   * - hold buffers
     - 615
     - 0.006
     - 0.008
     - 0.015
     - 0.01%
   * - repair buffers
     - 4,733
     - 0.022
     - 0.161
     - 0.184
     - 0.17%
   * - I/O buffers
     - 52
     - 0.000
     - 0.001
     - 0.001
     - 0.00%
   * - tie cells, antenna diodes, fill
     - 72,649
     - 0.000
     - 0.000
     - 0.000
     - 0.00%
   * - total
     - 93,566
     - 82.471
     - 26.285
     - 108.781
     - 100%

The top's own cells take 15.65 mW. By unit, the tiles are 23.282 mW each
and the rest is:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - registers (mW)
     - SRAM (mW)
     - logic and buffers (mW)
     - total (mW)
   * - ``u_loop_engine``
     - 1,678
     - 7.981
     - 0.043
     - 0.020
     - 8.044
   * - ``u_result_store``
     - 198
     - 0.983
     - 0.105
     - 0.008
     - 1.098
   * - ``u_axi_slave``
     - 424
     - 1.047
     - 0
     - 0.025
     - 1.073
   * - ``u_sample_crossing``
     - 220
     - 0.693
     - 0
     - 0.096
     - 0.789
   * - ``u_sample_broadcast``
     - 161
     - 0.685
     - 0
     - 0.100
     - 0.784
   * - ``u_clock_divider`` and the five reset synchronizers
     - 11
     - 0.072
     - 0
     - 0
     - 0.072
   * - clock network
     -
     -
     -
     -
     - 3.793

Cells that connect only ports and tile pins (the scan feedthrough) make an
interface row of less than 0.001 mW.

Both levels together
--------------------

Counting each tile's rows four times and adding the top's gives the chip by
kind of cell:

.. list-table::
   :header-rows: 1

   * - kind
     - total (mW)
     - share
   * - registers
     - 62.155
     - 57.1%
   * - SRAM macros
     - 16.232
     - 14.9%
   * - clock network
     - 15.213
     - 14.0%
   * - combinational logic
     - 12.413
     - 11.4%
   * - repair buffers
     - 2.232
     - 2.1%
   * - hold buffers
     - 0.519
     - 0.48%
   * - I/O buffers
     - 0.017
     - 0.02%

What it shows
-------------

Registers are the largest share at both levels, and nearly all of it is
internal power. The tile shows where it comes from. Its 350 flops behind the
three clock gates draw a median of 0.058 uW of internal power each, while no
flop on the free-running clock draws less than 3.18 uW (median 5.09 uW). That
floor is the clock pin's part, and it is what a clock gate saves on an idle
flop. The power table does not split a flop's internal power by pin, so this
share is inferred from the two groups rather than measured.

At the top the registers switch their outputs for only 0.073 mW of their
11.46 mW, so their data hardly changes while the clock runs every cycle. The
loop engine alone holds 1,678 flops and 7.98 mW, and its logic draws only
0.012 mW, so it is idle most of the time. Clock gating of the loop engine's
registers is therefore the main lever on the top's own 15.65 mW. The 422 top
flops behind the clock divider's gate run at half rate and draw a median of
2.53 uW against 4.95 uW for the 2,270 others.

The sample buffer's two SRAMs take 3.57 mW of the tile's 4.02 mW of macro
power, and the tile's clock network 2.86 mW, mostly the switching of its
nets. Hold buffers are small (0.126 mW per tile, 0.52 mW over the chip). Of
the tile's hold buffers, 90 cells (0.010 mW) reach registers only at their
scan data input. Ties, antenna diodes and fill cells carry leakage alone, well
under 0.001 mW at each level.

What the attribution rests on
-----------------------------

The clock network is traced from every clock pin (the libraries' ``clock``
attribute) back through buffers, inverters and clock gates, and then forward
from those nets into any branch that leaves through a port (the divided clock
at the top). Registers are the cells with a flip-flop or latch in their
library, macros those with a memory or a macro view. The flow-added cells are
told apart by their name (``hold``, ``rebuffer``, ``fanout``, ``load_slew``,
``max_cap``, ``input``, ``output``, ``port_buffer_``, ``scan_in_`` and
``scan_out_``), and the rest of the gates are combinational logic. These
kinds reproduce the sign-off's own clock, sequential, macro and combinational
figures to within 1e-6 mW at both levels, and the script fails if they do
not. Every breakdown also adds up to ``power_mw`` within 1e-6 mW.

Registers, SRAMs, clock gates and tie cells keep their RTL hierarchy in their
names, so they go to the first level of it (two for the lanes). Unnamed gates
and the flow's buffers are followed from their output, net by net, to the
first depth at which registers, macros or clock gate enables are reached, and
their power goes to those units in proportion to the pins reached. A gate
whose output reaches no unit (an output buffer) goes by its input side
instead. At the top, tile pins count as ports, so a buffer that feeds a tile
belongs to the unit that drives it. In the tile, 19,049 cells and 3.73 mW are
placed this way, of which 0.038 mW is split between units.

The unit split of the logic depends on that rule. Logic that sits in one unit
and feeds another unit's registers counts with the receiving unit, so the
lane products, which end in the accumulator bank's sums, count with the
accumulator bank. Run input side first (``--input-first``, on the same
inputs), 1.28 mW of the tile moves between units, 1.24 mW of it out of the
accumulator bank:

.. code-block:: sh

   python3 scripts/power_breakdown.py --report build/signoff/correlator_tile/report.json \
       --power build/signoff/correlator_tile/power --netlist build/correlator_tile/final.v \
       --def build/correlator_tile/final.def --input-first

.. list-table::
   :header-rows: 1

   * - unit
     - output first (mW)
     - input first (mW)
   * - ``u_accumulator_bank``
     - 5.860
     - 4.617
   * - ``u_sample_buffer``
     - 5.031
     - 5.235
   * - ``u_carrier_nco``
     - 2.168
     - 2.705
   * - lanes (three)
     - 2.366
     - 2.792
   * - ``u_pass_scheduler``
     - 0.557
     - 0.644
   * - ``u_dump_port``
     - 0.055
     - 0.019

The code generator and the context store move by less than 0.04 mW. The
registers, SRAMs and the clock network do not move, so the split of the logic
between the accumulator bank and the lanes should be read as a range.

Checks of the script
--------------------

The script was run on three bad copies of the tile's power folder, and each
run stopped with exit status 1:

.. code-block:: text

   power breakdown: FAIL: .../bad_line/instances.tsv:1000: unparsed line: FILLER_103_2504	sg13g2_fill_4	0.0	0.0	0.
   power breakdown: FAIL: the kinds of cell add up to 24.281922 mW, and the sign-off gives 23.281923 mW
   power breakdown: FAIL: .../bad_missing/instances.tsv: missing

The first copy had line 1,000 cut short, the second 1 mW added to one SRAM's
internal and total power, and the third no power table at all.

Not examined
------------

* Glitch power. The activity comes from a simulation without cell delays,
  as the sign-off notes.
* Other corners and other workloads. Only the typical corner and the
  ``workload`` test were read.
* Dynamic IR drop, and the IR drop of the sign-off in general.
* The split of a flop's or an SRAM's internal power between its pins.
* How the four tiles differ in the top's workload. Each tile counts at the
  tile's own sign-off figure, so the tile rows are four equal copies.
* Whether clock gating of the loop engine would meet timing and the
  integration notes. That is left to the change that takes it up.

Release 1.2 against release 1.1.1
---------------------------------

``make power-breakdown`` was run again on the sign-off runs with ``--record``
of release 1.2 (tile-22 and top-33, commit ``3f5665a``), with the same script
and rules. The tile draws 21.160 mW (23.282 mW in release 1.1.1) and the top
93.570 mW (108.781 mW), of which the top's own cells take 8.932 mW (15.653 mW).

.. list-table:: Tile by kind of cell (mW)
   :header-rows: 1

   * - kind
     - release 1.1.1
     - release 1.2
   * - registers
     - 12.673
     - 10.707
   * - SRAM macros
     - 4.021
     - 4.021
   * - combinational logic
     - 3.091
     - 3.003
   * - clock network
     - 2.855
     - 2.757
   * - repair buffers
     - 0.512
     - 0.662
   * - hold buffers
     - 0.126
     - 0.005
   * - I/O buffers and the rest
     - 0.004
     - 0.005
   * - total
     - 23.282
     - 21.160

.. list-table:: Tile by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.1.1
     - release 1.2
   * - ``u_accumulator_bank``
     - 5.860
     - 4.630
   * - ``u_sample_buffer``
     - 5.031
     - 4.843
   * - ``u_code_generator``
     - 2.303
     - 1.843
   * - ``u_carrier_nco``
     - 2.168
     - 2.128
   * - ``u_context_store``
     - 2.087
     - 2.047
   * - lanes (three)
     - 2.366
     - 2.356
   * - ``u_pass_scheduler``
     - 0.557
     - 0.469
   * - ``u_dump_port``
     - 0.055
     - 0.087
   * - clock network
     - 2.855
     - 2.757

The 1,065 flops behind gates draw 1.516 mW in all (median 0.128 uW) and the
1,229 on the free clock 8.000 mW (median 5.343 uW). The accumulator bank
gained most, 1.23 mW from its sums' high parts. The carrier NCO gained only
0.04 mW, because its phases load in 64 to 71% of cycles and its pipeline in
every cycle. The clock network fell by 0.10 mW although the lead adds three
delay stages ahead of every register, because the gated branches below the
gates toggle rarely. Repair buffers rose by 0.15 mW with the smaller outline.

.. list-table:: The top's own cells (mW)
   :header-rows: 1

   * - kind or unit
     - release 1.1.1
     - release 1.2
   * - registers
     - 11.463
     - 5.673
   * - clock network
     - 3.793
     - 2.893
   * - repair, hold and I/O buffers, logic and SRAMs
     - 0.397
     - 0.365
   * - ``u_loop_engine``
     - 8.044
     - 2.528
   * - ``u_axi_slave``
     - 1.073
     - 1.081
   * - ``u_result_store``
     - 1.098
     - 0.871
   * - ``u_sample_broadcast``
     - 0.784
     - 0.786
   * - ``u_sample_crossing``
     - 0.789
     - 0.699

At the top the loop engine fell from 8.04 to 2.53 mW. The AXI slave and the
sample broadcast, which stay on their free clocks (plan, Clock gates), did not
change. The four tiles take 84.64 mW, so the top's target of 92.0 mW is
missed through the tiles' power, as the tile's target of 20.5 mW is.
