Integration notes
=================

The tracker is delivered as one hard macro, ``tracker``, with the four
correlator tiles and all 15 SRAMs inside it. These notes are for the team that
places it on a die. The ports and registers are described in the Tracker
interface specification, and the floorplan and clocking in the Marowijne-TRK
design plan.

Release 1.3.1 lays out both levels again, with the RTL mended at the ports.
What changed is in the section Release 1.3.1 below. Release 1.3's figures are
in the section Release 1.3 and in Test, and come from the runs named there. The other
sections still give release 1.2.1's figures, from the tile of release 1.2
(tile-22 in the run table of Runs) and the top top-43, with their whole
sign-off runs with ``--record``. Figures of the top that were not measured
again are marked as top-33's (release 1.2), and the figures that only the
hand-off views give are release 1.1's and are marked so. Every figure of those
sections must be measured again on release 1.3's layouts before it is used.

Release 1.3.1
-------------

Release 1.3.1 mends four defects of release 1.3 that were found at the ports
(run record "Release 1.3.1: defects at the ports").

What software sees differently:

- An epoch whose code wrap falls on the addition after the last sample of a
  buffer is dumped in that buffer's pass. Its record comes a buffer earlier
  than in release 1.3, its rates act from the channel's next pass, and a
  disable in the next buffer no longer loses it. At three lanes the first
  four samples of the next integration are now those of the next buffer.
- ``axi_awready`` and ``axi_arready`` fall at the assertion of ``rst_n``, so
  no request is taken while the core is in reset. After a release of
  ``rst_n`` or ``axi_aresetn`` they rise at the third ``axi_aclk`` edge after
  the later synchronizer has released, two edges later than in release 1.3.
  After both pins were asserted at the same time, neither synchronizer
  releases before the fourth ``clk`` edge after the earlier pin's release.
  After an ``rst_n`` pulse shorter than two ``clk`` cycles the readies can
  be high for one ``axi_aclk`` cycle from the first ``axi_aclk`` edge after
  its synchronizer has released (see the interface specification, Clocks
  and resets).
- A loop state write never waits for a share. In release 1.3 one written
  after a start sequence into an idle tile waited for the next buffer start.

What the parent sees differently:

- The test-mode reset bypasses are five kit multiplexer cells
  (``sg13g2_mux2_1``), one for each synchronized reset, kept as written.
- The AXI slave has three flops more (a two-stage synchronizer of the core's
  reset state on ``axi_clk`` and the held setup request), so scan chain 6
  holds 425 flops instead of 422 (see Test).
- The top has 18 hold buffers (77 in release 1.3) and each tile 319
  (224). The latest tile register sees the clock 2.684 ns after ``clk``,
  flat, at the slow corner (2.666 ns). Workload power at the typical corner
  is 93.973 mW for the macro (95.107 mW), with each tile at 21.291 mW
  (21.614 mW), from the sign-off runs with ``--record`` (top-61 and tile-34).
  Setup slack is +0.780 ns at the top and +0.689 ns in the tile, hold slack
  +0.073 and +0.075 ns.
- The outline, the pins and their positions are those of release 1.3.

Release 1.3
-----------

Release 1.3 changes the function at both levels. The tile's swap engine has
its context port whenever it asks, and update and setup beats that meet a
swap wait in the tile, so the worst schedule is 3,986 cycles, 17 inside the
shortest buffer period, whatever the register accesses do (Schedule bound in
the Tracker interface specification). Every clock gate opens on ``scan_en``
instead of ``test_mode``, so scan capture observes the gates' enables.

What software sees differently:

- The register map, the reset values and the result records are those of
  release 1.2.1, and the workload run gives the same records in the same
  epochs.
- A setup command into a tile waits while that tile's setup hold is full,
  which lasts at most one context swap (about 37 cycles) after the previous
  command's beats. This is the only change in command timing, and the
  200-cycle completion bound still holds.
- No sequence of register accesses can make a schedule overrun while the
  sample clock is within 225 ppm.

What the parent sees differently:

- The outline is 3,076 x 2,054.62 um instead of 3,076 x 2,001.7 um, because
  the tile grew to 1,248 x 967.56 um. Pins keep their edges and order, and
  their positions follow from the new outline (Pin table).
- ``scan_en`` opens every clock gate and ``test_mode`` only takes the resets
  past their synchronizers. In capture the gates run on their enables, and
  ``axi_aclk`` pulses only when the divider's flop enables it (see Test).
- ``scan_en`` is a constant 0 in the ``func`` mode of the constraints, and in
  ``shift`` it is timed as a port of ``clk`` with the shift budget of 16 ns
  to every gate's test enable. The scan flops' own enables are held at 1 by
  case analysis in that mode.
- The equivalence to release 1.1.1 at the ports (``make
  release-equivalence``) is retired, because the function changed at both
  levels' ports.
- The top has 77 hold buffers (51 in release 1.2.1) and each tile 224
  (382). The latest tile register sees the clock 2.666 ns after ``clk``,
  flat, at the slow corner (2.738 ns). Workload power at the typical corner
  is 95.107 mW for the macro (93.48 mW), with each tile at 21.614 mW
  (21.16 mW), from the sign-off runs with ``--record`` (top-51 and tile-29).

Release 1.2.1
-------------

Release 1.2.1 lays out the top again on release 1.2's tile. The RTL, the
register map and the tile are those of release 1.2, so software sees nothing
new, and ``make release-equivalence`` still proves both levels' synthesized
netlists equal at their ports to release 1.1.1's RTL.

What the parent sees differently:

- The outline, the pins and the supply straps are those of release 1.2.
- Each of the 128 signal ports on the east and west edges now has a buffer
  beside its pin, ``sg13g2_buf_2`` at the pin and ``sg13g2_buf_8`` at the
  channel's mouth. An input pin drives the pin buffer alone, and an output pin
  is driven by it. The router's antenna repair added no diode at the macro's
  pins (two in release 1.2).
- The tiles' clock buffers hang one stage higher on the trunk, so the tiles'
  ``clk`` pins see the clock 1.052 to 1.104 ns after ``clk`` at the slow corner
  instead of 1.486 ns, and the latest tile register 2.738 ns after it, flat,
  instead of 3.121 ns.
- The top has 51 hold buffers instead of 847.
- Scan chains 4 and 5 keep their lengths, but their flops are ordered by clock
  branch (see Test), so the bit order of both chains changes.
- Workload power at the typical corner is 93.48 mW for the macro (top-43),
  against 93.57 mW in release 1.2, with each tile at 21.16 mW.

Release 1.2
-----------

Release 1.2 lays out both levels again from the RTL, with the clock gates and
the SRAM clock lead of the Marowijne-TRK design plan (sections Clock gates and
SRAM clock lead). The tile's outline is 1,248 x 941.1 um instead of
1,248 x 960 um, and the top is a full flow run rather than a functional ECO of
release 1.0's routed top. The runs that decided these changes are in the
record Layouts of release 1.2 in Runs.

What software sees differently: nothing. The register map, reset values and
behaviour are those of release 1.1.1. ``make release-equivalence`` proved every
register of both levels to give release 1.1.1's results at the ports. It
compares each level's synthesized netlist with that release's RTL from a
reset, with ``test_mode`` and ``scan_en`` low and each clock gate read as the
enable of its flops.

What the parent sees differently:

- The outline is 3,076 x 2,001.7 um, 37.8 um lower than release 1.1's
  3,076 x 2,039.5 um, because each tile is 18.9 um lower.
- Every pin stays on its edge, on its layer and in its order, but the pins
  move with the outline. The west pins and the east group at the middle
  channel are 18.9 um lower, and the east group at the north channel is
  37.8 um lower. The south pins and the east group at the south channel keep
  their places. The pin table at the end gives the new positions.
- The supply straps follow the outline, with 29 VDD and 27 VSS straps instead
  of 28 and 29, and the three straps that are open over the centre column are
  now all VDD (see Power).
- Every hand-off view changes, and release 1.1's views must not be used with
  release 1.2's layout. The clock insertion delays change (see Clocks and
  resets). In the tile, the SRAM clock lead's three delay stages stand ahead of
  every register, so a tile's registers see the clock 1.479 to 1.743 ns after
  its ``clk`` pin at the slow corner instead of 0.984 to 1.273 ns. The top's
  tree hangs the tiles' clock buffers on the trunk's split, two stages above
  the clusters, to make up for those stages. Flat, the latest tile register
  now sees the clock 3.121 ns after ``clk`` at the slow corner, against
  2.555 ns in release 1.1.
- Clock gates now clock 1,065 of the 2,294 flops in each tile (35 gates) and
  1,276 of the top's 2,692 (30 gates), beside the AXI clock divider's gate.
  In this release ``test_mode`` opened all of them. Since release 1.3
  ``scan_en`` does.
- Workload power at the typical corner is 21.16 mW a tile and 93.57 mW for the
  macro, against 23.28 and 108.78 mW in the sign-off of release 1.1.1.
- Each tile has 382 hold buffers instead of 1,743, and the top 847 instead of
  615.
- Scan chains 4 and 5 hold 1,047 and 1,046 flops instead of 1,030 and 1,063.
  The other chains keep their lengths.
- The router's antenna diodes at the macro's pins sit on ``axi_araddr[3]`` and
  ``axi_araddr[4]`` instead of ``axi_wdata[9]``.
- The sign-off's ``[frozen]`` check no longer applies, because nothing is kept
  from release 1.0's top.

Outline and pins
----------------

The macro is 3,076 x 2,001.7 um (top-33). The height falls 0.5 um short of the
2,002.2 um that the floorplan of the Marowijne-TRK design plan (section
Partitions and floorplan) gives with tiles 941.1 um high, because the tile rows
sit on the Metal3 track grid. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 14 32 46

   * - edge
     - layer
     - pins
     - place
   * - west
     - Metal3
     - 11: ``sample_clk``, ``sample_rst_n``, ``sample_valid``,
       ``sample_i``, ``sample_q``
     - y = 996.66 to 1,005.06 um, at the mouth of the middle channel
   * - east
     - Metal3 and Metal5 in turn
     - 118: the AXI4-Lite ports, ``axi_aclk``, ``axi_aresetn``,
       ``epoch_strobe``, ``irq``
     - three groups of about 40, one at each channel mouth: write data at
       y = 12.18 to 27.72 um, the read channel with ``axi_aclk``,
       ``axi_aresetn``, ``epoch_strobe`` and ``irq`` at 992.46 to
       1,008.84 um, write address, write response and read address at
       1,973.58 to 1,989.96 um
   * - south
     - Metal4
     - 20: ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - x = 1,492.32 to 1,583.52 um, under the centre column, with ``clk`` at
       1,535.52 um

Every signal pin is a shape 0.2 um wide that reaches 1 um into the outline.
The pin table at the end gives each pin's position.

Inside the macro, signals use Metal2 to TopMetal1 and TopMetal2 carries only
the supply straps. The LEF blocks Metal1 to TopMetal2 over the whole outline,
so the parent routes no signal over the macro. The blockage also covers a strip
0.63 um deep below the south edge, where the top's VSS straps on TopMetal1
end. The layout of top-33 reaches past the outline by up to 0.63 um at the
south edge, 0.24 um at the west edge and 0.08 um at the east edge, which the
parent must allow for in anything that it places against the macro.

Power
-----

The supply pins are the top grid's TopMetal2 straps. They run east-west,
5 um wide, with VSS at y = 13.6 um plus multiples of 75.6 um and VDD 37.8 um
above each VSS strap but the last. These run from the west edge to
x = 3,075.84 um, which is 0.16 um inside the east edge. Three more VDD straps,
at y = 26.0, 1,010.0 and 1,970.0 um, also start at the west edge but are open
over the centre column, from x = 1,337.7 to 1,713.5 um. The pins also list the
0.16 um ends of the Metal1 rails on the west edge. The straps are those of
top-33.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
   * - VDD
     - TopMetal2
     - 29, from y = 26.0 to 1,970.0 um
     - 5 um
     - 75.6 um
   * - VSS
     - TopMetal2
     - 27, from y = 13.6 to 1,979.2 um
     - 5 um
     - 75.6 um

Below the pins, the top's TopMetal1 straps, 2.2 um wide at the same pitch,
run north-south down to the Metal1 rails, and each tile has its own grid on
Metal1, Metal5 and TopMetal1 (see the Marowijne-TRK design plan, section Power
grid). Blockages on Metal4 and Via4 beside the grid keep the macro's own vias
away from it. They lie inside the outline and ask nothing of the parent.

TopMetal2 is the kit's top metal, so nothing can reach the straps from above.
The parent feeds them at their ends, for example from a ring round the macro,
and should join every strap. The static IR-drop limit of 3% per rail is split
as 1.5% inside the tiles and 1.5% at the top. Sign-off measures a tile's drop
from its own TopMetal1 straps and the top's from the TopMetal2 straps, with
every pin shape an ideal source, so the parent's drop adds to the figures
below. Power is that of the testbench's workload run at the typical corner,
with each tile counted at the power of its own run. Glitch power is left out,
because the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (tile-22)
     - top (top-33)
   * - static IR drop, VDD
     - 0.072% (0.863 mV)
     - 0.078% (0.940 mV)
   * - static IR drop, VSS
     - 0.075% (0.900 mV)
     - 0.070% (0.835 mV)
   * - power, typical corner
     - 21.16 mW
     - 93.57 mW, tiles included

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, ``func``
     - period, ``shift``
     - notes
   * - ``clk``
     - in, south, Metal4
     - 8.333 ns
     - 40 ns
     - core clock
   * - ``sample_clk``
     - in, west, Metal3
     - 16.292 ns
     - 40 ns
     - asynchronous to ``clk``
   * - ``axi_aclk``
     - out, east, Metal3
     - 16.666 ns
     - 40 ns
     - ``clk`` through a clock gate enabled every other cycle, or at every
       cycle in shift

``clk`` must arrive as a clean 120 MHz clock. The constraints assume that an
``sg13g2_buf_4`` drives every input, ``clk`` included, and that every output
drives 20 fF. Read with release 1.1's hand-off constraints, that gave an edge
of 41 ps at ``clk`` and 43 ps at ``sample_clk`` at the slow corner (18 ps at
fast) and at most 0.34 ns at a data input (0.11 ns at fast). These have not
been measured on release 1.2's views. Transitions are limited to 1.0 ns on
data and 0.4 ns on clock paths.

The table gives the macro's clock insertion delays as the late arrival of the
rising edge with the grade's derates, from the earliest register to the
latest. The clock skew report (``clock_skew_report.tcl``) reads the flow's
parasitics, at the top and in a tile timed alone. The flat row times the routed
netlists of both levels together with the flow's parasitics and the project's
constraints (``flat_timing.tcl``), which reports only the latest tile register
and only at the slow corner, against the plan's target of at most 5.1 ns. The
last row reads the sign-off's timing of the top, the early arrival from its
setup checks and the late one from its hold checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - slow corner
     - fast corner
     - source
   * - ``clk`` to the top's registers, main tree
     - 1.927 to 1.993 ns, mean 1.963 ns
     - 0.784 to 0.811 ns, mean 0.800 ns
     - clock skew report of top-43
   * - ``clk`` to the registers behind the top's 30 clock gates
     - gate means 1.843 to 2.239 ns
     - gate means 0.750 to 0.901 ns
     - clock skew report of top-43
   * - ``clk`` to the ``axi_clk`` registers, behind the divider's gate
     - mean 2.153 ns
     - mean 0.879 ns
     - clock skew report of top-43
   * - ``clk`` to the tiles' ``clk`` pins
     - 1.052 to 1.104 ns
     - 0.410 to 0.462 ns
     - clock skew report of top-43
   * - a tile's ``clk`` pin to its registers, tile alone
     - 1.479 to 1.743 ns
     - 0.602 to 0.705 ns
     - clock skew report of tile-22
   * - ``clk`` to the tile registers, flat
     - at most 2.738 ns
     - not measured
     - flat timing of top-43 with tile-22
   * - ``axi_aclk`` at its pin, early and late arrival
     - 2.46 and 2.83 ns
     - 1.06 and 1.18 ns
     - sign-off of top-33

Inside a tile, the SRAM clock pins see the clock 0.559 to 0.563 ns after the
tile's ``clk`` pin at the slow corner and 0.225 to 0.229 ns after it at fast
(tile-22), ahead of every register of the tile.

The Liberty views carry the clock tree delays, without derates, as the
parent's tools see them, and the parent's tree builder can balance its
registers against them. In release 1.1's views they were 1.42 to 2.30 ns at
slow and 0.61 to 0.98 ns at fast for ``clk``, and 0.64 to 0.68 ns and 0.29 to
0.31 ns for ``sample_clk``, with a sharp edge at the pin. They have not been
measured in release 1.2's views.

``axi_aclk`` is an output, and the AXI master must be clocked from it, because
the AXI ports are timed against that forwarded clock. Each reset is asserted
asynchronously and released inside the macro through a synchronizer, so the
parent needs no reset synchronizers. Both ``rst_n`` and ``axi_aresetn`` must
be asserted at power-up, since the AXI clock divider is reset only when both
are.

Port budgets
------------

A budget is the share of the period that the parent may use outside the macro:
its input delay for an input, its output delay for an output. Budgets on
``clk`` and ``sample_clk`` count from the mean clock arrival at the macro's
registers, for which the constraints name a register near the mean as the
reference pin. The AXI budgets count from ``axi_aclk`` at its pin. Every
minimum delay is 0, so an input may change right at the clock edge and an
output may change from the edge on.

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 14

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - ``sample_clk``, mean arrival
     - 7.3 ns
     - 16 ns
   * - AXI4-Lite inputs and outputs
     - ``axi_aclk`` at its pin
     - 8.3 ns
     - 16 ns
   * - ``epoch_strobe``, ``irq``
     - ``clk``, mean arrival
     - 3.3 ns
     - 16 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - the chain's clock, mean arrival
     - 3.3 ns
     - 16 ns
   * - ``rst_n``, ``axi_aresetn``, ``sample_rst_n``
     - none
     - 8.0 ns
     - 8.0 ns

The budgets are 45% of the sample clock, 50% of the AXI clock and 40% of the
core clock, and 16 ns of the 40 ns in shift. ``axi_aclk`` and ``test_mode``
have no budget, because the first is a clock and the second is static.
``scan_en`` is a constant 0 in ``func``. In ``shift`` it has the 16 ns budget
of a ``clk`` input, to every clock gate's test enable, because it falls
before each capture pulse.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - exception
     - where
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - ``test_mode`` 0 in ``func`` and 1 in ``shift``, ``scan_en`` 0 in
       ``func`` and timed as an input in ``shift``
     - ``test_mode`` only takes the resets past their synchronizers, and is
       low in functional use and high in test. ``scan_en`` opens every clock
       gate and selects the scan inputs. It is low in functional use, and in
       shift it falls before each capture pulse, so it is timed there, and
       only the scan flops' own enables are held at 1.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - from ``rst_n``, ``axi_aresetn`` and ``sample_rst_n``
     - Each reset is asserted at once and released through a reset
       synchronizer, those of ``rst_n`` and ``axi_aresetn`` on ``clk`` and
       those of ``sample_rst_n`` on ``sample_clk`` and ``clk``, so the raw
       ports have no clock and get a bound instead.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - between ``sample_clk`` and ``clk`` or ``axi_clk``, both ways
     - ``sample_clk`` is asynchronous. The FIFO pointers and the overflow
       toggle go through synchronizers, and a FIFO word is read only after
       its pointer has crossed.
   * - generated clocks
     - ``axi_clk`` on the divider's clock gate, ``axi_aclk`` on its pin
     - The gate passes every other pulse of ``clk`` (edges 1, 2 and 5). In
       shift ``scan_en`` holds it open, so ``axi_clk`` follows ``clk``.

What the layout leaves out
--------------------------

No metal fill is drawn in either level. Fill in a tile would put TopMetal2
shapes where the top's straps cross it, so fill is left to the die once every
level is drawn. The die's fill has to cover the macro's area too, and neither
level has been checked for density.

The rows hold fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) and no decap
cells, because the kit's decap cells break rule M1.b.

At the top, an antenna diode (``sg13g2_antennanp``) is placed beside each
tile input and beside each gate that a tile output drives, before global
routing, 961 in all. In top-43 the router's antenna repair then added nine
more. They sit on the nets from the port buffers of ``scan_in[0]`` to
``scan_in[3]`` to their input buffers, on the nets from ``dump_data[54]`` and
``dump_data[80]`` of ``u_tile3`` and on three nets from the loop state SRAM's
read data inside the loop engine. In each
tile (tile-22) the repair added eight diodes, all in detailed routing, on the
nets from the inputs ``buffer_start``, ``sample_word[1:0]``, ``sample_write``
and ``update_mask[3:0]`` to their buffers. The router's last check found no
violation at either level, and sign-off's antenna check found no net over the
rule at either level.

Nothing more is added at the macro's pins. Every input pin drives a single buffer or
inverter (``axi_wstrb`` drives nothing). The LEF gives each pin's gate area,
its diffusion area where a diode sits on the pin, and for most pins the metal
inside the macro, so the parent's antenna check has to count the wire that the
parent adds to each pin.

Test
----

Every flop is a scan flop, in eight chains. Chains 0 to 3 run from
``scan_in[3:0]`` through ``u_tile0``, ``u_tile1``, ``u_tile2`` and ``u_tile3``
in that order to ``scan_out[3:0]``, and chains 4 to 7 hold the top's flops.
The lengths are those of release 1.3.1's layouts (top-61 and tile-34), in
which chain 6 gained the AXI slave's three new flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 2
     - ``clk``
     - 2,528 each (632 in each tile)
   * - 3
     - ``clk``
     - 2,516 (629 in each tile)
   * - 4
     - ``clk``
     - 1,047
   * - 5
     - ``clk``
     - 1,047
   * - 6
     - ``axi_clk``
     - 425
   * - 7
     - ``sample_clk``
     - 177

Within a level, the flops of a clock are first ordered along horizontal strips
20 um high, left to right and back, and cut into chains of equal length. At
the top, once the clock tree is built, the flops of each chain clock are
ordered again by clock branch, the branch whose registers arrive latest at the
fast corner first and the main tree among them by its mean arrival, and by
the strips within a branch, and cut again at the same lengths. The stitch
report of the layout (``scan_chains.txt`` among the flow's reports) lists
every chain in order. Each chain ends on a flop with a reset and not on the
first stage of a synchronizer.

To shift, ``test_mode`` and ``scan_en`` are held high, every clock runs at
25 MHz and the resets are held released. ``scan_en`` opens every clock gate,
so ``axi_clk`` follows ``clk``, and ``test_mode`` routes the raw resets past
their synchronizers. A bit is applied and compared at the falling edge and
moves one flop at each rising edge. The ``shift`` mode of the constraints
times this with the same SDC, and the project's scan shift simulation passes
64 bits through each chain of the routed netlists. The SRAMs' BIST ports are
tied off inside the macro.

To capture, the tester lowers ``scan_en`` and gives ``clk`` one rising edge,
with ``test_mode`` high, the resets released, ``sample_clk`` low and every
other input low. Each clock gate then runs on its functional enable, so a
gated flop loads only when the loaded state sets its enable, and the divider's
gate passes the edge to ``axi_clk`` only when the divider's flop is set. The
project's scan capture run (``make scan-capture``, and in the project checks)
loads the chains, captures once with a chosen gate's enable low and once with
it high, unloads and checks that the gated flops held and then loaded, for a
gate of each kind at each level, the dump capture gate among them. It fails on
release 1.2.1's netlists, whose gates stayed open in capture. The tile's
chain lengths and its ports changed in release 1.3 (``test_mode`` is gone,
``update_setup`` and ``setup_ready`` are new), so test patterns of release
1.2.1 do not apply.

What was not analysed
---------------------

Only static IR drop was analysed, and dynamic drop was not. Electromigration
was not checked, and no current density was compared with the kit's limits.
Crosstalk was not analysed either. No noise or delta-delay analysis was run,
and the timing here counts coupling capacitance as grounded. The kit's extra
DRC rules were not run on either level. Scan was checked by a shift through
every chain and by the scan capture run's captures through eight gates, with
random loads and no timing, so no test patterns and no fault simulation
exist.

Hand-off views
--------------

``make handoff`` builds the tile and then the top, and writes their views to
``build/handoff/``. ``make handoff-views`` writes the same views from the
layouts as they stand, without a new layout.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``tracker.gds``, ``correlator_tile.gds``
     - layout of each level. The tracker's holds the tiles and SRAMs.
   * - ``tracker.lef``, ``correlator_tile.lef``
     - abstract, with pins, antenna figures and every layer that the level
       uses blocked over the outline
   * - ``tracker_slow.lib``, ``_typ.lib``, ``_fast.lib``, and the tile's
     - timing view at one corner, each written in a separate session from
       the ``func`` constraints without port drivers or derates, on the
       flow's extraction
   * - ``tracker.v``, ``correlator_tile.v``
     - routed netlist, without fill cells and diodes
   * - ``tracker_slow.spef``, ``_typ.spef``, ``_fast.spef``, and the tile's
     - parasitics extracted at each corner. Typical uses the flow's rules,
       and slow and fast use them scaled entry by entry by the kit's max and
       min rules against its nominal ones.
   * - ``tracker_func.sdc``, ``tracker_shift.sdc``, and the tile's
     - constraints of each mode as the timer resolves them on the layout,
       sourcing nothing, with no derates
   * - ``grade.tcl``
     - derates and limits, sourced after the SDC with ``SIGNOFF_ROLE`` set to
       ``slow``, ``typ`` or ``fast``

The constraints in ``constraints/`` remain the source. To time the tracker at
one corner, with the tiles as Liberty views:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty correlator_tile_slow.lib
   read_verilog tracker.v
   link_design tracker
   read_spef tracker_slow.spef
   read_sdc tracker_func.sdc
   set ::env(SIGNOFF_ROLE) slow
   source grade.tcl

Read this way, release 1.1's views gave a worst setup slack of +0.731 ns at
slow and a worst hold slack of +0.007 ns at fast. Its sign-off reported +0.753
and +0.040 ns on the same layout, with slow and fast parasitics that scale the
nominal capacitance alone and a reference register chosen at each corner.
Release 1.2's views have not been read back this way. The sign-off of top-33,
with the tiles as tile-22's Liberty views, reported +0.688 ns and +0.054 ns.

Pin table
---------

.. include:: tracker_pins.rst
