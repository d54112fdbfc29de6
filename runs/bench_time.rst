Bench run time
==============

In the release 1.1 sign-off (``c2f9080``) the twelve runs of the top's
bench took 68.8 s together, against the 40 s that the sign-off command asks
for, and the tile's branch coverage had fallen from 96.37 % in release 1.0
(``4af0fb8``) to 95.34 %. This record covers the cut of the run time and the
tile's coverage. Only the testbench, the case generator and the cases and
the tile's list of runs changed. The RTL and the layouts did not.

Cause
-----

A profile of the sign-off command's build (the boundary and regmap runs under
callgrind) shows that the simulator spends about half of its time in the 96
sum accumulators, which it evaluates at every ``clk`` edge whether the tiles
work or idle. A run's time follows its core cycles (about 48 us a cycle in
the release run), and the release run's logs show 141 to 177 us of
simulated time a second whatever the run did. The early_swap run took
564,267 cycles (4.7 ms) because it needs four banks at least 112,000 cycles
old, one per early swap case, and every case ends with a swap that opens a
young bank. Its three old banks were each aged in a stopped stream of about
105,000 cycles, and about six buffers of stream ran between the first
bank's early swap and the opening of the next.

Each time step inside a core cycle adds its own evaluation of the design's
triggers. The port monitors had two steps of their own, 0.5 and 0.6 ns after
the edge.

Fix
---

The monitors are sampled in the share ledger's step, 0.2 ns after the edge.
Two steps fewer a cycle took 6.6 % off the simulator's instructions in the
boundary run (4,720 to 4,409 million), counted on a scratch build that put
the ledger and the monitors in one step 0.5 ns after the edge.

The early_swap run's cases are chained: the first old bank is opened half a
buffer after the absorbed scan, the setups of the old banks' channels are
written while the first bank ages, the second absorbed scan follows its
check at once and the run ends one scan earlier. It now takes 525,079
cycles with the same cases, records and checks.

A try at moving the monitors and the share ledger to the falling ``clk``
edge was dropped, because a strobe that the bench raises after the falling
edge and lowers after the next rising one was missed (``irq rose without an
epoch strobe`` in eleven of the twelve runs), and its workload run was no
faster than the committed bench's on the same machine.

The tile's runs lost two branches in release 1.1: the epoch lane of a
wrapping code (``code_generator.sv:175``) and the scheduler's counter restart
after an epoch on lane 0 (``pass_scheduler.sv:232``), found by comparing the
tile's ``uncovered.txt`` of release 1.1 with that of a coverage run at
``4af0fb8`` in a scratch worktree. The tile's bench now also runs the
overrun run, which reaches both and four branches of a cut schedule.

Results
-------

Before is the release 1.1 release run at ``c2f9080``. After is ``signoff run
signoff/tracker.toml --only design,bench,coverage,mutants -j 4`` and the same
for ``signoff/correlator_tile.toml``, at ``ee0a70f`` after the last merge of
main (out folders ``build/so_top3`` and ``build/so_tile3``):

.. code-block:: text

   tracker
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  bench        16 of 16 items passed, 267 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 494 s
           note: survivor 1 (all): rtl/pass_scheduler.sv:339: 'channel_start[index] && !begin_schedule' stuck at 1 ...
   correlator_tile
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  bench        6 of 6 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 327 s

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - after
   * - top
     - the runs' time (``rtl_simulation_s``)
     - 68.8 s
     - 43.9 s
   * - top
     - early_swap run
     - 27.4 s, 564,267 cycles
     - 16.5 s, 525,079 cycles
   * - top
     - lines
     - 100 % (1,287 of 1,287)
     - 100 % (1,287 of 1,287)
   * - top
     - branches
     - 99.66 % (592 of 594)
     - 99.66 % (592 of 594)
   * - top
     - mutants, all
     - 29 of 30, 1 proved equivalent
     - 29 of 30, 1 proved equivalent
   * - top
     - mutants, control
     - 20 of 20
     - 20 of 20
   * - tile
     - the runs' time
     - 10.7 s (two runs)
     - 8.2 s (three runs)
   * - tile
     - lines
     - 96.64 % (403 of 417)
     - 99.04 % (413 of 417)
   * - tile
     - branches
     - 95.34 % (184 of 193)
     - 98.45 % (190 of 193)
   * - tile
     - mutants, all
     - 29 of 30, 2 set aside
     - 29 of 30, 2 set aside
   * - tile
     - mutants, control
     - 19 of 20
     - 19 of 20

The same survivors as in release 1.1 remain (the scheduler's start flag at
the top, the chip select and the sum load enable in the tile), which
``tests/proofs`` showed to change no output on the same RTL (not rerun
here). The same runs took 48 s at ``5f239bc`` and 59 s at ``ecff110``
(early_swap 18.2 s and 19.9 s, the tile's runs 12.4 s at ``ecff110``), and
before the cut 67 s at ``dd62952``. The load of the shared machine moves the
runs' time by a third, more than the cut did. The time
of each run is in the testbench's description (Run time). The top's
uncovered branches are the same two as before, a schedule report that waits
for an idle dump port and a front step of the loop engine that waits for its
next beat.

Release 1.1.1 runs
------------------

The testbench did not change after ``ee0a70f``. On the machine of the
release 1.1.1 runs (an Intel Xeon at 2.0 GHz, 15 cores) the twelve runs
took longer than in the table above, with the same core cycles:

.. list-table::
   :header-rows: 1

   * - run
     - the twelve runs
     - early_swap
   * - whole sign-off with ``--record`` at ``6457b3e``, ``-j 14``, the
       runs beside the other checks (``rtl_simulation_s``)
     - 66.3 s
     - 26.9 s
   * - the same build's runs one after another on the otherwise idle
       machine (processor time that Verilator prints)
     - 64.5 s
     - 23.7 s
   * - release run at ``4cfd427`` (``rtl_simulation_s``)
     - 62.1 s
     - 20.8 s

That is about 21,000 core cycles a second. The eleven runs besides
early_swap hold 850,314 core cycles and took 40.7 s one after another, so
on this machine the 40 s would be missed even with no early_swap run. The
tile's three runs took 12.0 s in its record run. Each run's time is in the
testbench's description (Run time).

Not reached
-----------

The runs stay above the 40 s that the sign-off command asks for, at 44 s
to 59 s in three sign-off runs at ``ee0a70f`` and the commits before it,
and at 65 s to 66 s on the release 1.1.1 runs' machine. The four bank ages of the early_swap run
alone are about 466,000 core cycles, 15 s to 23 s at the speeds measured
here, and the other runs are set by the buffers in
which their channels dump. Below 40 s a case would have to go, or a run
would have to leave the sample clock's range. Neither was done.

The strobes of the early_swap run's old banks keep their offsets after the
buffer starts (82 and 113 cycles) and moved 31,192 cycles earlier. A scratch
build with a probe on the result store, not committed, showed in the chained
run that they still meet their records: the strobe sampled at edge 393,933
falls in the leading channel's record and its swap waits to edge 393,945,
where the trailing channel's second record is due, and the last strobe,
sampled at edge 516,967, makes the strobe's swap at edge 516,968 with no
early swap. The run at ``ee0a70f`` aims them at the same cycles, and with the pacing
checks' file list in the four-state simulator the early_swap run passes at
``ee0a70f`` with the same aims (``checked 18 records of 19 expected, 0
missing``, ``BENCH PASS``). The strobe
at the early swap's own edge is in the strobe_edge run of the pacing checks,
outside the sign-off's bench.

The monitor change moves the sampling of ``irq``, ``epoch_strobe`` and
``rst_n`` from 0.5 to 0.2 ns after the edge. A write that falls between the
two (the bench's steps on the sample clock drift against ``clk``, and a few
writes come 0.5 ns after an edge) is now seen a cycle later. A strobe is
held until 1 ns after the next edge, so none is missed, and a cycle is small
against the 80 that the strobe check allows. To see the moved strobe check fail, the early_swap run of the
``ecff110`` build was run on a scratch copy of its cases without the two
``OP_EARLY_WINDOW`` operations, so that the early swaps raise ``irq`` with no
strobe and no window open:

.. code-block:: text

   BENCH FAIL 1202526000 early_swap: irq rose without an epoch strobe
   BENCH FAIL 1 errors

The other moved checks (``irq`` unknown, ``irq`` high in a core reset) were
not made to fail.
