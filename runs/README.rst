Runs
====

One row a run that decided something. Figures are the flow's own final
report unless marked as sign-off's or flat (the project's flat timing
script). Setup slack is at the slow corner with the aging derate, hold at the
fast corner; the flow applies the aging derate at both corners, so its hold
figure is pessimistic and is left out. Overflow is global routing's. DRC is
the router's count, and the DRC deck's where it ran. The record of each run
is the file named in the last column.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - signed off by
   * - 1.1.1
     - ``4cfd427``
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build at that
       commit; the layouts of release 1.1 (``make compare-release``), with
       the testbench, CI and records changed (release_1_1_1_signoff.rst)
   * - 1.0
     - ``4af0fb8``
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build at
       ``4304335``, which differs from ``4af0fb8`` only in documents
       (release_signoff.rst)
   * - 1.1
     - ``c2f9080``
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build at that
       commit (release_1_1_signoff.rst)

Run table
---------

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
   * - tile-9
     - tile
     - GDS: Metal5 straps, Metal4 keep-out 0.96 um, Via4 0.6 um; sign-off
       timing and IR
     - +0.687 (sign-off)
     - 0.00
     - +0.059 (sign-off)
     - 39 edges
     - 0 (2,360 with Via4 at 0.96 um)
     - IR 0.060%
     - grid_trunks.rst
   * - tile-10
     - tile
     - GDS: Via3 and Via4 blockages over the columns
     - +0.68
     - 0.00
     - n/a
     - 36 edges
     - 25,344 (blockage against stack cuts)
     - dropped
     - grid_trunks.rst
   * - tile-11
     - tile
     - GDS: Metal4 keep-out 0.24 um
     - +0.68
     - 0.00
     - n/a
     - 32 edges
     - 0
     - clock-route report passes
     - grid_trunks.rst
   * - top-8
     - top
     - global route: Metal4 keep-out 0.96 um, TopMetal1 5.0 um
     - +0.66 (global route)
     - 0.00
     - n/a
     - 9,846 (sum of layers)
     - n/a
     - Metal4 capacity 264,881
     - grid_trunks.rst
   * - top-9
     - top
     - global route: Metal4 keep-out 0.24 um, TopMetal1 5.0 um
     - +0.63 (global route)
     - 0.00
     - n/a
     - 474 left after repair
     - n/a
     - Metal4 capacity 234,755
     - grid_trunks.rst
   * - top-10
     - top
     - global route: Via3 and Via4 blockages
     - +0.59 (global route)
     - 0.00
     - n/a
     - 9,125 (sum of layers)
     - n/a
     - dropped with tile-10
     - grid_trunks.rst
   * - top-11
     - top
     - GDS: Metal4 keep-out 0.24 um, TopMetal1 2.2 um
     - +0.65
     - 0.00
     - n/a
     - 310 left after repair
     - 0
     - clock-route report passes
     - grid_trunks.rst
   * - top-12
     - top
     - GDS: divider gate on the trunk branch
     - +0.73 (sign-off)
     - 0.00
     - +0.009 (sign-off)
     - n/a
     - 0
     - local skew 0.28 ns; test_mode slew 1.51 ns fails
     - clock_skew.rst
   * - top-13
     - top
     - GDS: test_mode nets repaired after global routing
     - +0.754 (sign-off)
     - 0.00
     - +0.038 (sign-off)
     - n/a
     - 0
     - electrical passes
     - clock_skew.rst
   * - top-14
     - top
     - GDS: divider gate at the trunk's split
     - n/a
     - 0.00
     - n/a
     - n/a
     - 0
     - divider branch +0.113 ns, local skew 0.18 ns
     - clock_skew.rst
   * - tile-12
     - tile
     - whole sign-off with --record, then release: make signoff from an
       empty build
     - +0.668 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - 32 edges
     - 0 (DRC deck: 0)
     - 51.57%, IR 0.067%
     - release_signoff.rst
   * - top-15
     - top
     - whole sign-off with --record, then release: make signoff from an
       empty build
     - +0.753 (sign-off)
     - 0.00
     - +0.040 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - 83,396 cells over both levels, IR 0.090%
     - release_signoff.rst
   * - top-16
     - top
     - functional ECO trials on release 1.0's routed top (five rounds)
     - -0.22 to +0.758
     - 0.00
     - +0.032
     - n/a
     - 0
     - 202 to 603 cells added
     - eco_release_1_1.rst
   * - tile-13
     - tile
     - whole sign-off with --record on release 1.0's tile layout, with the
       release 1.1 testbench
     - +0.668 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - unchanged layout
     - release_1_1_signoff.rst
   * - top-17
     - top
     - whole sign-off with --record on the ECO layout
     - +0.753 (sign-off)
     - 0.00
     - +0.039 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - 250 cells added, 19 removed, none moved
     - eco_release_1_1.rst, release_1_1_signoff.rst
   * - tile-14
     - tile
     - release: make signoff from an empty build at c2f9080
     - +0.668 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to tile-13
     - release_1_1_signoff.rst
   * - top-18
     - top
     - release: make signoff from an empty build at c2f9080 (release 1.0's
       top rebuilt from 4af0fb8, then the ECO)
     - +0.753 (sign-off)
     - 0.00
     - +0.039 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to top-17; 83,609 cells over both levels, IR 0.100%
     - release_1_1_signoff.rst
   * - tile-15
     - tile
     - whole sign-off with --record at 6457b3e on a rebuild of release
       1.1's tile, with the testbench of release 1.1.1
     - +0.668 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - layout equal to release 1.1's; figures equal to tile-13
     - release_1_1_1_signoff.rst
   * - top-19
     - top
     - whole sign-off with --record at 4cfd427 on a rebuild at 6457b3e of
       release 1.1's ECO layout, with the testbench of release 1.1.1
     - +0.753 (sign-off)
     - 0.00
     - +0.039 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - layout equal to release 1.1's; figures equal to top-17
     - release_1_1_1_signoff.rst
   * - tile-16
     - tile
     - release: make signoff from an empty build at 4cfd427
     - +0.668 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to tile-15; layout equal to release 1.1's
     - release_1_1_1_signoff.rst
   * - top-20
     - top
     - release: make signoff from an empty build at 4cfd427 (release 1.0's
       top rebuilt from 4af0fb8, then the ECO)
     - +0.753 (sign-off)
     - 0.00
     - +0.039 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to top-19; 83,609 cells over both levels, IR 0.100%; layout equal to release 1.1's
     - release_1_1_1_signoff.rst
   * - tile-17
     - tile
     - GDS at 955ebc5, with the SRAM clock lead and a hold margin of
       0.08 ns; sign-off's slack, electrical and clocks checks only
     - +1.113 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - n/a
     - n/a
     - 389 hold buffers (1,743 in tile-16), 21,362 cells without fill
     - sram_clock_lead.rst
   * - top-21
     - top
     - full flow run of the present RTL on tile-17's views, SRAM clock lead,
       tiles' clock beside the clusters' buffers, hold margin 0.1 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 383 hold buffers; tile inputs missed hold by up to 0.100 ns after the tree
     - top_full_flow.rst
   * - top-22
     - top
     - as top-21 with the tiles' clock from the trunk's split; sign-off's
       slack, electrical, clocks and routing checks only
     - +0.426 (sign-off)
     - 0.00
     - +0.089 (sign-off)
     - n/a
     - 0 (router's check in sign-off)
     - 185 hold buffers
     - top_full_flow.rst
   * - top-23
     - top
     - as top-22 with a hold margin of 0.05 ns, at 3ebd19c; sign-off's slack,
       electrical, clocks and routing checks only
     - +0.451 (sign-off)
     - 0.00
     - +0.066 (sign-off)
     - n/a
     - 0 (router's check in sign-off)
     - 91 hold buffers (615 in top-20), 21,672 cells without fill; flat
       insertion 2.774 ns
     - top_full_flow.rst, hold_buffers_1_2.rst
