Runs
====

One row a run that decided something. Figures are the flow's own final
report unless marked as sign-off's or flat (the project's flat timing
script). Setup slack is at the slow corner with the aging derate, hold at the
fast corner; the flow applies the aging derate at both corners, so its hold
figure is pessimistic and is left out. Overflow is global routing's. DRC is
the router's count, and the DRC deck's where it ran. The record of each run
is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - tile-1
     - tile
     - GDS (1,300 x 1,000 um)
     - +0.72
     - 0.00
     - n/a
     - 0
     - 0
     - 49.2% utilization
     - tile_outline.rst
   * - tile-2
     - tile
     - sign-off timing and layout (1,300 x 920 um)
     - +0.704 (sign-off)
     - 0.00
     - +0.063 (sign-off)
     - 13 tracks on 13 edges
     - 0
     - 51.85%
     - tile_outline.rst
   * - tile-3
     - tile
     - GDS (1,248 x 960 um)
     - +0.65
     - 0.00
     - n/a
     - 0
     - 0
     - same core area
     - tile_outline.rst
   * - tile-4
     - tile
     - sign-off timing, layout, decks
     - +0.674 (sign-off)
     - 0.00
     - +0.040 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 51.6%
     - first_signoff.rst
   * - tile-5
     - tile
     - GDS, trunk rule on gate feeds
     - +0.67
     - 0.00
     - n/a
     - 0
     - 0
     - 51.6%
     - clock_trunks.rst
   * - tile-6
     - tile
     - GDS, root buffer at clk and trunk layers held
     - +0.53
     - 0.00
     - n/a
     - 0
     - 0
     - 51.6%
     - clock_trunks.rst
   * - top-1
     - top
     - global route, loop state SRAM flat
     - n/a
     - n/a
     - n/a
     - failed (1,031% at mid-height)
     - n/a
     - 3,180 x 2,120 um
     - top_floorplan.rst
   * - top-2
     - top
     - global route, fence round the centre column
     - n/a
     - n/a
     - n/a
     - failed (2,230%)
     - n/a
     - 3,180 x 2,120 um
     - top_floorplan.rst
   * - top-3
     - top
     - GDS, upright SRAM, soft blockages
     - +0.77
     - 0.00
     - +0.18 (flat)
     - 0
     - 0
     - 3,180 x 1,960 um
     - top_floorplan.rst
   * - top-4
     - top
     - sign-off timing and layout (3,076 x 2,040 um)
     - +0.735 (sign-off)
     - 0.00
     - +0.035 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 85% of core under macros and cells
     - first_signoff.rst
   * - top-5
     - top
     - GDS, trunk layers held
     - +0.72
     - 0.00
     - n/a
     - 0
     - 0
     - 3,076 x 2,040 um
     - clock_trunks.rst
   * - tile-7
     - tile
     - root buffer with listed tree roots: sign-off
     - +0.480 (sign-off)
     - 0.00
     - +0.048 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 51.6%, port skew 0.691 ns fails
     - clock_trunks.rst
   * - tile-8
     - tile
     - no root buffer, wide clk pin: sign-off PASS
     - +0.608 (sign-off)
     - 0.00
     - +0.031 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 51.65%
     - final_signoff.rst
   * - top-6
     - top
     - GDS, logic swept out of the channels after repair, final RTL
     - +0.67
     - 0.00
     - +0.071 (flat)
     - 0
     - 0
     - 3,076 x 2,039.5 um
     - final_signoff.rst
   * - top-7
     - top
     - whole sign-off: PASS
     - +0.667 (sign-off)
     - 0.00
     - +0.023 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 3,076 x 2,039.5 um, 83,308 cells over both levels
     - final_signoff.rst
