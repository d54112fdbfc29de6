Worst schedule of release 1.3
=============================

From release 1.3 the tile's swap engine has the context port whenever it
asks, and an update or setup beat that meets a swap waits in the tile. The
interface specification then bounds every schedule of the three-lane build at
3,986 cycles, 17 inside the shortest buffer period (Schedule bound). The
``worst_schedule`` run of the pacing checks builds the schedule that reaches
every term of that sum, and the run now fails on any schedule report over
the bound, not only on ``SCHEDULE_OVERRUN``. The figures below come from
``make pacing-checks`` on ``3b3d9e4``, which has release 1.3's RTL merged
(four-state simulator, four threads).

How the run builds it
---------------------

The run is the one of release 1.2.1 (run record "Worst schedule"): every
channel reaches its first epoch in one buffer at a sample clock of 16,288 ps,
the four tiles' dumps meet at the dump port in every pass, strobes 30 cycles
apart swap the banks through the buffer's records, and seven context writes
are aimed at the swaps of the tile served last, of which the share admits
six. Two of its aims had to move with the RTL.

- In release 1.2.1 tile 0's schedule report was the last one before the
  worst buffer, so the port served tile 0 last. Without held swaps every
  schedule before it lasts 3,596 cycles and the tiles report in the order 0
  to 3, so the port serves tile 3 last. The run now takes tile 3 for the worst
  (``+worst_tile=3``) and aims its setup beats there.
- The trims of a few steps that made up for held swap cycles are gone. With
  all trims at 0 the dumps of tiles 1 to 3 met in the same cycle of every
  pass at the first try, as the schedule monitor's trace showed.

The case generator's constants still hold release 1.2.1's order and trims,
so ``tb/worst_schedule_cases.py`` writes the run's cases with release 1.3's
into the build folder, and the run starts there. ``PACING_RTL=release-1.2.1``
keeps the committed cases.

The run fails if the worst tile's longest schedule lacks any term: five
passes, five dumps each waiting exactly 64 cycles, at least one update beat
and six setup beats taken during its swaps. The schedule monitor fails it
on a schedule over 3,986 cycles and on any swap cycle without a context
access, which is a held swap in either release. The context port monitor
fails it on a beat written out of order, behind a free port cycle, or later
than one swap (35 accesses) and the beats held ahead of it, and on a setup
beat taken while ``setup_ready`` is low or the setup hold is full.

Terms
-----

.. list-table::
   :header-rows: 1

   * - term
     - bound (cycles)
     - reached in tile 3
   * - five passes of 683 steps with their swaps, and the first cycle
     - 3,596
     - 5 passes (3,596 for the schedules without dumps)
   * - one dump in each pass
     - 5 x 14
     - 5 dumps
   * - the wait behind three other tiles' dumps
     - 5 x 64
     - 5 x 64 (320)
   * - update and setup beats
     - 0
     - 3 update and 6 setup beats taken during swaps, 0 swap cycles held
   * - total
     - 3,986
     - 3,986

Each tile's longest schedule, with the beats that met its swaps and the
beats that the context port monitor saw wait in the tile (over the whole run):

.. list-table::
   :header-rows: 1

   * - tile
     - longest schedule (cycles)
     - dump waits
     - update beats in swaps
     - setup beats in swaps
     - held swap cycles
     - beats held, longest wait (cycles)
   * - 0
     - 3,671
     - 5
     - 11
     - 0
     - 0
     - 12, 30
   * - 1
     - 3,776
     - 110
     - 3
     - 0
     - 0
     - 3, 30
   * - 2
     - 3,881
     - 215
     - 3
     - 0
     - 0
     - 3, 30
   * - 3
     - 3,986
     - 320
     - 3
     - 6
     - 0
     - 10, 30

``SCHEDULE_MAX`` read 3,986, ``SCHEDULE_OVERRUN`` stayed low and every
record matched the model. The run's lines:

.. code-block:: text

   worst_schedule tile 3 schedule 3986 of 4003 cycles
   worst_schedule SCHEDULE_MAX 3986, tile 3's longest schedule 5 dumps waiting 320 cycles, 0 swap cycles held by setup beats
   worst_schedule terms of tile 3: 5 passes, 5 dumps waiting 320 (at most 64 each), 3 update and 6 setup beats taken in swaps, 0 swap cycles held
   schedule monitor: tile 3 longest schedule 3986 cycles (5 passes, 5 dumps waiting 320, at most 64 each, holds 0 by updates and 0 by setup beats, 0 of them taken before it, beats in swaps 3 updates and 6 setup), 9 reports, 0 overruns, 0 over the bound of 3986

The schedule reaches the bound exactly, so the sum of the specification is
the longest schedule that this arrangement can make, and no held beat adds
a cycle to it.

Release 1.2.1
-------------

``make pacing-checks PACING_RTL=release-1.2.1`` runs the same checks on
release 1.2.1's RTL, taken from ``4e8036e`` into the build folder, with the
committed cases. The monitors bind only to signals that both releases have
(a held swap is a swap cycle without ``swap_read`` or ``swap_write``), and
the checks of held swaps and of the setup hold are left out there, since that
release holds swaps by design. The worst_schedule run fails on the bound:

.. code-block:: text

   worst_schedule  FAIL (3.3 s): 2 BENCH FAIL lines, first: BENCH FAIL 267338000 worst_schedule: tile 0 reported a schedule of 3995 cycles, over the bound of 3986; ...
   schedule monitor: tile 0 longest schedule 3995 cycles (5 passes, 5 dumps waiting 320, at most 64 each, holds 3 by updates and 6 by setup beats, 0 of them taken before it, beats in swaps 3 updates and 6 setup), 7 reports, 0 overruns, 1 over the bound of 3986

Its 3,995 cycles are the 3,986 of the sum and the 9 swap cycles that the
beats held. The target ended with ``PACING CHECKS FAIL: 3 of 11 runs failed
(worst_schedule timed_renewal flush_schedule)``. The other two fail on
schedules of five running passes that beats lengthen (run record "Pacing
cases of release 1.3"), and the remaining eight pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - worst tile
     - longest schedule
     - held swap cycles
     - verdict
   * - release 1.2.1 (``4e8036e``)
     - 0
     - 3,995
     - 9
     - fails on the bound
   * - release 1.3 (``3b3d9e4``)
     - 3
     - 3,986
     - 0
     - passes

Checks seen to fail
-------------------

Each new check was run once on a bad input. None of the scratch changes is
committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first failing line
   * - schedule bound
     - release 1.2.1's RTL
     - ``tile 0 reported a schedule of 3995 cycles, over the bound of 3986``
   * - held swap
     - release 1.2.1's RTL with ``+holds_checked``
     - ``swap of tile 0 held for a cycle at edge 16078 by a setup beat``
   * - setup beat while the hold is full
     - release 1.3's loop engine without ``setup_ready`` in its start
       condition (pacing run)
     - ``setup beat to word 20 taken while setup_ready was low`` and ``...
       while the setup hold holds a beat taken at edge 24088``
   * - wait of a held beat
     - release 1.3's pass scheduler with 32 load items, a swap of 47
       accesses (flush_schedule case)
     - ``beat to word 16 waited 37 cycles, more than one swap and the 0 beats
       ahead of it``
   * - free port while a beat waits
     - release 1.2.1's context store never writing word 20 (late_beats run)
     - ``context port free at edge 290 while a beat to word 20 taken at edge
       288 waits``

The held-swap check also failed every bench run on release 1.2.1's RTL
without the guard, first in the pacing run (``swap of tile 0 held for a
cycle at edge 16081 by a setup beat``). The aims fail the run when they are
missed: with release 1.2.1's order on release 1.3's RTL the port served
tile 0 first, and the run ended with ``tile 0's longest schedule had 5
dumps waiting 5 cycles, aimed at 5 waiting at least 300``.

Not checked
-----------

Only the three-lane build and one order of the dump port were run. An
ENABLE's two beats are not aimed at a swap in this run, because its cases
come from the case generator and an ENABLE of a running channel would
restart it under the model. They meet a swap, and hold none, in the
flush_schedule case (run record "Pacing cases of release 1.3"). No early
swap was made in the worst buffer, as in release 1.2.1's run. The run was
not built in Verilator. The case generator's ``WORST_ORDER`` and
``WORST_TRIM`` should take release 1.3's values, so that the committed cases
match the RTL and the wrapper can go.
