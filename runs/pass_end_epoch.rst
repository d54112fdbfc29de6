Epochs at the end of a pass
===========================

A code wrap can fall on the addition after the last sample of a buffer. The
interface specification (Sums) closes the integration with that pass, so the
dump follows the pass's last accumulate, its rates are taken at the channel's
next pass, and the next integration starts with sample 0 of the next buffer.
Release 1.3's RTL (``82a09d6``, as at ``0d7de32``) instead keeps the wrap as a pending epoch
and dumps it at step 0 of the channel's next pass, a buffer late. Its rates
then act a pass late, and a disable in between loses the record. At three
lanes that next pass also takes its first word, samples 0 to 3, from the
buffer replayed before. The model did the same as the RTL in the first
respect, so no run could see it.

We changed the model to dump such an epoch at sample 2,048 of its pass
(``a03e6cc``). Regenerating every case left every existing case file as it
was, since no run had such an epoch, and the worst_schedule cases that the
pacing checks write into the build folder came out the same too. The
pass_end_epoch run (``769d106``, see the test cases README) puts the wrap of
two channels in tile 0 and one in tile 1 at the end of the pass of buffer 3,
disables the first in buffer 4, and follows the other two to their next
records in buffer 23. It is in the tile's sign-off list (``6482e3f``), and
``make two-lane-checks`` runs it at two lanes (``f45e76c``).

The runs below are the bench at ``f45e76c`` in the four-state simulator
through the ``bench_sim`` command of ``tools/flow.mk``, with
``+test=pass_end_epoch +period_ns=8.333`` and ``+keep_going`` where the
lines below the first are given. The RTL was copied into the build folder
from each commit named, and ``LANES`` was set in the copy for two and four
lanes. The three-lane runs were also made in Verilator:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module tracker_tb \
       -Wno-fatal -j 4 --Mdir BUILD -o tracker_tb KIT_MODELS RTL_FILES tb/tracker_tb.sv
   BUILD/tracker_tb +test=pass_end_epoch +period_ns=8.333

Before
------

On release 1.3's RTL the run fails at every lane count. At three lanes:

.. code-block:: text

   BENCH FAIL 838447000 pass_end_epoch: record of channel 0, dump 1 (buffer 3) never seen
   BENCH FAIL 838447000 pass_end_epoch: record of channel 1, dump 2 (buffer 23) never seen
   BENCH FAIL 838447000 pass_end_epoch: record of channel 5, dump 2 (buffer 23) never seen
   checked 2 records of 5 expected, 3 missing

The disabled channel's record is lost, and the next records of the other
two come 1,024 samples late, after the last scan, because the doubled code
rate acted a pass late. At two lanes ``make two-lane-checks`` gives the same
three lines for channels 0, 1 and 3:

.. code-block:: text

   pass_end_epoch FAIL (5 s, exit 0): BENCH FAIL 838447000 pass_end_epoch: record of channel 0, dump 1 (buffer 3) never seen
   TWO-LANE CHECKS FAIL

In Verilator at three lanes the first line comes at the first scan, where
the never-written slot of channel 0 reads 0 rather than unknown:

.. code-block:: text

   BENCH FAIL 170627000 pass_end_epoch: unexpected record of channel 0, dump count 0, epoch 0

The run goes on to the same three missing records with ``+keep_going``. At
four lanes the records of buffer 23 are read but differ from the model in
every word but 14, 18 and 19, and channel 0's record is never seen. That
build was not looked into further.

The stale first word is hidden behind the late rates here, so we separated
it in a scratch run that was not committed: the same run generated with the
model as it was before ``a03e6cc``, which dumps a buffer late and applies the
rates a pass late as the RTL does. At two lanes release 1.3's RTL passes
those cases (``checked 4 records of 4 expected, 0 missing``). At three lanes
both next records differ in their sums:

.. code-block:: text

   BENCH FAIL 872817000 pass_end_epoch: record of channel 1, dump 2 (buffer 24) differs from the model
     word  1 read fffffe94 model fffffe1c  <
   BENCH FAIL 874483000 pass_end_epoch: record of channel 5, dump 2 (buffer 24) differs from the model
     word  1 read 000000dd model 00000073  <

Words 1 to 9 read back exactly as that model gives them with samples 0 to 3
of buffer 4 replaced by those of buffer 3. The generator's own check holds
each of the two faults alone to a change of the next record, with the
model as it is now.

After
-----

The RTL of ``bd9a51f`` holds the mend (``d149200``, dump in the pass and
restart the sample read at every issue of a pass's first step). It was
copied into the build folder for these runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - simulator
     - result
   * - release 1.3 (``82a09d6``)
     - 3
     - four-state
     - 3 failures, as above
   * - release 1.3 (``82a09d6``)
     - 3
     - Verilator
     - fails at the first scan, as above
   * - release 1.3 (``82a09d6``)
     - 2
     - four-state
     - 3 failures, as above
   * - release 1.3 (``82a09d6``)
     - 4
     - four-state
     - 3 failures
   * - ``d149200``
     - 3 and 2
     - four-state
     - BENCH PASS, 5 of 5 records
   * - ``bd9a51f``
     - 3, 2 and 4
     - four-state
     - BENCH PASS, 5 of 5 records
   * - ``bd9a51f``
     - 3
     - Verilator
     - BENCH PASS, 5 of 5 records, 842 us in 7.3 s

``make two-lane-checks TWO_LANE_RTL=...`` printed ``pass_end_epoch PASS (5
s)`` and ``TWO-LANE CHECKS PASS`` on the RTL of both commits. On
``bd9a51f`` the tile's whole list (workload, schedule, overrun,
boundary_races, held_updates and pass_end_epoch) passed at three lanes in
both simulators.

Other runs at two lanes
-----------------------

The bench had run only at three lanes, so every other run with two-lane
cases was run once on the two-lane copy with ``+keep_going``, on release 1.3's RTL
and on ``bd9a51f``. The results were the same on both.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - workload, channels, banks, samples_fast, samples_slow, resets,
       overrun, early_swap, boundary, schedule, pacing
     - BENCH PASS, 3 to 15 s each
   * - regmap
     - 2 failures of the bench's share ledger (see Two-lane checks in the
       testbench README)

Not checked
-----------

At the time of these runs the sign-off command's bench had not run with the
new list. It did in the sign-off of release 1.3.1 (tile-34, SIGNOFF PASS),
and CI runs ``make two-lane-checks``, which fails on release 1.3's RTL. The
four-lane runs were made once by hand. The regmap run's
failure at two lanes is left in the bench.
