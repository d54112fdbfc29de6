Worst schedule
==============

The plan derives the longest schedule that a tile can run, and the interface
specification rests its claim that no register access can make a schedule
overrun on it (Data flow and rates in the design plan, Setup pacing in the
interface specification). The ``worst_schedule`` run of the pacing checks
builds that schedule as far as the testbench can, and the schedule monitor
measures each of its parts. The figures below come from ``make
pacing-checks`` on ``c6a2e1c`` (three-lane build, four-state simulator), and
were the same at ``aa8a89a`` and in Verilator at ``686db51``. Those
four-state runs had the bench's clocks rounded to the cell models' 10 ps
(a sample clock of 16,280 ps), because the bench did not yet set its own
timescale. The run at ``c290088``, with the bench at 1 ps and the sample
clock at 16,288 ps, gave the same schedules in every tile.

How the run builds it
---------------------

The sample clock runs at 16,288 ps, 225 ppm fast, so a buffer lasts 4,003.1
core cycles. All 20 channels are set up in idle tiles and started round the
tiles, and each is set up for its own start buffer so that all of them reach
their first code epoch in buffer 6. In that buffer every pass of every tile
dumps, and the step of each epoch is chosen so that the four tiles offer
their dumps in the same cycle in every pass.

The dump port serves the tiles round robin from the one after the tile it
served last. Tile 0's schedule report is the last one before the buffer, so
the port serves tiles 1, 2, 3 and 0 in that order in every pass, and tile 0
waits behind the three others five times. A tile falls behind by the waits
it has had, so the tile at place k of the order has its epoch
``675 - 21 * k * p`` steps into pass p, plus a trim of a few steps for the
swap cycles that updates and setup beats hold. The trims were found by
running the case with ``+schedule_trace`` and moving each tile's step by the
distance of its dump from tile 0's until all four met in every pass. Tile
0's first channel is drawn so that its first dump makes a cycle step, which
gives its update the third beat (word 16).

While that buffer's schedule runs, 140 strobes 30 cycles apart swap the
banks through its records, and seven context writes are aimed at tile 0's
swaps, each written as the monitor shows the tile starting a swap. The share
admits six, and the seventh waits for the next buffer. The run fails if tile
0's longest schedule has fewer than five dumps or waits fewer than 300
cycles for them, on any ``SCHEDULE_OVERRUN`` and on every check of the
testbench.

Terms
-----

.. list-table::
   :header-rows: 1

   * - term
     - plan
     - created
     - measured in tile 0
   * - five passes of 683 steps and their swaps of 36
     - 3,595
     - yes
     - 3,596 (schedule without dumps)
   * - waits behind the three other tiles' dumps
     - 5 x 63
     - in every pass
     - 5 x 64
   * - the tile's own dumps
     - 5 x 14
     - in every pass
     - 5 x 14
   * - update beats holding the swap after a dump
     - 5 x 3
     - first pass only
     - 3
   * - setup beats in the buffer holding swaps
     - 6
     - yes
     - 6
   * - setup beats just before the buffer holding its first swaps
     - 2
     - no
     - 0
   * - early swaps and strobes between records
     - 0
     - strobes only
     - 0 (140 swaps, no wait above 64)
   * - total
     - 4,003
     -
     - 3,995

The longest schedule of each tile, as the monitor read it from the schedule
reports, against the buffer period of 4,003 cycles:

.. list-table::
   :header-rows: 1

   * - tile
     - ``SCHEDULE_MAX`` (cycles)
     - dump waits
     - swap cycles held by updates
     - swap cycles held by setup beats
   * - 0
     - 3,995
     - 320
     - 3
     - 6
   * - 1
     - 3,682
     - 5
     - 11
     - 0
   * - 2
     - 3,778
     - 110
     - 2
     - 0
   * - 3
     - 3,883
     - 215
     - 2
     - 0

``SCHEDULE_OVERRUN`` stayed low and every record matched the model. The
run's lines:

.. code-block:: text

   worst_schedule tile 0 schedule 3995 of 4003 cycles
   worst_schedule SCHEDULE_MAX 3995, tile 0's longest schedule 5 dumps waiting 320 cycles, 6 swap cycles held by setup beats
   schedule monitor: tile 0 longest schedule 3995 cycles (5 passes, 5 dumps waiting 320, at most 64 each, holds 3 by updates and 6 by setup beats, 0 of them taken before it), 9 reports, 0 overruns
   1 setup commands waited for a share, the longest took 3114 cycles

Terms that were not created
---------------------------

The updates of tile 0's dumps hold its swap only in the first pass. Updates
arrive about 20 cycles after the dump is taken, so they meet the next swap
only if the epoch lies in the last few steps of the pass (step 675 of 683
here). Tile 0
falls 64 cycles a pass behind tile 1, so to meet tile 1's dump its epochs
must come 64 steps earlier in each pass than tile 1's, which is at most 682.
From the second pass on, tile 0's epoch is therefore too early for its
updates to reach the swap. No arrangement of one dump per tile and pass
gives both terms after the first pass, so 12 of the plan's 15 cycles of
update holds cannot be had together with the waits.

The two setup beats taken in the last two cycles before a buffer start
cannot hold a swap of the new schedule in this RTL. A beat is written into
the context in the cycle after the tile takes it, that is, in the cycle
before or the cycle of the tiles' first word. The tile registers the buffer's
completion, begins the schedule in the next cycle and makes its first
context read in the cycle after that. The ``late_beats`` run shows it: its
ENABLE's two beats come in those two cycles, and the monitor counts no swap
cycle held by them, while the six beats after the buffer start hold six.

An early swap adds nothing, as it uses the cycle between records that a
strobe's swap uses. None was made in the worst buffer, because the
testbench's bank model cannot place 20 records of one buffer around an
early swap. The strobes make a swap at most record boundaries of that
buffer, and no tile waited more than 64 cycles for a dump.

The derivation
--------------

Two of the plan's terms are one cycle short of what the RTL does, and one
is two cycles long:

- A tile waits 64 cycles behind three other dumps, not 63, because the dump
  port grants a dump in the cycle after it is offered. A lone dump costs its
  tile 15 cycles (1 + 14), which the schedule run measures as the cost of a
  dump and the plan reads as 14 plus an update hold.
- A schedule of five passes without dumps reports 3,596 cycles, one more
  than 5 x (683 + 36).
- The 2 setup beats just before a buffer hold nothing, as shown above.

With the measured values, the sum of the terms is 3,596 + 5 x (64 + 14 + 3)
+ 6 = 4,007 cycles, four more than the shortest buffer period. So the
derivation does not prove that no schedule overruns. It stays in as a listed
miss. The sum is not reached, because the waits and the update holds cannot
meet after the first pass, and the longest schedule that the testbench could
make is 3,995 cycles, 8 cycles inside the period. Neither the run nor any
other showed an overrun, and the RTL is unchanged.

The overrun check was seen to fail once: the same run with the sample clock
at 16,240 ps (a buffer of 3,991 cycles, far outside the specified tolerance)
ended with

.. code-block:: text

   BENCH FAIL 266672000 worst_schedule: tile 0 reported a schedule overrun (3995 cycles)
   BENCH FAIL 268979000 worst_schedule: STATUS after the worst buffer's strobes reads 0000000b, expected 00000003 (mask 000000ff)

Not checked
-----------

Only the three-lane build was run, and the aims hold only for its timing.
Only one order of the dump port was tried, the one that the last schedule
report sets. A flush in the middle of a schedule, which the specification
bounds at 4,009 cycles, is in no run.
