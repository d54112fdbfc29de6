Clock trunk routing
===================

The trunks, from each clock root to the last cluster buffer, must run on
Metal4 and Metal5 at double width and double spacing. The flow gives every
trunk net the ``clock_trunk`` rule and the global router a Metal4 to Metal5
range for clocks, and ``scripts/clock_route_report.tcl`` reads every routed
segment of every trunk net. Three rounds were needed.

First, the report and the flow disagreed on which nets are trunks. The flow
called a net that reaches a clock gate a leaf, so three gate feeds in the
tile were routed without the rule:

.. code-block:: text

   FAIL trunk:rule      3 trunk nets without double width and spacing:
                        {clknet_leaf_0_clk has no rule} ...
   FAIL trunk:segments  25 segments off Metal4 Metal5 or below double width

A gate is a buffer of the tree, so such nets now carry the rule too, which
left 5 segments. Two of them were the tile's port net, which ran 55 um at
default width from the pin to a root buffer in the middle of the tile. A root
buffer now stands against the core edge in the clk pin's row (and at the top,
one at the sample clock's pin), which leaves about 10 um of port net at double
width.

The rest were the detailed router leaving the global route for Metal2 and
Metal3 near pins (for example ``_00131_``, whose guide was on Metal5, routed
19.44 um on Metal3). Wider spacing in the rule, rule vias, seeds and routing
the trunks first did not stop it; the router's own net routing command,
applied through ``tools/trunk_routing.tcl`` to every net with the rule, did.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - setup before (ns)
     - setup after (ns)
   * - tile
     - 25 segments off
     - 0
     - +0.67
     - +0.53
   * - top
     - 10 segments off
     - 1 segment of 0.02 um
     - +0.57
     - +0.72

The segment left at the top in that run was a 0.02 um default-width stub
where a double-width Metal5 wire starts at a via beside a via pad of the power
grid; the router steps the wide wire back to keep double spacing to the pad
corner and fills the gap (DRT-9919). The next top run had one such stub of
0.14 um on Metal4, and the run after it (with the sweep fix) none: the report
passed with 1,317 trunk segments. The stub depends on where the router meets
a via pad, so it can come back in a later run. The tile's
setup skew rose from 0.83 to 1.22 ns, because the tree builder no longer
balances the gated branches against the main tree once it is given its nets.

Root buffer against port skew
-----------------------------

The tile's first full sign-off run with the root buffer failed one item:

.. code-block:: text

   FAIL  clocks   9 of 10 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.69068 ns (at most 0.5),
           u_carrier_nco.rate_a[10]$_DFF_P_/CLK at 1.538, mean 0.8475;
           111 of 348 port registers over

Given its roots as a list, the tree builder grows each gated branch on its
own and no longer balances it against the main tree, so the NCO's gated rate
registers came 0.69 ns after the mean of the port registers. The root buffer
was therefore taken out again, and the clk pin was made 2.0 x 0.84 um on
Metal5, so that the trunk leaves it at double width: the 55 um narrow stretch
of the port net is gone without the root buffer. What remains are stubs of
0.03 and 0.14 um of the kind described above, which stay open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - tile
     - port skew (ns)
     - narrow trunk segments
   * - root buffer, listed tree roots
     - 0.691 (fails)
     - 0
   * - no root buffer, narrow clk pin
     - passes
     - 5 (55 um of port net)
   * - no root buffer, wide clk pin
     - see the run table
     - 2 stubs (0.03 and 0.14 um)
