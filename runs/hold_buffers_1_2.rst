Hold buffers of release 1.2
===========================

With the SRAM clock lead and the measured hold margins, the tile carries 389
hold buffers (1,743 in release 1.1) and the top 91 (615). The census of
Hold buffers of release 1.1 was run again on the layouts of tile-17 and
top-23, with

.. code-block:: sh

   make hold-census HOLD_CENSUS=build/hold_census

at ``3ebd19c``. Its Makefile lines now read the top's base variant, which is
the layout. The classes, views and bands are those of the earlier record.
Slack is in ns before the stage's repair, and the margins are the flows'
(0.08 ns in the tile, 0.05 ns at the top).

Tile
----

.. list-table::
   :header-rows: 1

   * - class
     - buffers (tree + route)
     - under 0 / margin / over
     - worst
     - typical
     - cause
   * - SRAM inputs
     - 142 + 10 = 152
     - 0 / 146 / 6
     - +0.016
     - +0.031
     - The lead brings every SRAM input above zero, but at the fast corner
       only just (median make-up: the SRAM clock 0.283 ns ahead of the
       launching flop, 0.157 ns from that clock to the data, 0.413 ns of
       hold). The margin of 0.08 ns, which the SRAM inputs' own difference
       to sign-off sets, asks for the rest.
   * - ports
     - 147 + 49 = 196
     - 0 / 135 / 61
     - +0.040
     - +0.068
     - The minimum input delay of 0 at the mean clock arrival, with little
       more than the input buffer on the path, as in release 1.1. Only the
       margin fails. 61 buffers serve endpoints over the margin in every
       sign-off view, 25 of them called for by the flow's view alone.
   * - scan shift paths
     - 36 + 4 = 40
     - 0 / 20 / 20
     - +0.047
     - +0.082
     - Zero-logic shift paths into gated branches (37 of 40 capture behind a
       clock gate, 0.131 ns after the launching flop), inside the margin.
       20 are called for by the flow's view alone.
   * - gated clock branches
     - 1 + 0 = 1
     - 0 / 0 / 1
     - +0.093
     - +0.093
     - The same gate skew, called for by the flow's view alone.

The tile's 1,305 buffers after the tree and 168 at global routing on SRAM
inputs in release 1.1 are down to 142 and 10, and no SRAM input misses hold
before repair. Every remaining class is a margin class.

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - buffers (tree + route)
     - under 0 / margin / over
     - worst
     - typical
     - cause
   * - tile inputs
     - 30 + 3 = 33
     - 3 / 25 / 5
     - -0.011
     - +0.041
     - ``sample_word`` from the broadcast flops into the tiles, whose views
       ask for 0.250 ns of hold (median). The tile's clock pin arrives
       0.113 ns ahead of the launching flop and the flop gives 0.169 ns, so
       the paths sit near zero. The tile's lead stage made them 0.21 ns
       harder at the slow corner, and the tiles' feed from the split gave
       most of that back (Tile clock feed, in the record of the top's full
       flow run).
   * - register to register
     - 0 + 57 = 57
     - 0 / 0 / 57
     - +0.141
     - +0.180
     - Paths from the AXI slave's registers (``axi_clk``) into the loop
       engine's gain and adjustment registers (``clk``), 2 buffers an
       endpoint. No view of the census calls for them. The repair at global
       routing put them in while its worst endpoint stayed at +0.030 ns
       (``u_result_store.bank_data[1][0]/SCD``, fed from a scan input port)
       for five rounds. Why it chose these paths was not found, as in
       release 1.1, where 52 buffers of the same kind served
       ``axi_rdata``.
   * - scan shift paths
     - 0 + 1 = 1
     - 0 / 0 / 1
     - +0.082
     - +0.082
     - A zero-logic shift path, called for by the flow's view alone.

No SRAM input of the top needed a buffer. The SRAM class held 415 buffers in
release 1.1.

Not examined
------------

The census's caveats stand: the figures rest on the router's estimates, and
at global routing its fresh route is not the flow's. It did not try to repair
again with fewer buffers.

Census of the gated layouts
---------------------------

The census was run again on the layouts of release 1.2 (tile-22 and top-33,
``runs/release_1_2_layouts.rst``), which carry the clock gates, the tile's
outline of 243 rows and a lead of 0.9 ns, with

.. code-block:: sh

   make hold-census HOLD_CENSUS=<scratch folder>

at ``9a04392``. Slack is in ns before the stage's repair.

.. list-table::
   :header-rows: 1

   * - level and class
     - buffers (tree + route)
     - under 0 / in margin / over
     - worst
     - cause
   * - tile, SRAM inputs
     - 63 + 12
     - 0 / 65 / 10
     - +0.059
     - no SRAM input misses hold before repair; the 0.08 ns margin asks for
       the rest
   * - tile, ports
     - 203 + 85
     - 0 / 154 / 134
     - +0.040
     - inputs with a minimum delay of 0 at the mean clock arrival, which the
       lead's three stages move later; only the margin fails
   * - tile, scan shift paths
     - 10 + 9
     - 0 / 2 / 17
     - +0.078
     - links into gated branches; the flow's view alone asks for most
   * - top, tile inputs
     - 149 + 21
     - 105 / 50 / 15
     - -0.061
     - ``sample_word`` into the tiles, whose registers the lead's stages
       delay
   * - top, scan shift paths
     - 56 + 215
     - 6 / 128 / 137
     - -0.034
     - links between free and gated branches that arrive up to 0.3 ns apart
   * - top, gated clock branches
     - 0 + 405
     - 0 / 15 / 390
     - +0.039
     - none found: 370 of them serve endpoints that no view of the census
       puts under the margin, and the repair at global routing puts them in
   * - top, register to register
     - 0 + 1
     - 0 / 0 / 1
     - +0.070
     - none in any view

The tile's 382 buffers meet its target of 435. The top's 847 miss its target
of 154, mostly through the 405 buffers on gated branches that the census
cannot account for, and the 271 on scan links between branches.
