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
   * - 1.3.1
     - ``72389c6``
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from an empty
       build in a fresh work tree at that commit: SIGNOFF PASS at both
       levels, every project check passed (tile 7 of 7, top 9 of 9), make
       exited with 0; power and the top's control mutants are listed in
       ``signoff/pending`` (release_1_3_1.rst)
   * - 1.3
     - ``0d7de32``
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from an empty
       build in a fresh work tree at that commit: SIGNOFF PASS at both
       levels, every project check passed (tile 7 of 7, top 8 of 8), make
       exited with 0; power and the top's control mutants are listed in
       ``signoff/pending`` (release_1_3_signoff.rst)
   * - 1.2.1
     - ``4e8036e``
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from an empty
       build in a fresh work tree at that commit: SIGNOFF PASS at both
       levels, every project check passed (tile 6 of 6, top 7 of 7), make
       exited with 0; power and mutant misses are listed in
       ``signoff/pending`` (release_1_2_1_signoff.rst)
   * - 1.2
     - ``3f5665a``
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build in a
       fresh work tree at that commit: SIGNOFF PASS at both levels, two of
       the top's project checks failed, and missed targets are listed in
       ``signoff/pending`` (release_1_2_signoff.rst)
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

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 mends four defects of release 1.3's RTL found at the ports
and lays both levels out again from the RTL (release_1_3_1.rst).

- An epoch whose wrap falls on the last addition of a pass is dumped in
  that pass, and every issue of a pass's first step restarts the sample
  read. The model follows, and the tile's bench gains pass_end_epoch, also
  run at two lanes by ``make two-lane-checks`` (run record "Epochs at the
  end of a pass").
- The AXI slave takes the core's reset state through a synchronizer on
  ``axi_clk``, its address readies fall at the assertion of ``rst_n``, and
  ``scripts/reset_crossings`` checks that every core value enters the AXI
  side through one flop (reset_crossings_1_3.rst). The resets run asserts
  ``rst_n`` 40 times under back-to-back traffic.
- A command with no beat passes the share check, and the pacing case
  idle_state_write checks a loop state write after a start sequence.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the function at both levels and lays both out again from
the RTL.

- The tile's swap engine has the context port whenever it asks, and update
  and setup beats that meet a swap wait in holds in the tile. The worst
  schedule is 3,986 cycles term by term, 17 inside the shortest buffer
  period, and the pacing checks' worst_schedule run reaches it exactly and
  fails on release 1.2.1's RTL at 3,995 (``runs/worst_schedule_1_3.rst``).
  Seven pacing cases that were in no run are now in CI
  (``runs/pacing_cases_1_3.rst``).
- Every clock gate opens on ``scan_en``, and a scan capture run checks a gate
  of each kind at each level (``runs/scan_capture_1_3.rst``).
- The clock-route report measures trunk spacing and takes pin access by
  layer within a measured 3.7 um (``runs/clock_route_1_3.rst``).
- boundary_races gains a strong stream, a burst whose lost swaps follow a
  record and the dropped-record check again, and the tile's bench gains
  held_updates (``runs/bench_cases_1_3.rst``).
- The tile is laid out in 250 rows, and the top's largest gated branches
  hang lower on the trunk (``runs/release_1_3_layouts.rst``).

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 keeps release 1.2's RTL and tile and lays out the top again.

- The top's logic stays in the centre column by hard placement blockages over
  the tile columns, which every placement, repair and ECO step honours, and
  each east and west signal port gets two fixed repeaters in its channel
  (``runs/top_channels_1_2_1.rst``). The channel sweep is gone.
- Every trunk piece is held to the trunk rule by a repair after detailed
  routing that blocks each piece off the rule and routes its net again
  (``runs/trunk_pieces_1_2_1.rst``).
- The top's hold buffers fell from 847 to 51. The repair pads only endpoints
  under the margin, the chains are stitched again by clock branch after the
  tree, and the tiles' clock buffers hang one stage higher
  (``runs/hold_terms_1_2_1.rst``).
- The run boundary_races takes the boundary run's place and catches two of
  release 1.2's mutant survivors, and three more proofs join
  ``tests/proofs/prove_mutants.py``.

Release 1.2
~~~~~~~~~~~

Release 1.2 recovers power and area without changing what the design does.
Register groups that load rarely are clocked through clock gates, each SRAM
is clocked ahead of the registers that feed it, the hold margin of each level
is set from measured figures, the tile's outline is sized again to 52%
utilization, and the top is a full flow run of the RTL. Both levels'
synthesized netlists are proved to give release 1.1.1's results at their
ports (``runs/release_1_2_layouts.rst``).

Release 1.1.1
~~~~~~~~~~~~~

Release 1.1.1 has the RTL, constraints, flow scripts and layouts of release
1.1. At release 1.1.1, ``make compare-release`` built both levels of release
1.1 from its commit and compared them with the tree's build: the DEF and netlists of
both levels and the tile's LEF and timing views were equal byte for byte,
and the GDS of both levels shape for shape (``strmcmp``); the same
comparison fails on release 1.0's top (``runs/release_1_1_1_signoff.rst``).
Only the testbench's checks, the project's scripts and make targets, CI,
documents and records changed:

- The share of setup beats is checked in CI. ``make pacing-checks`` binds the
  beat and schedule monitors into an RTL run of the pacing case and three
  runs of its own, prints one line a run and ``PACING CHECKS PASS`` or
  ``FAIL``, and fails on a copy of the RTL with a share of 7 and on release
  1.0's loop engine (``runs/pacing_checks.rst``). The sign-off's bench keeps
  no reference into the design.
- The worst_schedule run of the pacing checks forces as many terms of the
  plan's worst-schedule derivation at once as the testbench can, at the
  shortest buffer period of 4,003 cycles: the longest schedules are 3,995,
  3,682, 3,778 and 3,883 cycles in tiles 0 to 3, with no overrun
  (``runs/worst_schedule.rst``). The late_beats run holds the 6 + 2 beat
  case of review case R42 and the strobe_edge run R52's strobe edge at the
  early swap's own ``clk`` edge. The derivation itself does not hold term by
  term (see Known weaknesses).
- The design review's "covered by" entries name only what each run checks,
  and the items that no run reaches are listed there.
- The tile's sign-off bench also runs the overrun run, which brings the
  tile's coverage to 99.04% of lines and 98.45% of branches (96.6% and 95.3%
  in release 1.1). The early_swap run is chained (525,079 core cycles
  instead of 564,267) and the port monitors share the share ledger's time
  step (run record Bench run time). The early_swap run also passes in the
  four-state simulator, with the bench's own timescale
  (``runs/four_state_early_swap.rst``).
- Census records for a later recovery of area and power, with no change to
  the layouts: every hold buffer of both levels by the endpoint it serves
  (``runs/hold_buffers.rst``, ``make hold-census``) and the workload power by
  kind of cell and by unit (``runs/power_breakdown.rst``, ``make
  power-breakdown``).
- The comment on ``[frozen]`` in ``signoff/tracker.toml`` counts the ECO's
  eight new leaf inverters and gives each group of exceptions its reason.
  What the check judges did not change.

Release 1.1
~~~~~~~~~~~

Release 1.0 left one timing rule to software (review case R37): while a
tile's channels ran, software was to send that tile at most 8 setup beats per
buffer, since each beat can hold one of the tile's context swaps for a cycle
and the worst schedule keeps 8 cycles in hand. A driver that writes a command,
polls ``STATUS`` bit 5 and writes the next at once breaks that rule, and a
worst-case schedule would then overrun and its channels slip a buffer. Release
1.1 moves the rule into hardware.

- The loop engine paces setup commands (Setup pacing in the interface
  specification). Each running tile takes at most 6 setup beats per buffer,
  renewed at each buffer start or 4,096 cycles after the last renewal, and a
  command beyond the share waits with ``STATUS`` bit 5 high. A command now
  completes within 4,300 cycles of ``clk`` (35.8 us) instead of 200.
- A dump is no longer held back behind a setup command under way (review case
  R40), and the share is 6 rather than 8 because a beat just before a buffer
  start can hold the first swap of the next schedule (R42). The review of the
  change is R40 to R51 in the design review.
- Only the top's loop engine changed, so the change went into release 1.0's
  routed top as a functional ECO (``make top-eco``, record
  ``runs/eco_release_1_1.rst``): 250 cells added, 19 removed, none moved, and
  the outline, pins, pin order, clock tree and placement of release 1.0 kept
  apart from the listed exceptions, which the sign-off's ``[frozen]`` check
  judges. The new flops are scan flops in chain 5, now 1,063 flops long.
- The testbench has a pacing run, and its early swap run now covers a strobe
  edge in the early swap's own cycle, an early swap with ``irq`` high and a
  strobe's swap waiting in an old bank (``runs/setup_pacing_bench.rst``).
  ``make pacing-checks`` adds the share count, a dump under a command, the
  6 + 2 beats, the strobe edges of R52 and the worst schedule
  (``runs/pacing_checks.rst``).

Pins, views and outline are those of release 1.0. ``doc/integration.rst``
says what software and the parent see differently.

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
   * - tile-18
     - tile
     - GDS of the first gated RTL (195 new gated flops) with the SRAM clock
       lead; sign-off's slack, clocks and power checks only
     - +1.102 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - n/a
     - 468 hold buffers; power 22.998 mW
     - release_1_2_layouts.rst
   * - tile-19
     - tile
     - as tile-18 with the sums' high parts, the window, the phases and the
       fraction gated (35 gates over 1,065 flops)
     - +1.050 (sign-off)
     - 0.00
     - +0.047 (sign-off)
     - n/a
     - n/a
     - 410 hold buffers; power 20.913 mW; 50.85% utilization
     - release_1_2_layouts.rst
   * - tile-20
     - tile
     - as tile-19 in 243 rows (1,248 x 941.1 um), one lead stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lead 0.70 ns, 526 hold buffers, 52.05% utilization
     - release_1_2_layouts.rst
   * - tile-21
     - tile
     - as tile-20 with two lead stages
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lead 0.81 ns, 450 hold buffers
     - release_1_2_layouts.rst
   * - tile-22
     - tile
     - as tile-20 with a lead of 0.9 ns and three stages; whole sign-off with
       ``--record`` at 5082f69
     - +1.229 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - 0
     - 0 (DRC deck: 0)
     - 382 hold buffers; power 21.160 mW; 51.93% utilization
     - release_1_2_layouts.rst
   * - top-24
     - top
     - full flow run of the first gated RTL on tile-19's views, every gate on
       the trunk's split; sign-off's clocks, electrical, slack and power
     - +1.026 (sign-off)
     - 0.00
     - +0.013 (sign-off)
     - n/a
     - n/a
     - split drives 37 pins (limit 8); AXI port skew 0.693 ns; 970 hold
       buffers; the top's own cells 7.281 mW
     - release_1_2_layouts.rst
   * - top-25 to top-32, top-34
     - top
     - the gates hung at other levels of the trunk (table in the record)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 741 to 3,653 hold buffers
     - release_1_2_layouts.rst
   * - top-33
     - top
     - full flow run of release 1.2's RTL on tile-22's views, gates hung by
       size below the trunk's split; whole sign-off with ``--record`` at
       3f5665a
     - +0.688 (sign-off)
     - 0.00
     - +0.054 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - 847 hold buffers; power 93.570 mW (own cells 8.932 mW); IR 0.078%;
       flat insertion 3.121 ns
     - release_1_2_layouts.rst
   * - tile-23
     - tile
     - release: make signoff from an empty build at 3f5665a
     - +1.229 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to tile-22
     - release_1_2_signoff.rst
   * - top-35
     - top
     - release: make signoff from an empty build at 3f5665a
     - +0.688 (sign-off)
     - 0.00
     - +0.054 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to top-33; floorplan and clock-route checks failed
     - release_1_2_signoff.rst
   * - top-36
     - top
     - full flow run of release 1.2's RTL on tile-22's views, hold repair
       padding only endpoints under the margin
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 278 hold buffers (205 after the tree, 73 at global routing)
     - hold_terms_1_2_1.rst
   * - top-37
     - top
     - as top-36 with the chains stitched again by clock branch after the
       tree; sign-off's slack, electrical and clocks
     - +0.881 (sign-off)
     - 0.00
     - +0.051 (sign-off)
     - n/a
     - n/a
     - 171 hold buffers; scan shift class 2
     - hold_terms_1_2_1.rst
   * - top-38
     - top
     - as top-37 with the tiles' clock buffers on the split's input;
       sign-off's slack, electrical and clocks
     - +1.033 (sign-off)
     - 0.00
     - +0.087 (sign-off)
     - n/a
     - n/a
     - 26 hold buffers; flat insertion 2.711 ns; floorplan check failed
       as in top-33
     - hold_terms_1_2_1.rst
   * - chan-1 to chan-8
     - top
     - a fence, then hard blockages with port repeaters, on release 1.2's
       flow; chan-8 with sign-off's slack, electrical, clocks and placement
     - +0.302 (sign-off, chan-8)
     - 0.00
     - +0.073 (sign-off, chan-8)
     - 3,788
     - 0
     - floorplan check passed; 900 hold buffers
     - top_channels_1_2_1.rst
   * - trunk-1 to trunk-9
     - top
     - trunk pieces traced and the repair after detailed routing, on release
       1.2's flow; trunk-9 with sign-off's routing, clocks and slack
     - +0.688 (sign-off, trunk-9)
     - 0.00
     - +0.054 (sign-off, trunk-9)
     - n/a
     - 0 (DRC deck: off-grid Metal1 pins inside the kit's SRAM cells,
       with the tile checked flat)
     - no trunk piece off the rule
     - trunk_pieces_1_2_1.rst
   * - top-39
     - top
     - top-38's changes merged with the blockages and port repeaters;
       sign-off's slack, electrical, clocks and placement
     - +0.566 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - 3,904
     - n/a
     - 52 hold buffers; one SRAM read data pin at 65.73 fF (limit 64)
     - release_1_2_1_layouts.rst
   * - top-40
     - top
     - as top-39 with a capacitance margin of 20%
     - +0.488 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - 3,972
     - n/a
     - 51 hold buffers; clock-route report failed (5 pieces)
     - release_1_2_1_layouts.rst
   * - top-41, top-42
     - top
     - as top-40 with the trunk repair, three narrow rounds (top-41), then
       widening rounds (top-42, 6 threads)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 trunk pieces left (top-41), none (top-42)
     - release_1_2_1_layouts.rst
   * - tile-24
     - tile
     - whole sign-off with ``--record`` on tile-22's layout, testbench of
       release 1.2.1
     - +1.229 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to tile-22; mutants 28 of 30 and 19 of 20
     - release_1_2_1_signoff.rst
   * - top-43
     - top
     - full flow run at 8 threads at c910550 on tile-22's views; whole
       sign-off with ``--record``
     - +0.488 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - 4,158
     - 0 (DRC deck: 0)
     - 51 hold buffers; power 93.484 mW; IR 0.075%; flat insertion
       2.738 ns; mutants 29 of 30 and 18 of 20
     - release_1_2_1_layouts.rst, release_1_2_1_signoff.rst
   * - tile-25
     - tile
     - release: make signoff from an empty build at 4e8036e
     - +1.229 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - figures equal to tile-24
     - release_1_2_1_signoff.rst
   * - top-44
     - top
     - release: make signoff from an empty build at 4e8036e
     - +0.488 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - 4,158
     - 0 (DRC deck: 0)
     - final.def equal to top-43's; every project check passed
     - release_1_2_1_signoff.rst
   * - tile-26
     - tile
     - GDS at d63a2cd's RTL in release 1.2's outline (243 rows)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.54% utilization
     - release_1_3_layouts.rst
   * - tile-27
     - tile
     - GDS in 250 rows (1,248 x 967.56 um); partial sign-off
     - +0.885 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - n/a
     - 0
     - 52.04% utilization; clock-route report failed on one Metal3 piece
     - release_1_3_layouts.rst
   * - tile-28
     - tile
     - GDS with the trunk repair after detailed routing, at f333bbf; whole
       sign-off without ``--record``
     - +0.885 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - 224 hold buffers; power 21.614 mW; every item passed but the record
       (figures against release 1.2.1's)
     - release_1_3_layouts.rst
   * - top-45
     - top
     - GDS on tile-27, largest gates on the split's input; partial sign-off
     - +1.029 (sign-off)
     - 0.00
     - +0.063 (sign-off)
     - n/a
     - 0
     - 85 hold buffers; clock skew report failed on two gated branches
     - release_1_3_layouts.rst
   * - top-46
     - top
     - GDS on tile-27 at 4 threads, largest gates on the split
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 269 hold buffers
     - release_1_3_layouts.rst
   * - top-47
     - top
     - GDS on tile-27 at 4 threads, largest gates one buffer lower
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72 hold buffers; prompt gate 0.323 ns early
     - release_1_3_layouts.rst
   * - top-48
     - top
     - GDS on tile-28, largest gates two buffers lower
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 219 hold buffers
     - release_1_3_layouts.rst
   * - top-49
     - top
     - GDS on tile-28, capture gate on the split's input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 77 hold buffers; capture gate 0.341 ns early
     - release_1_3_layouts.rst
   * - top-50
     - top
     - GDS on tile-28 at 5de649d, capture gate one buffer lower, the others
       two; whole sign-off without ``--record`` (stopped after gatesim)
     - n/a
     - 0.00
     - n/a
     - 2,590
     - 0
     - 77 hold buffers; 7 of 7 project checks; gatesim failed on the
       test-mode test (fixed in the bench)
     - release_1_3_layouts.rst
   * - tile-29
     - tile
     - whole sign-off with ``--record`` on tile-28, at a49de61
     - +0.885 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF PASS 29; power 21.614 mW; IR 0.067%; mutants 29 of 30 and
       20 of 20; coverage 99.21% and 99.05%
     - release_1_3_signoff.rst
   * - top-51
     - top
     - whole sign-off with ``--record`` on top-50, at a49de61
     - +0.982 (sign-off)
     - 0.00
     - +0.022 (sign-off)
     - 2,590
     - 0 (DRC deck: 0)
     - SIGNOFF PASS 30; power 95.107 mW; IR 0.065%; mutants 29 of 30 and
       19 of 20; flat insertion 2.666 ns
     - release_1_3_signoff.rst
   * - tile-30
     - tile
     - release: make signoff from an empty build at 0d7de32
     - +0.885 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - final.def equal to tile-28's; figures equal to tile-29
     - release_1_3_signoff.rst
   * - top-52
     - top
     - release: make signoff from an empty build at 0d7de32
     - +0.982 (sign-off)
     - 0.00
     - +0.022 (sign-off)
     - 2,590
     - 0 (DRC deck: 0)
     - final.def equal to top-50's; every project check passed
     - release_1_3_signoff.rst
   * - tile-31
     - tile
     - GDS at 0e97951 (mended RTL); whole sign-off without ``--record``
     - +0.689 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF FAIL on record only (setup moved from +0.885); power 21.291 mW; mutants 29 of 30 and 20 of 20
     - release_1_3_1.rst
   * - top-53
     - top
     - GDS on tile-31 at 0e97951; whole sign-off without ``--record``
     - +0.865 (sign-off)
     - 0.00
     - +0.076 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF FAIL on levels and record only; power 94.207 mW
     - release_1_3_1.rst
   * - top-54
     - top
     - GDS on tile-31 at bd9a51f (address registers follow a waiting request)
     - +0.688
     - 0.00
     - n/a
     - n/a
     - 0
     - reset crossing check passes
     - release_1_3_1.rst
   * - tile-32
     - tile
     - make signoff with ``--record`` at 5ff79f3
     - +0.689 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF PASS 29; final.def equal to tile-31's; the top's half stopped
     - release_1_3_1.rst
   * - top-55
     - top
     - GDS on tile-32 at 5ff79f3, sign-off with ``--record``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings failed: synthesis folded rst_n into the core reset's bypass logic (305 pins); stopped
     - release_1_3_1.rst
   * - top-56
     - top
     - GDS at edda8e7, bypasses as kept kit multiplexers
     - +0.839
     - 0.00
     - n/a
     - n/a
     - 0
     - sign-off's crossings item passes
     - release_1_3_1.rst
   * - tile-33
     - tile
     - make signoff with ``--record`` at 3d2cf2d
     - +0.689 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF FAIL: the testbench did not build (no model of the multiplexer cell in the tile's files)
     - release_1_3_1.rst
   * - top-57
     - top
     - GDS on tile-33 at 3d2cf2d, sign-off with ``--record``
     - +0.780 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF FAIL on levels only; clock-route project check failed on one 0.14 um piece beside the loop state SRAM
     - release_1_3_1.rst
   * - top-58
     - top
     - top-57 with trunk repair margins of 16 and 32 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46 trunk pieces off the rule; not taken
     - release_1_3_1.rst
   * - top-59
     - top
     - top-57 with narrow pieces blocked on both trunk layers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 piece off the rule (clk_split, same SRAM edge); not taken
     - release_1_3_1.rst
   * - top-60
     - top
     - top-57 with narrow pieces blocked along the macro's edge on both layers
     - +0.839
     - 0.00
     - n/a
     - n/a
     - 0
     - every trunk piece on the rule after one round
     - release_1_3_1.rst
   * - tile-34
     - tile
     - make signoff with ``--record`` at 53be793
     - +0.689 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF PASS 29; power 21.291 mW; IR 0.074%; mutants 29 of 30 and 20 of 20; coverage 99.22% and 99.07%; 7 of 7 project checks
     - release_1_3_1.rst
   * - top-61
     - top
     - GDS on tile-34 at 53be793, sign-off with ``--record``
     - +0.780 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - SIGNOFF PASS 30; power 93.973 mW; IR 0.068%; mutants 30 of 30 and 19 of 20; flat insertion 2.684 ns; 9 of 9 project checks; 18 hold buffers
     - release_1_3_1.rst
   * - tile-35
     - tile
     - release: make signoff from an empty build at 72389c6
     - +0.689 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - final.def equal to tile-34's; figures equal to tile-34
     - release_1_3_1.rst
   * - top-62
     - top
     - release: make signoff from an empty build at 72389c6
     - +0.780 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - n/a
     - 0 (DRC deck: 0)
     - final.def equal to top-61's; every project check passed
     - release_1_3_1.rst
