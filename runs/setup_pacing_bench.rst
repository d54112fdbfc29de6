Setup pacing bench
==================

The pacing run of the testbench was run on the RTL of the setup pacing
(``9dbdf17``, a share of 6 beats) and on the RTL of release 1.0
(``4af0fb8``, no pacing), both in Verilator on the three-lane build, with the
beat monitor bound into the tracker. The release RTL was written into a
scratch folder by ``git show 4af0fb8:rtl/FILE`` for every file of
``design.json`` and was not committed.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module tracker_tb \
       -Wno-fatal -j 4 --Mdir BUILD -o tb KIT_MODELS RTL_FILES tb/tracker_tb.sv tb/setup_beat_monitor.sv
   BUILD/tb +test=pacing +beat_monitor +period_ns=8.333
   BUILD/tb +test=pacing +beat_monitor +keep_going +period_ns=8.333

Release 1.0
-----------

The run fails at once on the release RTL, in the first ENABLEs, which go
round the tiles:

.. code-block:: text

   BENCH FAIL 108034000 pacing: tile 0 took setup beat 7 (word 16) of its share of 6, renewal 4
   BENCH FAIL 108042000 pacing: tile 0 took setup beat 8 (word 31) of its share of 6, renewal 4
   BENCH FAIL 108122000 pacing: a command past its tile's share of 6 beats complete before the shares renewed (tile 0, 6 beats counted)
   BENCH FAIL 108172000 pacing: ENABLE of channel 3: BUFFER_COUNT 3 before and after, model start buffer 4

With ``+keep_going`` it ends with 299 failures. 111 commands that the share
could not take were complete at once (the longest after 84 cycles), tile 0
took 35 setup beats in one buffer, and the records of the channels whose
start buffers moved differ from the model (32 of the 60 were checked). ``SCHEDULE_MAX`` reached 3,689
cycles. That run does not reach the worst schedule, because every ENABLE
lands in one buffer and the channels that the pacing would have started a
buffer later dump a buffer early.

To see the release RTL under its own worst schedule, the run's driver phases
were also generated in a scratch folder with the model's share raised to
1,000, so that all 20 channels start in one buffer and dump together two
buffers later, and with 420 commands in each phase, written back to back
from the buffer before each aligned one. Tile 0 then took up to 167 setup
beats in a buffer, and the longest schedule was 3,738 cycles. ``STATUS`` was
compared at every scan and ``SCHEDULE_OVERRUN`` was never set. Four records
of that scratch run differ from its model where four restarts landed a
buffer away from the model's timeline. They are left unexamined, as the
scratch cases are not the project's.

So the release RTL does not overrun with the worst schedule that the
testbench can force. The plan derives a worst schedule of 3,995 cycles and a
limit of 4,003, but with every channel dumping in one cycle of every pass
the schedule reaches only 3,734 to 3,738 cycles, since the tiles' dumps meet
all three others' waits only at the first pass, and a driver that does not
aim its beats at the context swaps holds few of them.

Setup pacing
------------

On the RTL of the setup pacing the run passes, with and without the monitor:

.. code-block:: text

   longest schedule since the clear 3734 cycles
   longest schedule since the clear 3734 cycles
   ENABLE of channel 5 aimed at beats in cycles 96148 and 96149, the buffer start at word 12288 in cycle 96149
   longest_schedule 3734
   longest_command 3954
   setup_beats_most 6
   ENABLEs across a buffer start 1
   checked 60 records of 60 expected, 0 missing
   13 setup commands waited for a share, the longest took 3954 cycles
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, pacing run
     - release 1.0, scratch driver
     - setup pacing, pacing run
   * - longest schedule (cycles)
     - 3,689
     - 3,738
     - 3,734
   * - most setup beats per tile and buffer
     - 35
     - 167
     - 6
   * - longest command (cycles from write response)
     - 84
     - 78
     - 3,954
   * - ``SCHEDULE_OVERRUN``
     - low
     - low
     - low
   * - result
     - 299 failures
     - 1,553 failures (share checks)
     - pass

Not checked
-----------

The 6 + 2 beats that a schedule can meet under the pacing were not seen to
add 8 cycles, since the driver does not aim at the swaps, and the worst
schedule of 3,995 cycles was not reached on either RTL. Only the three-lane
build was run.
