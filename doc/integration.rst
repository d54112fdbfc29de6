Integration notes
=================

The tracker is delivered as one hard macro, ``tracker``, with the four
correlator tiles and all 15 SRAMs inside it. These notes are for the team that
places it on a die. What the ports and registers do is in the interface
specification; the floorplan and clocking are in the plan.

Views
-----

``make handoff`` builds both levels from the repository and gathers their
views in ``build/handoff/``: GDS, routed netlist, SPEF and the flow's final
SDC of each level, the tile's LEF and Liberty views, and the constraints with
the grade script. The views come from these files of the top, in
``build/tracker/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS
     - ``final.gds``
   * - routed netlist
     - ``final.v``
   * - synthesized netlist
     - ``synth.v``
   * - routed database, as DEF
     - ``final.def``
   * - parasitics, one file a corner
     - ``results/ihp-sg13g2/tracker/base/6_final.spef`` and sign-off's
       ``parasitics/CORNER.spef``
   * - constraints
     - ``constraints/tracker.sdc`` with ``constraints/grade.tcl``, mode by
       ``SIGNOFF_MODE`` (``func`` or ``shift``)

The tile's views (``correlator_tile.lef`` and ``correlator_tile_slow.lib``,
``_typ.lib`` and ``_fast.lib``) are written to ``build/correlator_tile/``,
each Liberty file in a session of its own so that the fast view carries fast
clock-to-output times.

Outline and pins
----------------

The macro is 3,076 x 2,040 um. The sample interface enters on the west edge
at mid-height, the AXI4-Lite port, ``epoch_strobe`` and ``irq`` on the east
edge (Metal3 and Metal5, spread over three groups), and ``clk``, ``rst_n`` and
the test ports on the south edge below the centre. Signals inside use Metal1
to TopMetal1, so the parent may route over the macro on TopMetal2 only, away
from the supply straps.

Power
-----

The grid of the top is on TopMetal1 and TopMetal2, and the TopMetal2 straps
are the supply pins (VDD and VSS). The parent grid should join every strap.
The static IR-drop limit of 3% per rail is shared as 1.5% inside the tiles and
1.5% at the top, measured from the TopMetal2 straps, so the parent's own drop
comes on top of that.

Clocks and resets
-----------------

``clk`` must arrive as a clean 120 MHz clock; the macro's own insertion delay
to the tile registers is given in the README's results table. ``axi_aclk`` is
an output: the AXI master must be clocked from it, because the AXI ports are
timed against that forwarded clock (8.3 ns in and out). ``sample_clk`` is
asynchronous and its inputs are budgeted at 7.3 ns of its period. Each reset
is asserted asynchronously and released inside the macro through a
synchronizer, so the parent needs no reset synchronizers. Both ``rst_n`` and
``axi_aresetn`` must be asserted at power-up, since the AXI clock divider is
reset only when both are.

Test
----

Every flop is a scan flop. Chains 0 to 3 run from ``scan_in[3:0]`` through the
four tiles in series to ``scan_out[3:0]``; chains 4 and 5 hold the top's
``clk`` flops, chain 6 its ``axi_clk`` flops and chain 7 its ``sample_clk``
flops. In shift mode ``test_mode`` and ``scan_en`` are held high, every clock
runs at 25 MHz and the resets are held released; ``test_mode`` opens every
clock gate and routes the raw resets past their synchronizers. The SRAMs'
BIST ports are tied off inside the macro.
