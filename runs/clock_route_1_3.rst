Clock-route report for release 1.3
==================================

The clock trunks, from each clock root to the last cluster buffer, must run on
Metal4 and Metal5 at double width and double spacing. Until now the
clock-route report (``scripts/clock_route_report.tcl``) checked the layer and
the width of every trunk wire, took the spacing on trust from the trunk rule,
and excused any piece of up to 15 um within 15 um of a pin of its net, on any
layer. The trunk repair after detailed routing (``flow/scripts/trunk_repair.tcl``)
used the same allowance. The design review's item R63 found that a TopMetal1
hop beside a cluster buffer would pass both. This record covers the report
and repair as changed for release 1.3, and what they find on release 1.2.1's
layouts.

Rules
-----

Every segment of a trunk net is one of four kinds. A segment on Metal4 or
Metal5 at double width is a trunk segment. Any other segment is pin access
when it lies on a layer that a pin's connection to the trunk passes through
and every point of it stays within 3.7 um of that pin. The rest are narrow
(on Metal4 or Metal5 below double width) or off the trunk layers, and fail
``trunk:segments``.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - source
   * - trunk layers
     - Metal4, Metal5
     - the level's targets (``trunk_layers``)
   * - width
     - 0.40 um on Metal4 and Metal5
     - twice the LEF width (0.20 um), read from the technology LEF
   * - spacing to the nearest other shape on the layer
     - 0.42 um on Metal4 and Metal5
     - twice the LEF minimum spacing (0.21 um), read from the technology LEF
   * - pin access layers
     - from the pin's layer to the far trunk layer, or both trunk layers for
       a pin on one of them
     - a Metal1 pin gives Metal1 to Metal5, a TopMetal1 pin Metal4 to
       TopMetal1
   * - pin access reach
     - 3.7 um from the pin
     - measured on release 1.2.1, below

Other shapes are the wires and vias of every other net, the power and ground
straps with their via stacks, the obstructions of the block and of every
macro and cell, and all pins of other nets or of none. Distance is between
drawn rectangles (a wire with its width and end extensions), and a corner
counts diagonally. The spacing limit is read with the layer's ``getSpacing``
from the technology LEF that the flow reads, where Metal4 and Metal5 give
0.21 um, the smallest entry of their spacing tables. The report prints the
limits it read:

.. code-block:: text

   limit Metal4    width 0.400 um, spacing 0.420 um (LEF minimum width 0.200, spacing 0.210)
   limit Metal5    width 0.400 um, spacing 0.420 um (LEF minimum width 0.200, spacing 0.210)

The repair sources the report's rules, so it counts pin access the same way,
and it now also blocks a trunk wire that is too close to another shape, over
the wire's length beside that shape, before routing the net again.

Pin access allowance
--------------------

We listed every segment of the nets with the trunk rule in release 1.2.1's
routed DEFs that is not on Metal4 or Metal5 at double width, with the distance
from its far end to the nearest pin of its net. They are Metal2 and Metal3
jogs next to Metal1 pins, Metal4 pieces at the default width where a via stack
from a Metal1 pin lands (the router draws the landing narrow), and Metal5
pieces at the Metal4 and Metal5 pins of the ports and tiles.

.. list-table::
   :header-rows: 1

   * - level
     - pieces
     - farthest from its pin
     - piece
   * - tile
     - 494
     - 2.61 um
     - Metal3 of ``clknet_0_clk`` at ``sram_lead_0/A``
   * - top
     - 510
     - 3.195 um, then 4.40, 8.99 and 12.84 um
     - Metal3 of ``clknet_0__00564_`` at ``clkbuf_0__00564_/Y``

The three pieces at 4.40 to 12.84 um are no pin access (see below). The
farthest access is therefore 3.195 um. We also traced each accepted piece back
to its pin. At the top every one reaches its pin through other pieces at the
default width and vias alone. In the tile all but one do. The exception is a
0.63 um Metal4 taper of ``clknet_0__00129_`` where the trunk passes over its
own driver's output pin (0.05 um beyond it), which shows that the router also
narrows a trunk over a pin of its net that it does not connect there. One Metal4 pitch (0.48 um) is added for
a landing one track farther on, and the sum is rounded up to 3.7 um, which is
set beside this measurement in the report.

Release 1.2.1
-------------

The report ran on release 1.2.1's ``final.def`` at both levels, as
``scripts/run_checks.sh`` runs it, and on DEFs written from the flow's
``6_final.odb`` (crr-1, crr-2, commit ``98a11e4``). Both inputs gave the same
lines. The tile passes every item. At the top, spacing passes and
``trunk:segments`` fails:

.. code-block:: text

   PASS trunk:spacing    1281 trunk segments measured in 0.9 s, limits Metal4 0.420 um, Metal5 0.420 um,
                         closest Metal5 0.420 um, Metal4 0.440 um                        (tile)
   FAIL trunk:segments   3 segments off Metal4 Metal5 or below double width (1621 trunk segments,
                         484 pin access segments reaching up to 3.19 um from a pin (limit 3.70)):
                         {clknet_1_0_0_clk_cluster_north Metal4 width 0.20 length 0.14 at (1569.12 1209.60)
                         below double width, 4.40 um from clkbuf_1_0_0_clk_cluster_north/Y} ...
   PASS trunk:spacing    1621 trunk segments measured in 1.3 s, limits Metal4 0.420 um, Metal5 0.420 um,
                         closest Metal4 0.420 um, Metal5 0.440 um                        (top)

No trunk segment of either level is under 0.42 um. One tile segment
(``clknet_0_clk`` on Metal5, beside a ``sample_word[0]`` wire) and three top
segments (the north cluster net's Metal4 legs, beside the loop state SRAM's
Metal4 obstruction) are at exactly 0.42 um. Every other trunk segment is at
0.44 um or more.

The three failing pieces belong to the north cluster net that the repair
brought onto the old rule in four rounds when release 1.2.1 was laid out
(``FLW-0926`` in the release's routing log).
The net's driver (``clkbuf_1_0_0_clk_cluster_north``) stands just north of
the loop state SRAM, whose Metal4 obstruction ends at y = 1209.12 um. The net
zigzags between Metal5 at y = 1209.60 um, the first Metal5 track clear of the
SRAM, and three Metal4 legs at x = 1555.68, 1559.52 and 1569.12 um. Each leg
starts at a Via4 on that track. At double width its end would come to 0.28 um
from the obstruction, so the router drew the first 0.14 um of each leg at the
default width and wrote it as taper. The legs are reached from the driver's
via stack through 5.3 um or more of double-width Metal4 and Metal5, so these
are narrowings of the trunk and not pin access. The old allowance passed them
because they lie within 15 um of the driver.

The layouts were not changed.

Repair on a copy of the top
---------------------------

The repair was run once on a copy of release 1.2.1's ``5_2_route.odb`` at the
top, with the trunk layers held as in the flow and the routing layers stored
in the database (Metal2 to TopMetal1) (crr-3):

.. code-block:: text

   [INFO FLW-0925] Round 1: routing 1 trunk nets again around 3 pieces off the rule (narrow 3), 0.1 um clear: clknet_1_0_0_clk_cluster_north.
   [INFO FLW-0925] Round 3: routing 1 trunk nets again around 1 pieces off the rule (narrow 1), 2 um clear: clknet_1_0_0_clk_cluster_north.
   [INFO FLW-0925] Round 5: routing 1 trunk nets again around 1 pieces off the rule (narrow 1), 8 um clear: clknet_1_0_0_clk_cluster_north.
   [WARNING FLW-0926] 1 trunk pieces are still off the rule after 5 rounds.

The five rounds took 13.1 s in all. One 0.14 um leg start is left, at
x = 1574.40 um on the same Metal5 track, and the report fails on it. The
blockages move the legs along the track but not off it, so a layout of
release 1.3 with the driver in the same place will likely meet the same
failure. A Metal4 keep-out along the SRAM's north edge, or a driver placed
farther from it, would take the track away. Neither was tried here.

Self-tests
----------

``tests/checks/run.sh`` now damages copies of the tile stand-in's routed DEF
for each rule. Both stand-ins get the trunk repair after detailed routing, as
the top's flow does, because the tile stand-in's own route left ``clk``
0.285 um from a ``scan_en`` via and would not be a good input otherwise (one
round clears it). All 32 self-tests pass in 9 s (crr-4).

.. list-table::
   :header-rows: 1

   * - self-test
     - damage
     - failing line (shortened)
     - report before
   * - ``clock_route_spacing``
     - a 2 um blockage 0.3 um beside the longest ``clk`` trunk wire
     - ``FAIL trunk:spacing 1 trunk segments under twice the minimum spacing
       ... {clk Metal4 at (880.26 501.06) 0.300 um from obstruction ...}``
     - passed
   * - ``clock_route_access_layer``
     - a 1.26 um TopMetal1 hop on ``clock_trunk`` at its first Via1
     - ``FAIL trunk:segments 1 segments off Metal4 Metal5 or below double
       width ... {clock_trunk TopMetal1 width 1.64 length 1.26 at (652.80
       501.06) off Metal4 Metal5}``
     - passed
   * - ``clock_route_access_length``
     - a 6 um Metal3 piece at the same point
     - ``FAIL trunk:segments ... {clock_trunk Metal3 width 0.20 length 6.00
       at (652.80 501.06) off Metal4 Metal5, 5.73 um from u_clock_south/A}``
     - passed
   * - ``clock_route_top_metal3``
     - the top stand-in's longest ``clock_root`` wire moved to Metal3
     - ``FAIL trunk:segments ... {clock_root Metal3 width 0.20 length 587.30
       ... off Metal4 Metal5, 596.22 um from u_clock_spine/A}``
     - failed
   * - ``clock_route_top_narrow``
     - the same wire at the default width
     - ``FAIL trunk:segments ... {clock_root Metal4 width 0.20 length 587.30
       ... below double width, 596.22 um from u_clock_spine/A}``
     - failed
   * - ``clock_route_narrow``
     - the trunk rule taken off the tile stand-in's nets
     - ``FAIL trunk:rule ...`` and ``FAIL trunk:segments ...``
     - failed

The column "report before" is the report at ``bdcfb68`` on the same damaged
DEFs. The repair was also run by hand on the copy with the blockage, with the
stand-in's routing layers, and one round brought ``clk`` back onto the rule.
Without those layers the router took ``clk`` up to TopMetal2 and five rounds
did not bring it back, so a repair outside the flow must set them first.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - report at ``bdcfb68``
     - report at ``98a11e4``
   * - tile, trunk segments
     - 1,281
     - 1,281
   * - tile, pin access segments
     - 494 (15 um rule)
     - 494, farthest 2.61 um
   * - tile, closest trunk spacing
     - not measured
     - 0.420 um (Metal5)
   * - tile, verdict
     - pass
     - pass
   * - top, trunk segments
     - 1,621
     - 1,621
   * - top, pin access segments
     - 487 (15 um rule)
     - 484, farthest 3.195 um
   * - top, pieces off the rule
     - 0
     - 3 (narrow, north cluster net)
   * - top, closest trunk spacing
     - not measured
     - 0.420 um (Metal4)
   * - top, verdict
     - pass
     - fail
   * - run time, tile and top
     - 0.3 and 0.4 s
     - 1.2 and 1.7 s

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - crr-1
     - the report at ``98a11e4`` on release 1.2.1's ``final.def`` of both
       levels, 4 threads
   * - crr-2
     - the same on DEFs written from release 1.2.1's ``6_final.odb``
   * - crr-3
     - the repair at ``98a11e4`` on a copy of release 1.2.1's top
       ``5_2_route.odb``, then the report on the result
   * - crr-4
     - ``tests/checks/run.sh`` at ``98a11e4``

Not run and not measured
------------------------

No layout of release 1.3 existed when this record was written, so the report
and the repair were not run on one. The release 1.3 build folder held only a
rebuild of release 1.2.1 whose ``final.def`` files equal the release's.

The report measures trunk wires only. The via pads of trunk nets on Metal4
and Metal5 are other nets' neighbours but are not measured themselves. In
release 1.2.1, 28 such pads in the tile and 74 at the top (of nets with the
trunk rule, pin access stacks included) stand 0.28 to 0.34 um from another
shape. Pin access is judged by distance from a pin and not by connection, so
a narrowing within 3.7 um of a pin would still pass. The report reads wire
patches (``RECT``) through the wire decoder, which OpenROAD's own build does
not hand to Tcl, so under ``openroad`` it stops as a failed run. The
stand-ins of the self-tests cannot be built there either. Nothing was signed
off, and the tile's flow still has no repair step after detailed routing.
