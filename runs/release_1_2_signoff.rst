Release 1.2 sign-off
====================

Release 1.2 is commit ``3f5665a``. Its release run was one

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--release

in a fresh work tree of that commit, with ``build/`` a link to an empty
folder, from 16:24 to 17:09. It synthesized and laid out the tile and then the
top, ran the sign-off command at each level with the release bars, the
project's checks of each level, the top's equivalence proof and the hand-off
views. The whole runs with ``--record`` before it (tile-22 and top-33) had
written the record that the release run compares with.

.. code-block:: text

   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   failed: floorplan clock_route
   5 passed, 2 failed
   make: *** [Makefile:175: signoff] Error 1

The top's equivalence proof (``make top-equivalence``) passed with exit
status 0. The sign-off command passed at both levels, record included, so every figure
came out within the record's bounds. The layouts repeated the runs with
``--record`` exactly: the figures below are equal to theirs. Two of the top's
project checks failed, as they did on top-33 (``runs/release_1_2_layouts.rst``):
one gate lies 1.44 um across the east edge of the centre column, and three
short pieces of trunk are off the trunk rule. make exits 1 for them, so
release 1.2 is not signed off as a whole. Both stand in ``signoff/pending``
with the missed targets of the release.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, slow corner (ns)
     - +1.229
     - +0.688
   * - hold slack, fast corner (ns)
     - +0.076
     - +0.054
   * - workload power (mW)
     - 21.160
     - 93.570
   * - static IR drop
     - 0.075%
     - 0.078%
   * - placed cells
     - 21,265
     - 20,801
   * - hold buffers
     - 382
     - 847
   * - utilization
     - 51.93%
     - n/a
   * - DRC, router's and deck's
     - 0 and 0
     - 0 and 0
   * - lines and branches covered
     - 99.07% and 98.45%
     - 100% and 99.82%
   * - mutants, all and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 17 of 20

The twelve runs of the bench took 98 s in the top's build, with the tile's
sign-off finished and the CI run of ``6baf9a1`` on the same machine. CI
(``bash .ci/run`` in a fresh clone of ``6baf9a1`` with an empty ``HOME``)
passed 11 of 11 steps in 988 s while the release run shared the machine.

Not run in the release run: ``make compare-release`` (run at ``f262c76``
earlier the same day, LAYOUTS EQUAL for release 1.1.1 against release 1.1),
``make release-equivalence`` (passed at both levels on the record's
netlists), ``make hold-census`` and ``make power-breakdown`` (on the record
runs, ``runs/hold_buffers_1_2.rst`` and ``runs/power_breakdown.rst``).
