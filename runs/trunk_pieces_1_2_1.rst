Trunk pieces of release 1.2.1
=============================

The top's clock trunks, from each clock root to the last cluster buffer, must
run on Metal4 and Metal5 at double width and double spacing. On release 1.2's
top (top-33) the clock-route report (``scripts/clock_route_report.tcl``)
failed on three short pieces of two trunk nets:

.. code-block:: text

   net clk_split rule clock_trunk
     off_layer TopMetal1 width 1.640 length     1.26  (1533.62 792.12) (1533.62 793.38)
   net clknet_3_2__f_clk_cluster_south rule clock_trunk
     narrow    Metal5    width 0.200 length     0.08  (1526.88 688.80) (1526.88 688.88)
     narrow    Metal5    width 0.200 length     0.14  (1526.88 688.80) (1527.03 688.80)
   FAIL trunk:segments               3 segments off Metal4 Metal5 or below double width
        (1801 trunk segments, 526 pin access segments up to 15.0 um long and from a pin):
        {clk_split TopMetal1 width 1.64 length 1.26} {clknet_3_2__f_clk_cluster_south Metal5
        width 0.2 length 0.08} {clknet_3_2__f_clk_cluster_south Metal5 width 0.2 length 0.14}

These lines come from the report run on top-33's ``final.def`` in the release
build, with the report and its settings unchanged:

.. code-block:: sh

   CHECK_LEVEL=tracker CHECK_DEF=<release build>/tracker/final.def \
     $PNR_EXE -exit -no_init scripts/clock_route_report.tcl

It exits with 1 there. ``make top`` at ``dce87dd`` (trunk-1) gave a
``final.def`` identical to top-33's, so the causes below were traced in that
run's database and in layouts rerouted from its clock tree (global and
detailed routing only, trunk-2 to trunk-7). The router's own lines for these
runs are in the tools' Log excerpts, under Detailed routing.

Causes
------

``clk_split`` runs from the split buffer round the loop state SRAM to the
south trunk buffer. Its last leg comes up on Metal4 at x = 1532.64 um and
must leave Metal4 below the SRAM's south edge (y = 792.48 um), since the SRAM
blocks Metal1 to Metal4. The Metal5 tracks along that edge carry the SRAM's
data wires (``data_q[11]``, ``[13]`` and ``[14]`` between y = 790.86 and
792.12 um), so the wire went up a Via4 to Metal5 at y = 791.70 um and made
its 1.68 um step north to y = 793.38 um, above the SRAM, mostly on TopMetal1
(1.26 um between two TopVia1 cuts), whose direction is vertical. The router
reported the net outside the layers it was held to. The step is no antenna
jumper. With the router's antenna cure left out (trunk-2) it was still there,
and every pin of the net stayed below a cumulative area ratio of 80, against
limits of 200 and more. Routing the trunk nets first (trunk-3) changed
nothing. With TopMetal1 blocked over the step (trunk-4) the net stayed on
Metal4 and Metal5, with a Metal4 step 6.7 um further east.

The cluster net's two pieces are the ends of one wrong-way jog on Metal5.
The net comes from the east on Metal5 at y = 688.80 um, two tracks above a
rail, because a leaf net (``clknet_leaf_41_net2418``) holds y = 689.64 um up
to x = 1527.84 um. At double width it cannot pass the next via stack on that
track (0.33 um from the stack's Metal5 pad, against the rule's 0.42 um), so
it jogs up to y = 689.64 um just past the leaf net, at x = 1526.88 um, with
its edge 0.12 um east of the Metal5 pad of a VSS via stack (TopMetal1 strap
at x = 1525.6 um, rail at y = 687.96 um). At double width the jog's corner
would stand 0.35 um from the pad's corner, so the router narrowed the first
0.08 and 0.14 um of its two legs to the default width and wrote them as
taper. This is the stub described in Clock trunk routing, met on Metal5 at a
jog rather than at a via. The grid's keep-outs cover routing vias on Metal4
and Via4, not wires that turn on Metal5.

Two fixes before the routing were tried and not taken. Metal5 blockages
around every grid via pad, 0.21 um longer at the ends and 0.18 um wider at
the sides (trunk-5), cleared the cluster net but left 10 new narrow pieces on
three other trunk nets, all over the loop state SRAM, where the wires
jogged beside the SRAM grid's pads and the router tapered against the
blockages too. A TopMetal1 spacing of 20 times the default in the
trunk rule (trunk-6) kept every trunk off TopMetal1 and the report passed,
but the whole top routed differently (686 violations in the first iteration
against 429), and the cluster net's jog was gone only because its route had
changed.

Fix
---

After detailed routing, ``flow/scripts/trunk_repair.tcl`` (the top's
``POST_DETAIL_ROUTE_TCL``) reads the wires of every net with the trunk rule
and finds each piece that is neither on Metal4 or Metal5 at double width nor
pin access, by the report's own measure (at most 15 um long, within 15 um of
a pin of the net). Each such piece is blocked on its layer, over its length
and half its layer's width plus 0.1 um at each side, its net's wire is
removed and the net is routed again with the others in place. The blockages
are then removed. Up to three rounds are run, and the script warns if any
piece is left. In trunk-9:

.. code-block:: text

   [INFO FLW-0925] Round 1: routing 2 trunk nets again around 3 pieces off the rule: clk_split clknet_3_2__f_clk_cluster_south.
   [INFO FLW-0925] Round 2: routing 1 trunk nets again around 1 pieces off the rule: clk_split.
   [INFO FLW-0926] Every trunk piece is on Metal4 or Metal5 at double width, or pin access.

The first round cleared the cluster net, and ``clk_split`` took the same
TopMetal1 step 4.56 um further east (seen in a rerun of trunk-7 that listed
the pieces). The second round cleared it. The rounds took 4.0 and 1.5 s, and
the router ended each with no violations. Besides the two trunk nets, the
router moved three neighbours to make way (``net6413`` and the loop state
SRAM's ``data_q[11]`` and ``data_q[13]``). Every other net kept the wires it
had in top-33, and the top's wire grew from 1,926,136 to 1,926,166 um.

Runs
----

Each run is a top at ``NUM_CORES=4`` on the signed-off tile of release 1.2.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - trunk pieces off the rule
   * - trunk-1
     - ``make top`` at ``dce87dd``, same ``final.def`` as top-33
     - 3 (as top-33)
   * - trunk-2
     - rerouted without the router's antenna cure
     - 3 (as top-33)
   * - trunk-3
     - rerouted with the trunk nets routed first
     - 3 (as top-33)
   * - trunk-4
     - rerouted with TopMetal1 blocked over the step
     - 2 (the cluster net's)
   * - trunk-5
     - rerouted with Metal5 blockages around every grid via pad
     - 10 (over the loop state SRAM)
   * - trunk-6
     - rerouted with a TopMetal1 spacing in the trunk rule
     - 0
   * - trunk-7
     - rerouted with the repair after detailed routing
     - 0
   * - trunk-8
     - ``make top`` with the repair, before its final wording
     - 0
   * - trunk-9
     - ``make top`` at ``a275762``
     - 0

Before and after
----------------

Sign-off was run with ``--only routing,drc,clocks,slack`` on trunk-9 and
compared with release 1.2's sign-off of top-33. Insertion is the flat timing
check's largest tile flop clock arrival at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - top-33
     - trunk-9
   * - trunk segments on the rule
     - 1,801
     - 1,804
   * - pin access segments
     - 526
     - 527
   * - pieces off the rule
     - 3
     - 0
   * - setup slack (ns)
     - +0.688
     - +0.688
   * - hold slack (ns)
     - +0.054
     - +0.054
   * - insertion delay (ns, limit 5.1)
     - 3.121
     - 3.124
   * - router violations
     - 0
     - 0
   * - DRC, every rule but metal1_pin_Offgrid
     - clean (tile as a black box)
     - clean (tile checked flat)
   * - DRC, metal1_pin_Offgrid
     - clean (tile as a black box)
     - 8,192 markers, all in the tiles' SRAMs

The sign-off run (``so-2``, 4,316 s for drc at ``-j 4``) failed drc on one
rule alone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4316 s
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
           (All features are on a drawing grid of 5 nm)' at (2979.57, 1792.74) in tracker, ...

Every marker lies inside an SRAM of a tile (4,096 in each column, at the
256x64 and 512x32 macros in tile coordinates), and the only metal1 pin shapes
off the 5 nm grid in the checked GDS are 16 in the kit's SRAM cells
(``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_CBUFX8``, ``RSC_IHPSG13_WLDRVX4`` and
``RSC_IHPSG13_WLDRVX8``). The release run checked the top with the tile as a
black box, on the tile's own passed sign-off beside it. This run had no tile
sign-off in its build, so the tile was checked flat with its SRAMs, while the
top's own SRAMs stayed black boxes. The rest of the deck, the GDS wire and
cell checks, routing, clocks and slack passed. The top was not checked again
with the tile as a black box, because a drc run takes over an hour at
``-j 4``.

The project's checks on trunk-9 (``scripts/run_checks.sh tracker``) passed
clock_route, clock_skew (68 items), scan_shift, both reset checks and
flat_timing (setup 0.764 ns, hold 0.041 ns, as on top-33). The floorplan
check failed as on top-33, on ``_25089_`` across the centre column's east
edge, a placement fault that this change does not touch.

Not run
-------

LVS, power, IR drop, antenna and the rest of the sign-off were not run on
trunk-9, and neither were the equivalence proof and the timing views. DRC
with the tile as a black box was not repeated (see above). The tile was not
touched.

In the integrated top
---------------------

With the channel blockages and the hold changes merged, the router narrowed a
north cluster net (``clknet_1_0_0_clk_cluster_north``) on Metal5 beside a grid
via pad instead, and three rounds of the repair moved the pieces along the net
(5, 3 and 2) without clearing them (top-41). The repair now keeps each round's
blockages until the last round and widens the clearance from round to round
(0.1, 1, 2, 4 and 8 um, five rounds at most), and the net came onto the rule
in four rounds (top-42, top-43; release_1_2_1_layouts.rst).
