Layouts of release 1.3
======================

Release 1.3 changes the tile's context port (231 new flops and four gates in
the tile, one flop in the loop engine) and moves every clock gate's test
enable from ``test_mode`` to ``scan_en``. The tile loses its ``test_mode``
pin and gains ``update_setup`` and ``setup_ready``, so the tile's logic,
pins and views all change and no part of release 1.2.1's layouts could be
kept. Both levels are therefore laid out again from the RTL by the flow
(``make tile`` and ``make top`` at 8 threads), as release 1.2 was, rather
than changed as an ECO. Each level is proved equal to its RTL by the
sign-off's equivalence item.

Tile outline
------------

The first tile (tile-26) in release 1.2's outline of 243 rows filled 53.54%
of its core:

::

   cells 351729 um2, macros 252620 um2, core 1228.80 x 918.54 um, utilization 53.54%
   250 rows for 52.0%: utilization 52.04%
   DIE_AREA  = 0 0 1248 967.56

``scripts/tile_outline.py`` gave 250 rows, so the tile is 1,248 x 967.56 um
(1,207,515 um2, under the 1,210,000 um2 of the specification's die-area
limit) and the top grows to 3,076 x 2,054.62 um (6,320,011 um2, 1.50:1).
The synthesized tile has 18,215 cells against release 1.2.1's 17,681.

Tile trunk piece
----------------

In the 250-row tile (tile-27) the clock-route report, which now measures
pin access by layer and within 3.7 um of a pin, failed on one piece:

::

   FAIL trunk:segments   1 segments off Metal4 Metal5 or below double width ...
   {clknet_leaf_4_clk Metal3 width 0.20 length 2.52 at (290.76 413.70) off Metal4 Metal5,
    3.71 um from u_pass_scheduler.u_flag_gate.u_cell/CLK}

The tile had no repair after detailed routing, since release 1.2's tile had
passed the report's old 15 um allowance. The trunk repair now runs after the
tile's detailed routing as well (tile-28), and one round put the net on the
rule:

::

   [INFO FLW-0925] Round 1: routing 1 trunk nets again around 1 pieces off the rule (off_layer 1), 0.1 um clear: clknet_leaf_4_clk.
   [INFO FLW-0926] Every trunk piece is on Metal4 or Metal5 at double width and spacing, or pin access.

Gated branches at the top
-------------------------

The taller tiles lengthen the main tree below the top's clusters, and in the
first top (top-45) the project's clock skew report failed two of the loop
engine's gates, whose group buffers hung on the split's input:

::

   FAIL slow:u_loop_engine.u_cordic_gate.u_cell 120 registers, mean 1.848 ns, -0.355 ns from the main tree (limit 0.30)
   FAIL slow:u_loop_engine.u_prompt_gate.u_cell 208 registers, mean 1.760 ns, -0.442 ns from the main tree (limit 0.30)

In release 1.2.1 (top-43) they came 0.213 and 0.259 ns early. The three
gates of more than 100 registers (the CORDIC's, the prompts' and the dump
capture's) were tried one and two buffer stages lower. Each try is a full
top run on the same tile, judged by the skew report at the slow corner and
by the flow's hold buffers (limit 154).

======  ================================================  ==================  ==============  ============
run     largest gates                                     CORDIC, prompts     dump capture    hold buffers
======  ================================================  ==================  ==============  ============
top-45  on the split's input (release 1.2.1)              -0.355, -0.442      passed          85
top-46  on the split                                      -0.031, -0.123      passed          269
top-47  one buffer below the split's input                -0.240, -0.323      passed          72
top-48  two buffers below                                 passed              passed          219
top-49  CORDIC and prompts two below, capture on input    passed              -0.341          77
top-50  CORDIC and prompts two below, capture one below   -0.070, -0.162      -0.141          77
======  ================================================  ==================  ==============  ============

The hold buffers of top-48 sat on the dump capture registers' inputs
(``gain_*`` 128 and ``dump_adj_step`` 27), which take the AXI settings from
the divider's branch on the split and lose hold when their clock comes later.
top-50 keeps the capture gate one stage higher than the other two, and every
project check of the top passed (7 of 7), with 64 hold buffers at the tree
and 13 at global routing. The trunk repair put the two new feed nets on the
rule in one round (6 narrow pieces). top-45 to top-47 ran on tile-27 (top-46
and top-47 at 4 threads), top-48 to top-50 on tile-28 at 8 threads, and
top-50 is built at ``5de649d``.

Figures
-------

From the partial sign-off runs on tile-27 and top-45 (slack, electrical,
clocks, placement and constraints, all passed) and the whole sign-off runs
without ``--record`` on tile-28 and top-50 (see Sign-off of release 1.3).

=======================  ==============  ==============
figure                   tile-28         top-50
=======================  ==============  ==============
die (um)                 1,248 x 967.56  3,076 x 2,054.62
setup slack (ns)         +0.885          see sign-off
hold slack (ns)          +0.055          see sign-off
hold buffers (flow)      224             77
flat insertion (ns)      n/a             2.659 (top-45)
workload power (mW)      21.614          see sign-off
=======================  ==============  ==============

Not checked here: the hold census by class (``make hold-census``) was not
run on release 1.3's layouts, and the hold buffers above are the flow's
counts.
