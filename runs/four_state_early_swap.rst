Early swap run in the four-state simulator
==========================================

The early_swap run of the testbench failed in the four-state simulator from
``dd62952`` on, with ``record of channel 10, dump 1 written twice (epochs 19
and 0)``, while it passed in Verilator. It was reproduced at ``c9049d1`` with
the file list of ``make pacing-checks`` (the RTL, then the kit models, then
the bench), four threads and seed 1. The other eleven runs of
``design.json`` passed there. The design is not at fault, and two faults of
the bench were found and mended.

Why the simulators differed
---------------------------

The bench had no timescale of its own. The kit's cell models carry
``1ns/10ps``, and in the four-state simulator's file list they come before
the bench, so the bench was compiled at 10 ps precision. Its clock half
periods were then rounded to 4.17 and 8.15 ns, and the clocks ran at 8.340
and 16.300 ns rather than at the 8.334 and 16.292 ns that Verilator makes of
``+period_ns=8.333`` and the default sample period. The samples_fast and
samples_slow runs both got a sample clock of 16.300 ns, so neither ran at
its end of the range.

The slower core clock brings every buffer to the tiles a little earlier in
core cycles. The first cycle in which the design differs is the start of
buffer 1 (``buffer_start[0]``), at cycle 4,065 rather than 4,066, and the
gap grows by about a cycle a buffer (48 cycles by the aimed strobe at word
27,648).

With the same clocks the two simulators agree cycle for cycle. A probe
bound into the bench outside the repository logged every buffer start,
strobe edge, bank swap and first record word. The four-state simulator with
the bench at 1 ps gives exactly Verilator's log, and Verilator with
``+period_ns=8.34 +sample_ps=16300`` gives exactly the four-state failure,
with the same six failure lines and times. No unknown value, race or model
difference is involved. The Verilator build for this took the kit models in
the same order as the four-state list, beside the probe, and not the
sign-off's models.

Why the run failed
------------------

The burst of 60 strobes 8 cycles apart in buffer 4 meets the records of
channels 5 and 10, and strobes that meet a waiting swap make no swap of
their own. The two clock pairs put the records one cycle apart against the
strobes:

.. list-table::
   :header-rows: 1

   * - clocks (ns)
     - strobes in channel 5's record
     - strobes in channel 10's record
     - waiting swap
     - swaps
   * - 8.334 and 16.292
     - 16,151 to 16,167, swap at 16,170
     - 16,175 and 16,183
     - at 16,191, with the next strobe edge
     - 56
   * - 8.340 and 16.300
     - 16,149 to 16,165, swap at 16,167
     - 16,173 and 16,181
     - at 16,188, next strobe edge at 16,189
     - 57

Both are legal. Channel 10's restarted record is written at epoch 19 in
both cases, and its record from its first start in buffer 1 stays at epoch
0 in the other bank, which the cases allow (a record that need not be seen).
The parity of the burst's swaps decides which bank the scan at word 2,608
reads first. With 56 swaps the epoch 0 record is read first and matched to
the first start. With 57 the epoch 19 record is read first, and the epoch 0
record is then taken for a second copy of it. The bench moves the epoch
range of a record after a burst by the swaps the burst lost, and that moved
the lowest epoch of the restarted record (2 to 60 in the model) to -1, below
the burst's first swap, so epoch 0 fell inside it. At 56 swaps the range was
-2 to 56, equally wrong, and only the order of the reads hid it.

Fix
---

Two changes to the bench, both outside the run's own operations:

* ``actual_low`` keeps a record's lowest epoch at or above the first swap
  of every burst that lost swaps before it, because the first strobe of a
  burst always makes a swap. The restarted record's range is now 1 to 57.
* The bench sets ``timescale 1ns/1ps`` itself, so the order of a file list
  can no longer change its clocks.

.. list-table::
   :header-rows: 1

   * - simulator and bench
     - clocks (ns)
     - burst swaps
     - early_swap
     - other eleven runs
   * - four-state, ``c9049d1``
     - 8.340, 16.300
     - 57
     - fail
     - pass
   * - Verilator, ``c9049d1``, ``+period_ns=8.34 +sample_ps=16300``
     - 8.340, 16.300
     - 57
     - fail
     - not run
   * - Verilator, ``c9049d1``
     - 8.334, 16.292
     - 56
     - pass
     - not run
   * - four-state, ``a59acf8`` (range fix only)
     - 8.340, 16.300
     - 57
     - pass
     - not run
   * - four-state, ``e9e99e4``
     - 8.334, 16.292
     - 56
     - pass
     - pass
   * - sign-off bench (Verilator), ``e9e99e4``
     - 8.334, 16.292
     - 56
     - pass
     - pass

Lines of the early_swap run in the four-state simulator at ``c9049d1`` and
at ``e9e99e4``:

.. code-block:: text

   60 strobes 8 cycles apart gave 57 swaps
   BENCH FAIL 188814000 early_swap: record of channel 10, dump 1 written twice (epochs 19 and 0)

   60 strobes 8 cycles apart gave 56 swaps
   strobe aimed at cycle 425125, 82 after the buffer start at word 27648
   strobe aimed at cycle 548159, 113 after the buffer start at word 30208
   checked 18 records of 19 expected, 0 missing
   BENCH PASS

The sign-off's design and bench checks at ``e9e99e4`` passed (bench 16 of 16
items, twelve runs with ``BENCH PASS``, 110 s with the build), and its
early_swap run printed the same lines as the four-state run above. The
twelve runs at ``e9e99e4`` took 1 to 12 s each in the four-state
simulator on four threads. Since the timescale also changes the clocks of
``make pacing-checks``, it was run again: ``PACING CHECKS PASS: 4 runs, 14
s``, with tile 0's worst schedule still 3,995 cycles. The earlier four-state
figures of the pacing checks were made with the rounded clocks.

Not checked
-----------

Verilator was not run with the range fix at 8.340 and 16.300 ns, since the
two simulators agreed cycle for cycle at both clock pairs. Only seed 1 and
the three-lane build were run. ``actual_high`` still moves a record's
highest epoch by every swap the burst lost, which is too low for a record
due inside a burst whose lost swaps all come after it. No run has such a
record (the burst's records span the whole burst), so it was left as it is.
