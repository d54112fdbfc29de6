Pacing cases of release 1.3
===========================

Seven outcomes of the setup pacing and the schedule bound were in no run
(design review rows R45, R46, R49 and R50, and the flush in the middle of a
schedule that the record "Worst schedule" left out). They are now directed
cases of a bench of their own, ``tb/pacing_cases_tb.sv``, which ``make
pacing-checks`` runs beside the monitored runs of the testbench, so CI makes
them. The figures come from that target on ``3b3d9e4`` with release 1.3's RTL
(four-state simulator, four threads).

How the cases are timed
-----------------------

The bench drives the tracker at its ports and needs no reference model. Its
channels start with code index 0, so no channel reaches an epoch in a run and
no tile dumps. A probe bound into every tile gives the bench the edges at
which the tile takes a buffer's first word, each setup beat and each schedule
report. A renewal of the shares shows at the ports only through a command
that waits for it: a tile takes five or six context writes, the next one
waits, and its first beat comes a fixed number of edges after the renewal
that releases it. That number is 3 in both releases, measured at buffer
starts, and it dates the renewals that no port shows (the timed one and the
one at the core reset). The context port monitor of the pacing checks is
bound into the tiles here too.

Cases
-----

.. list-table::
   :header-rows: 1

   * - run
     - outcome checked (interface specification)
     - measured on release 1.3
   * - ``disabled_tile``
     - A tile whose last channel is disabled just after a renewal stays
       paced, since its bit of ``CHANNEL_ENABLE`` was set at that renewal. Its
       sixth beat waits for the next buffer start, and after it the tile is
       not paced (Setup pacing, running tile).
     - released 3 edges after the buffer start, then 8 commands at once in
       that buffer
   * - ``share_saturation``
     - 18 beats into an idle tile in one buffer (16 context writes and an
       ENABLE) leave its count at 15, so the next context write into the
       now running tile waits for the renewal (Setup pacing, share).
     - released 3 edges after the buffer start
   * - ``renewal_check``
     - A waiting command's share check in the renewal cycle uses the counts
       before it, so the command starts in the second cycle after it at the
       earliest, and its beat counts against the new share (Ordering).
     - first beat 3 edges after the renewal, five more beats fit and the next
       command waits again
   * - ``start_on_renewal``
     - A buffer start on the 4,096th cycle after the last renewal is one
       renewal, and the count of 4,096 restarts from it (Ordering). The
       sample clock is locked at half the core clock, so every buffer lasts
       exactly 4,096 cycles.
     - buffer starts 4,096 cycles apart, released 3 edges after the
       coinciding one, next renewal 4,096 cycles after it
   * - ``timed_renewal``
     - The timed renewal comes 4,096 cycles after a buffer start in a stopped
       stream, after the schedule that began there has ended, and the next
       buffer start renews again (Setup pacing).
     - schedule of 3,596 cycles ended 497 cycles before the timed renewal,
       each release 3 edges after its renewal
   * - ``reset_count``
     - The count of 4,096 starts at the release of ``rst_n``: with no
       samples the first renewal comes 4,096 cycles after it (Setup pacing,
       resets).
     - core reset released at edge 25, first renewal at edge 4,121
   * - ``flush_schedule``
     - A flush in the middle of a schedule renews the shares at the first
       word after it, the schedule stays within the bound, and the next
       schedule begins a whole buffer after the flush (Setup pacing).
     - the schedule at the flush reported 3,596 cycles with 6 setup beats in
       its swaps (an ENABLE's two among them), the first word after the flush
       released a waiting command after 3 edges, and the next schedule began
       4,034 cycles after the flush and reported 3,590 (one start pass)

A schedule of five running passes with beats in its swaps must report 3,596
cycles, the first term of the schedule bound, because beats add nothing to
it from release 1.3 on. The flush case also requires ``SCHEDULE_OVERRUN`` to
stay low, and every case fails on a schedule report over 3,986 cycles.

.. code-block:: text

   disabled_tile   PASS (1.7 s)
   share_saturation PASS (1.4 s)
   renewal_check   PASS (2.2 s)
   start_on_renewal PASS (2.9 s)
   timed_renewal   PASS (5.9 s)
   reset_count     PASS (1.5 s)
   flush_schedule  PASS (5.7 s)
       flush_schedule checked: schedule at the flush 3596 cycles with 6 setup beats in its swaps (bound 3986), shares renewed at the first word after it (released 3 edges after), next schedule began 4034 cycles after the flush and reported 3590

Failures on bad inputs
----------------------

Each case was run once on a scratch copy of release 1.3's RTL with one line
changed, or on release 1.2.1's RTL. None of the changes is committed.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - failing line
   * - ``disabled_tile``
     - loop engine paces a tile only while a channel is enabled now
     - ``a command past the share took its beat 3827 cycles before the
       renewal at edge 8055``
   * - ``share_saturation``
     - the count wraps at 16
     - ``a command past the share took its beat 3365 cycles before the
       renewal at edge 4051``
   * - ``renewal_check``
     - the share check passes in the renewal cycle
     - ``a command waiting at the renewal took its first beat 2 edges after
       it, at least 3 expected``
   * - ``start_on_renewal``
     - timed renewal after 4,095 cycles
     - ``the command released by the coinciding renewal took its beat 2
       edges after it``
   * - ``timed_renewal``
     - timed renewal after 4,095 cycles
     - ``the command released by the timed renewal: first beat 2 edges after
       the renewal, expected 3``
   * - ``timed_renewal``
     - release 1.2.1's RTL
     - ``the schedule before the timed renewal reported 3597 cycles at edge
       23665, 3596 cycles before edge 24161 expected``
   * - ``reset_count``
     - the 4,096-cycle count starts at 1 after the core reset
     - ``the first renewal after the core reset, counted from its release:
       first beat 2 edges after the renewal, expected 3``
   * - ``flush_schedule``
     - release 1.2.1's RTL
     - ``the schedule at the flush with 6 setup beats in its swaps reported
       3601 cycles, expected 3596``
   * - ``flush_schedule``
     - a swap of 47 accesses (32 load items)
     - ``beat to word 16 waited 37 cycles, more than one swap and the 0
       beats ahead of it``, then ``reported 3656 cycles, expected 3596``

The changes for disabled_tile, share_saturation, renewal_check,
start_on_renewal and reset_count gave the same failures on release 1.2.1's
RTL. Unchanged, those five cases pass on release 1.2.1's RTL, since their
outcomes did not change in release 1.3.

Not checked
-----------

A command is released by a renewal 3 edges after it in both releases, and
the cases take that delay from buffer starts. A change that moved it for the
timed renewal alone would show as a timed renewal a cycle off. The
renewal_check case checks the earliest start through the first beat, which
the tile takes one edge after the command starts. A renewal and a share
check meet there only as a waiting command's check, not as a new command
written in the renewal cycle. The flush case flushes once, after the third
swap, and its schedule has no dumps, so it does not reach the bound. The
cases were run in the three-lane build only, and not in Verilator.
