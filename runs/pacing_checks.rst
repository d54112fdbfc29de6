Pacing checks
=============

The setup pacing's share (no running tile takes more than 6 setup beats in a
buffer) was counted only by the beat monitor in runs by hand, and the edge
cases of the pacing and of R52 were run only outside the committed runs.
``make pacing-checks`` now builds the testbench with the beat monitor and a
schedule monitor bound into the RTL (``tb/pacing_bind.sv``) and runs four
runs, none of them among the sign-off's twelve. CI runs it as its own step.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``pacing``
     - the committed pacing run, now with its share counted in every buffer
   * - ``late_beats``
     - a dump offered under an ENABLE (R40), and an ENABLE with both
       beats in the last two cycles before a buffer start followed by six
       beats aimed at the new schedule's swaps (R42)
   * - ``strobe_edge``
     - strobe edges first sampled at an early swap's own ``clk`` edge and at
       the next one (R52)
   * - ``worst_schedule``
     - the longest schedule that the testbench can make, at the shortest
       buffer period (run record "Worst schedule")

A run passes when the simulator exits 0, its last ``BENCH`` line is ``BENCH
PASS``, no ``BENCH FAIL`` line was printed, the beat monitor's summary shows
no beat past the share, all four tiles' schedule summaries show reports and
no overrun, and the run's own aim lines are there. The monitors fail the run
themselves on a beat past the share of a paced tile and on an overrun flag
in any schedule report. ``scripts/pacing_checks.py`` reads the logs and ends
with one line, ``PACING CHECKS PASS`` or ``PACING CHECKS FAIL``, and the make
target fails with it. A run that cannot start, times out or leaves no log
fails the same way.

Results
-------

On ``c6a2e1c`` all four runs pass, in 17 s together with the builds (each
run compiles the design anew) on a shared machine:

.. code-block:: text

   pacing          PASS (5.0 s)
   late_beats      PASS (2.2 s)
       late_beats dump under a command taken after 1 cycle
       late_beats aim hit: 1 cases, at most 6 swap cycles of a schedule held by setup beats, 0 of them by beats taken before it began
   strobe_edge     PASS (6.8 s)
       strobe_edge aim hit at offset 0
       strobe_edge aim hit at offset 1
   worst_schedule  PASS (3.0 s)
       worst_schedule tile 0 schedule 3995 of 4003 cycles
   PACING CHECKS PASS: 4 runs, 17 s

.. list-table::
   :header-rows: 1

   * - run
     - most setup beats of a running tile in a buffer
     - longest schedule (cycles)
   * - ``pacing``
     - 6
     - 3,735
   * - ``late_beats``
     - 6
     - 3,597
   * - ``strobe_edge``
     - 2
     - 729
   * - ``worst_schedule``
     - 6
     - 3,995

Failures on bad inputs
----------------------

The checks were run on ``686db51`` on scratch copies of the RTL that the
make target writes under ``build/`` (never into ``rtl/``), with ``SIM`` set
to two threads while another build ran:

.. code-block:: sh

   make pacing-checks PACING_RTL=share7        # SETUP_SHARE of the loop engine set to 7
   make pacing-checks PACING_RTL=release-1.0   # loop_engine.sv and tracker.sv of 4af0fb8

With a share of 7, pacing and late_beats fail on the beat monitor, and the
target fails:

.. code-block:: text

   pacing          FAIL (1.8 s): 9 BENCH FAIL lines, first: BENCH FAIL 171429000 pacing: tile 0 took setup beat 7 (word 22) of its share of 6, renewal 6; ...
       beat monitor: share 6, 9 renewals, most setup beats of a running tile in a buffer 7, 4 past the share, ...
   late_beats      FAIL (1.5 s): 3 BENCH FAIL lines, first: BENCH FAIL 264386000 late_beats: tile 1 took setup beat 7 (word 23) of its share of 6, renewal 8; ...
   strobe_edge     PASS (7.1 s)
   worst_schedule  PASS (1.9 s)
   PACING CHECKS FAIL: 2 of 4 runs failed (pacing late_beats), 12 s

The worst_schedule run does not fail there, since its seventh command finds
no swap left in the schedule and goes to the next buffer whatever the share.
With the loop engine of release 1.0, three runs fail: pacing and
worst_schedule on tile 0's seventh beat in a buffer, and late_beats on the
dump under an ENABLE, which release 1.0 holds back until the ENABLE's two
beats are done:

.. code-block:: text

   pacing          FAIL (1.1 s): 5 BENCH FAIL lines, first: BENCH FAIL 108095000 pacing: tile 0 took setup beat 7 (word 16) of its share of 6, renewal 4; ...
   late_beats      FAIL (1.5 s): 2 BENCH FAIL lines, first: BENCH FAIL 180057000 late_beats: a dump offered while a setup command was under way waited 3 cycles, not 1; ...
   worst_schedule  FAIL (1.2 s): 5 BENCH FAIL lines, first: BENCH FAIL 107961000 worst_schedule: tile 0 took setup beat 7 (word 16) of its share of 6, renewal 4; ...
   PACING CHECKS FAIL: 3 of 4 runs failed (pacing late_beats worst_schedule), 10 s

The overrun check failed the worst_schedule run with the sample clock at
16,240 ps (``make pacing-checks PACING_RUNS=worst_schedule
pacing_args_worst_schedule="+test=worst_schedule +sample_ps=16240"``, see
the run record "Worst schedule"), and a simulator that cannot be started
(``SIM=no-such-simulator``) failed every run with ``simulator exit 127`` and
the missing summaries.

The aims were each seen to fail while they were set. The strobe_edge run's
first aim, one cycle early, gave an edge sampled one before the record
(``STATUS after an early swap that absorbs an aimed strobe reads 00000011,
expected 00000051`` and ``strobe edge first sampled -1 edges after the early
swap's edge, aimed at 0``). The late_beats run's dump aim, with a context
write that started too early, gave ``no dump offered while a setup command
was under way``, and the worst_schedule run with tile 3 taken for the last
served gave ``tile 3's longest schedule had 5 dumps waiting 47 cycles, aimed
at 5 waiting at least 300``.

The share at the ports
----------------------

A share of 7 does not pass every committed run, as had been supposed. The
bench keeps its own lowest and highest count
of each tile's beats and requires a command that the lowest count has no
room for to stay busy until the shares renew. With a share of 7 and no
monitor, the pacing run fails three times on ``a command past its tile's
share of 6 beats complete before the shares renewed`` and the channels run
twice, with the bench of ``c2f9080`` as well as with this one (four-state
simulator). That check sees the share only where the driver's timing makes a
seventh beat wait, so the monitor's count is the direct check.

The sign-off's design and bench checks pass on ``c6a2e1c`` (``signoff run
signoff/tracker.toml --only design,bench -j 4 --out build/so_bench``: design
14 of 14, bench 16 of 16, the twelve runs 59 s together on a shared
machine), and CI runs the pacing checks as the step ``pacing_checks``, about
30 s beside the other steps. CI as a whole was not run.

Changes to the bench
--------------------

The bench's lowest count took the beats of a command written inside the
window in which it places a renewal (2 to 20 cycles after it has sent a
buffer's first word) into the new buffer. The late_beats run's ENABLE, with
both beats just before the buffer start, then made the sixth aimed command
look as if it should wait. Such a command now counts in the highest count
alone. The twelve sign-off runs are otherwise unchanged, and the new runs are
new case branches with cases generated for the three-lane build only.

Not checked
-----------

The four-state simulator runs the checks. The four runs were also built by
hand in Verilator with the monitors (the testbench README's command with the
three files of the pacing checks added, a build of 12 to 20 minutes on a
shared machine) at ``686db51``, and passed there, with tile 0's worst
schedule again 3,995 cycles. There the late_beats run's first dump aim, a
single context write, started a cycle before the dump and was over when the
dump was offered, so the aim now uses an ENABLE, whose two beats cover
either phase of the AXI clock. The absorbed-edge flag check of the
strobe_edge run came later and ran only in the four-state simulator. The
early_swap run fails in the four-state simulator on
``dd62952`` already (``record of channel 10, dump 1 written twice (epochs 19
and 0)``), while it passes in the sign-off's Verilator build. That was not
examined here. The aims are set from the three-lane build's timing, and each
run fails if the monitors see its aim missed.
