Integration notes
=================

The tracker is delivered as one hard macro, ``tracker``, with the four
correlator tiles and all 15 SRAMs inside it. These notes are for the team that
places it on a die. The ports and registers are described in the Tracker
interface specification, and the floorplan and clocking in the Marowijne-TRK
design plan.

Figures here come from the layouts of release 1.0 (tile-12 and top-15),
built at commit ``0e0ba65``, whose whole sign-off runs passed at both levels
(see the record Release sign-off in Runs), and from the hand-off views written
from those layouts. Release 1.1 keeps the tile and carries a change of the
top's loop engine into the routed top by a functional ECO, so its pins,
outline and views are those of release 1.0. The figures that the ECO moved
(the top's clock insertion and skew and a scan chain's length) are given
from the release 1.1 layout and marked so. They must be measured again for
any new layout.

Release 1.1
-----------

What software sees differently:

- Setup commands are paced in hardware (Setup pacing in the Tracker interface
  specification). A running tile takes at most 6 setup beats per buffer, and
  a command beyond that share waits for the next buffer start with
  ``STATUS`` bit 5 high. A command completes within 4,300 cycles of ``clk``
  (35.8 us) of its write response, where release 1.0 gave 200. A driver that
  polls bit 5 needs no rule of its own, but its wait for bit 5 to fall must
  allow the longer bound.
- A channel's start sequence (8 context words and an ``ENABLE``) is more than
  one share, so in a running tile its ``ENABLE`` usually starts the channel
  a buffer later than the first command, and software that re-tasks a channel
  counts the two buffers of its wait from the completion of the disable.
- Register map, reset values and every other behaviour are unchanged.

What the parent sees differently: nothing at the pins. The outline, pins, pin
order, supply straps, clock entry and hand-off views are those of release
1.0, and the ``[frozen]`` check of the sign-off confirms ports, pins, pin
order, outline, clock tree and placement against release 1.0's routed top,
apart from the ECO's listed cells. The top's clock insertion moved by at
most 35 ps (table below), scan chain 5 is 33 flops longer, and the Liberty
and SPEF views are written again from the ECO layout.

Outline and pins
----------------

The macro is 3,076 x 2,039.5 um. The height falls 0.5 um short of the 2,040 um
derived in the plan, because the tile rows sit on the Metal3 track grid. The
north edge has no pins.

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
     - y = 1,015.56 to 1,023.96 um, at the mouth of the middle channel
   * - east
     - Metal3 and Metal5 in turn
     - 118: the AXI4-Lite ports, ``axi_aclk``, ``axi_aresetn``,
       ``epoch_strobe``, ``irq``
     - three groups of about 40, one at each channel mouth: write data at
       y = 12.18 to 27.72 um, the read channel with ``axi_aclk``,
       ``axi_aresetn``, ``epoch_strobe`` and ``irq`` at 1,011.36 to
       1,027.74 um, write address, write response and read address at
       2,011.38 to 2,027.76 um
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
end. The layout reaches past the outline by up to 0.63 um at the south edge,
0.24 um at the west edge and 0.08 um at the east edge, which the parent must
allow for in anything that it places against the macro.

Power
-----

The supply pins are the top grid's TopMetal2 straps. They run east-west,
5 um wide, with VSS at y = 13.6 um plus multiples of 75.6 um and VDD 37.8 um
above each VSS strap. These run from the west edge to x = 3,075.84 um, which is
0.16 um inside the east edge. Three more straps are broken over the centre
column. The VDD strap at y = 26.0 um is open from x = 1,337.7 to 1,713.5 um,
and the VSS straps at 1,018.0 and 2,006.0 um are open from 1,299.9 to
1,751.3 um and start 12.5 um inside the west edge. The pins also list the
0.16 um ends of the Metal1 rails on the west edge.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
   * - VDD
     - TopMetal2
     - 28, from y = 26.0 to 2,017.0 um
     - 5 um
     - 75.6 um
   * - VSS
     - TopMetal2
     - 29, from y = 13.6 to 2,006.0 um
     - 5 um
     - 75.6 um

Below the pins, the top's TopMetal1 straps, 2.2 um wide at the same pitch,
run north-south down to the Metal1 rails, and each tile has its own grid on
Metal1, Metal5 and TopMetal1 (see the Marowijne-TRK design plan, section Power
grid). Blockages on Metal4 and Via4 beside the grid keep the macro's own vias
away from it. They lie inside the outline and ask nothing of the parent.

TopMetal2 is the kit's top metal, so nothing can reach the straps from above.
The parent feeds them at their ends, for example from a ring round the macro,
and should join every strap. The static IR-drop limit of 3% per rail is shared
as 1.5% inside the tiles and 1.5% at the top. Sign-off measures a tile's drop
from its own TopMetal1 straps and the top's from the TopMetal2 straps, with
every pin shape an ideal source, so the parent's drop adds to the figures
below. Power is that of the testbench's workload run at the typical corner,
with each tile counted at the power of its own run. Glitch power is left out,
because the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - static IR drop, VDD
     - 0.064% (0.77 mV)
     - 0.081% (0.97 mV)
   * - static IR drop, VSS
     - 0.067% (0.80 mV)
     - 0.090% (1.08 mV)
   * - power, typical corner
     - 23.5 mW
     - 109.6 mW, tiles included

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
drives 20 fF. Read with the hand-off constraints, that gives an edge of 41 ps
at ``clk`` and 43 ps at ``sample_clk`` at the slow corner (18 ps at fast) and
at most 0.34 ns at a data input (0.11 ns at fast). Transitions are limited to
1.0 ns on data and 0.4 ns on clock paths.

The table gives the macro's clock insertion delays as the late arrival of the
rising edge with the grade's derates, from the earliest register to the
latest. The clock skew report (``clock_skew_report.tcl``) reads the flow's
parasitics, at the top and in a tile timed alone. The row for the tile
registers times the hand-off netlists and parasitics of both levels flat with
the project's constraints, and the last row reads the hand-off views as shown
under Hand-off views. Both use the parasitics and grade of each corner. With
the flow's parasitics, ``flat_timing.tcl`` puts the latest tile register at
2.553 ns at the slow corner, and at 2.555 ns on the release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - slow corner
     - fast corner
     - source
   * - ``clk`` to the top's registers, main tree
     - 1.650 to 1.841 ns, mean 1.759 ns (release 1.1)
     - 0.668 to 0.750 ns, mean 0.714 ns (release 1.1)
     - clock skew report
   * - ``clk`` to the ``axi_clk`` registers, behind the divider's gate
     - 1.745 to 1.871 ns (release 1.1)
     - 0.718 to 0.761 ns (release 1.1)
     - clock skew report
   * - ``clk`` to the tiles' ``clk`` pins
     - 1.384 to 1.386 ns (release 1.1)
     - 0.559 to 0.563 ns (release 1.1)
     - clock skew report
   * - a tile's ``clk`` pin to its registers, tile alone
     - 0.984 to 1.273 ns
     - 0.407 to 0.518 ns
     - clock skew report of the tile
   * - ``clk`` to the tile registers
     - 2.400 to 2.704 ns (release 1.0)
     - 0.863 to 0.975 ns (release 1.0)
     - flat timing of the hand-off views
   * - ``axi_aclk`` at its pin, early and late arrival
     - 2.02 and 2.33 ns (release 1.0)
     - 0.75 and 0.83 ns (release 1.0)
     - hand-off views

The Liberty views carry the clock tree delays, without derates, as the
parent's tools see them. For ``clk`` they are 1.42 to 2.30 ns at slow and 0.61
to 0.98 ns at fast, and for ``sample_clk`` 0.64 to 0.68 ns and 0.29 to
0.31 ns, with a sharp edge at the pin. The parent's tree builder can balance
its registers against them.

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
core clock, and 16 ns of the 40 ns in shift. ``axi_aclk``, ``test_mode`` and
``scan_en`` have no budget, because the first is a clock and the other two are
static.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - exception
     - where
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - 0 in ``func``, 1 in ``shift``
     - ``test_mode`` opens the clock gates and ``scan_en`` selects the scan
       inputs. Both are low in functional use and high while the chains
       shift.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - from ``rst_n``, ``axi_aresetn`` and ``sample_rst_n``
     - Each reset is asserted at once and released through a reset
       synchronizer in its own clock, so the raw ports have no clock and get
       a bound instead.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - between ``sample_clk`` and ``clk`` or ``axi_clk``, both ways
     - ``sample_clk`` is asynchronous. The FIFO pointers and the overflow
       toggle go through synchronizers, and a FIFO word is read only after
       its pointer has crossed.
   * - generated clocks
     - ``axi_clk`` on the divider's clock gate, ``axi_aclk`` on its pin
     - The gate passes every other pulse of ``clk`` (edges 1, 2 and 5). In
       shift ``test_mode`` holds it open, so ``axi_clk`` follows ``clk``.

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
routing, 960 in all. The router's antenna repair then added eight more, four at
global routing and four in detailed routing. They sit on the nets from the port
buffers of ``scan_in[1]``, ``scan_in[2]``, ``scan_in[3]`` and ``scan_in[7]``
to their input buffers, on the net of the ``axi_wdata[9]`` pin, on the nets
from ``dump_data[59]`` and ``dump_data[87]`` of ``u_tile1`` and on one net
inside the loop engine. In each tile the repair added 23 diodes, two at global
routing and 21 in detailed routing, all on the nets from the tile's inputs to
their buffers. The router's last check found no violation at either level, and
sign-off's antenna check found no net over the rule at either level.

Apart from the diode on ``axi_wdata[9]``, nothing more is added at the
macro's pins. Every input pin drives a single buffer or inverter
(``axi_wstrb`` drives nothing). The LEF gives each pin's gate or diffusion
area (both for ``axi_wdata[9]``), and for most pins the metal inside the
macro, so the parent's antenna check has to count the wire that the parent
adds to each pin.

Test
----

Every flop is a scan flop, in eight chains. Chains 0 to 3 run from
``scan_in[3:0]`` through ``u_tile0``, ``u_tile1``, ``u_tile2`` and ``u_tile3``
in that order to ``scan_out[3:0]``, and chains 4 to 7 hold the top's flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 2
     - ``clk``
     - 2,296 each (574 in each tile)
   * - 3
     - ``clk``
     - 2,288 (572 in each tile)
   * - 4
     - ``clk``
     - 1,030
   * - 5
     - ``clk``
     - 1,063 (release 1.1: 1,030 and the ECO's 33 new flops)
   * - 6
     - ``axi_clk``
     - 422
   * - 7
     - ``sample_clk``
     - 177

Within a level, the flops of a clock are ordered along horizontal strips
20 um high, left to right and back, and cut into chains of equal length. Each
chain ends on a flop with a reset and not on the first stage of a
synchronizer.

To shift, ``test_mode`` and ``scan_en`` are held high, every clock runs at
25 MHz and the resets are held released. ``test_mode`` opens every clock gate,
so ``axi_clk`` follows ``clk``, and routes the raw resets past their
synchronizers. A bit is applied and compared at the falling edge and moves one
flop at each rising edge. The ``shift`` mode of the constraints times this with
the same SDC, and the project's scan shift simulation passed 64 bits through
each chain of the routed netlists. The SRAMs' BIST ports are tied off inside
the macro.

What was not analysed
---------------------

Only static IR drop was analysed, and dynamic drop was not. Electromigration
was not checked, and no current density was compared with the kit's limits.
Crosstalk was not analysed either. No noise or delta-delay analysis was run,
and the timing here counts coupling capacitance as grounded. The kit's extra
DRC rules were not run on either level, and scan was checked for shift only,
with no capture or test patterns.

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

Read this way, the views give a worst setup slack of +0.731 ns at slow and a
worst hold slack of +0.007 ns at fast. Sign-off reported +0.753 and +0.040 ns
on the same layout, with slow and fast parasitics that scale the nominal
capacitance alone and a reference register chosen at each corner.

Pin table
---------

.. include:: tracker_pins.rst
