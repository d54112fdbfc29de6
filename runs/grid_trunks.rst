Power grid and trunk stubs
==========================

Two things were wrong with the grids after the final sign-off runs of
``c70f330``. The tile's grid had Metal1 rails and TopMetal1 straps over the
standard cells and Metal5 only over the SRAMs, where the plan gives the tile a
grid on Metal5 and TopMetal1. And the clock-route report failed on two
default-width stubs in the tile, 0.03 um of ``clk`` and 0.14 um of
``clknet_0_clk`` on Metal5.

Cause of the stubs
------------------

Both stubs sit at a trunk via right beside a via stack column of the grid.
Every TopMetal1 strap has a stack from each rail of its net up to TopMetal1,
with a 2.2 um pad on Metal2 to Metal5 every 7.56 um. The report's lines and the
DEF put the stubs 0.30 um and 0.18 um from the pad edges of the columns at
x = 1,119.4 um and 779.2 um:

.. code-block:: text

   narrow    Metal5    width 0.200 length     0.03  (1120.80 484.68) (1120.83 484.68)
   narrow    Metal5    width 0.200 length     0.14  (780.48 314.58) (780.62 314.58)

The router keeps the double-width wire its 0.42 um from the pad, steps it
back from the via and fills the gap at default width (DRT-9919). It happens
wherever the tree happens to put a via beside a column, so at the top the
same fault came and went between runs. The ``clk`` pin added to it: it sat at
y = 480 um, on the row of a VSS rail, so the trunk leaving it on Metal5 ran
straight into the stack pad of the VSS column 14 um inside the edge and had
to jog.

Fix
---

``flow/scripts/grid_keepout.tcl`` runs after the grid is built, at both
levels, and keeps every routing via out of the trunk rule's reach of a grid
shape:

- a Metal4 blockage over every via stack column and 0.24 um beside it. The
  router keeps the default 0.21 um from a blockage, which puts a trunk via's
  centre 0.65 um, and its landing and wire 0.5 um, from the pads;
- a Via4 blockage over every core Metal5 strap and 0.6 um beside it, so
  Metal4 still crosses the strap but no via lands beside it.

The tile's core grid got Metal5 straps, 1.6 um wide, one pair in 20 rows,
mid-row and 18.9 um from the ``clk`` row, tied to TopMetal1 at every crossing.
The ``clk`` pin moved half a row up, to mid-row. The top's TopMetal1 straps
went from 5.0 to 2.2 um, as the tile's.

Three ways of keeping the vias out were tried:

.. list-table::
   :header-rows: 1

   * - run
     - keep-out
     - result
   * - tile-9, top-8
     - Metal4 blockage, 0.96 um margin; Via4 beside straps, 0.96 um
     - tile: 2,360 router faults, Via4 cut spacing between the blockage and
       the rails' own stack cuts half a row away. With the Via4 margin cut to
       0.6 um: none, clock-route report passes, IR 0.060% (sign-off)
   * - tile-10, top-10
     - Via3 and Via4 blockages over the columns, 0.3 um
     - no Metal4 lost, but the blockage stands at cut spacing to the stack cuts
       inside it: 25,344 router faults in the tile. Dropped
   * - tile-11, top-9
     - Metal4 blockage, 0.24 um margin
     - tile clean, report passes. The top, with 5.0 um TopMetal1 straps, lost
       19% of its Metal4 capacity and left an overflow of 474 after repair
   * - top-11
     - as tile-11, top's TopMetal1 straps at 2.2 um
     - Metal4 capacity 259,144 against 290,337 before; overflow 310 after
       repair, 0 router faults after detailed routing; report passes

Figures before and after, tile (before: tile-8 and its sign-off at
``c70f330``; after: tile-11 for the flow's figures, and the final sign-off
run for IR drop):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - IR drop, worst rail (sign-off)
     - 0.067%
     - 0.067% (0.060% in tile-9)
   * - global route overflow (gcell edges)
     - 22
     - 32
   * - Metal4 / Metal5 capacity at global route
     - 203,103 / 285,686
     - 196,370 / 271,026
   * - setup slack at the flow's end (ns)
     - +0.63
     - +0.68
   * - trunk segments off Metal4 and Metal5 or narrow
     - 2 of 986
     - 0 of 971

At the top (top-11), the report passes with 1,193 trunk segments, and the
flow's setup slack is +0.65 ns. The narrower TopMetal1 straps raised the
top's IR drop from 0.068% to 0.090% (sign-off, final layouts), against a bar
of 1.5%. The keep-outs are in the plan's section on
the power grid.

Not checked: whether the router's step-back can still happen beside a shape
that the script does not cover, such as a macro's pin. None was seen in these
runs.
