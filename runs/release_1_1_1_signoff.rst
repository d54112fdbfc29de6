Release 1.1.1 sign-off
======================

Release 1.1.1 keeps the RTL, constraints, flow scripts and layouts of
release 1.1 (``c2f9080``) and changes the testbench's checks, CI, documents
and records. It was signed off by one ``make signoff SIGNOFF_ARGS=--release``
from an empty ``build/`` at commit ``4cfd427``, with layout runs at 8 threads
and the sign-off command at 14, run from 10:51 to 11:28 by the machine's
clock (37 minutes). It rebuilt the tile from RTL to GDS, rebuilt release 1.0's
top from commit ``4af0fb8``, carried release 1.1's setup pacing into it by
the functional ECO, ran the sign-off command at each level under the release
bars, the project's checks at each level and the top's equivalence proof,
and wrote the hand-off views.

The release bars compare a run's main figures with ``runs/signoff.csv``.
Whole runs with ``--record`` renewed it first, on layouts built by ``make
tile top NUM_CORES=8`` at ``6457b3e``: the tile at ``6457b3e`` (tile-15) and
the top at ``4cfd427`` (top-19; the commit between them only adds ``make
compare-release``). Both gave SIGNOFF PASS and wrote every recorded figure
with the value that release 1.1 had recorded, so ``runs/signoff.csv`` did
not change.

What changed against release 1.1
--------------------------------

``git diff c2f9080 4cfd427`` over ``rtl/``, ``constraints/``, ``flow/``,
``tools/``, ``designs/``, ``design.json``, ``signoff/`` and the make file
shows only these changes to what the build and the sign-off read:

- the make file's new targets ``pacing-checks``, ``hold-census``,
  ``power-breakdown`` and ``compare-release``, which no layout target uses;
- the tile's list of bench runs in ``designs/correlator_tile.json`` (the
  overrun run added);
- the comment and reason of ``[frozen]`` in ``signoff/tracker.toml``, with
  the same exceptions;
- the simulator command ``bench_sim`` in ``tools/flow.mk`` and its line in
  ``tools/README.rst``.

The flow hashes ``tools/flow.mk`` among its inputs, so a build that already
held release 1.1's stages would redo them. From an empty build every stage
runs anyway.

Layouts equal to release 1.1
----------------------------

``make compare-release`` builds both levels of release 1.1 from commit
``c2f9080`` in a detached work tree under ``build/release-1.1``, with that
commit's own make file and ``NUM_CORES=8``, and
``scripts/compare_layouts.py`` then compares them with this tree's build:
the routed DEF and final netlist of both levels and the tile's LEF and three
timing views by SHA-256, and the GDS of both levels with KLayout's
``strmcmp``, shape by shape, since each GDS carries the time at which it was
written. A missing file or any difference fails it.

Run after the release run, on the release run's build (11:32 to 11:37,
exit status 0):

.. code-block:: text

   SAME  correlator_tile/final.def: sha256 eb70b297d738258a
   SAME  correlator_tile/final.v: sha256 6e87cd95c07af6aa
   SAME  correlator_tile/correlator_tile.lef: sha256 144fc3267d3e6917
   SAME  correlator_tile/correlator_tile_slow.lib: sha256 3b037dffb1daaec2
   SAME  correlator_tile/correlator_tile_typ.lib: sha256 fe66eae074cccf3d
   SAME  correlator_tile/correlator_tile_fast.lib: sha256 c43475c3ce03406f
   SAME  tracker/final.def: sha256 f2c7ac47f48ab3aa
   SAME  tracker/final.v: sha256 6c35b9f85b3efbd2
   SAME  correlator_tile/final.gds: strmcmp finds no difference
   SAME  tracker/final.gds: strmcmp finds no difference
   LAYOUTS EQUAL: 10 of 10 files

The same comparison of a rebuild of release 1.1 (by hand, at ``c2f9080`` in
a work tree) with the record's build at ``6457b3e`` gave the same digests
and ``LAYOUTS EQUAL: 10 of 10 files``. Given release 1.0's top, which
``make top`` rebuilds in ``build/release-1.0`` before the ECO and beside a
link to the same tile, as the candidate, it fails:

.. code-block:: text

   SAME  correlator_tile/final.def: sha256 eb70b297d738258a
   ...
   FAIL  tracker/final.def: sha256 f2c7ac47f48ab3aa against 3439de16024303fa
   FAIL  tracker/final.v: sha256 6c35b9f85b3efbd2 against b7faedafdf055cf6
   SAME  correlator_tile/final.gds: strmcmp finds no difference
   FAIL  tracker/final.gds: strmcmp exit 1, 16870 lines, first: Not in b but in a:
   LAYOUTS DIFFER: 3 of 10 files

Verdicts
--------

.. code-block:: text

   correlator_tile (excerpt)
   PASS  slack        42 of 42 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  bench        6 of 6 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  lvs          11 of 11 items passed, 480 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

   tracker (excerpt)
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  bench        16 of 16 items passed, 190 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  rtl          7 of 7 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  lvs          12 of 12 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracker: 32 passed; not applicable: rebuilt, faults

The runs with ``--record`` that set the figures:

.. code-block:: text

   SIGNOFF PASS correlator_tile: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS tracker: 31 passed; not applicable: rebuilt, faults, record

Main figures
------------

From the sign-off reports of the release run. Every figure that the record
holds equals release 1.1's (``release_1_1_signoff.rst``); the bench's run
time and the tile's coverage are those that changed.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, slow corner (ns)
     - +0.668
     - +0.753
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.039
   * - IR drop, worst rail
     - 0.067%
     - 0.100%
   * - power on the workload (mW)
     - 23.28
     - 108.78
   * - placed cells
     - 22,403
     - 22,512; 83,609 over both levels
   * - DRC (deck) and router violations
     - 0 and 0
     - 0 and 0
   * - coverage, lines / branches
     - 99.04% / 98.45% (96.6% / 95.3% in release 1.1)
     - 100% / 99.66%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - the bench's runs (``rtl_simulation_s``)
     - 11.0 s (three runs; 10.7 s in two runs in release 1.1)
     - 62.1 s (early_swap 20.8 s; 68.8 s in release 1.1)

The tile's surviving mutants are a constant bit of the code generator's
window address and the sum load enable held at 1 (the same survivors as in
the record run), and the top's is the tile's schedule start flag, which
the sign-off's prover leaves undecided and the project's proof
(``tests/proofs``) shows to change no output. The bench's time depends on
the machine: the same twelve runs took 43.9 s at ``ee0a70f`` on another
machine (``bench_time.rst``).

Project checks
--------------

.. code-block:: text

   correlator_tile: floorplan 15, clock route 3, clock skew 12, scan shift,
   reset checks of RTL and netlist: 6 passed, 0 failed
   tracker: floorplan 22, clock route 3, clock skew 8, scan shift (512 bits
   through 8 chains), reset checks of RTL and netlist (1,136 checks each),
   flat timing 4 (setup +0.669 ns, hold +0.089 ns, insertion 2.555 ns):
   7 passed, 0 failed

``make top-equivalence`` proved the ECO netlist equal to the RTL (exit
status 0). The hand-off views (23 files) were written from the ECO layout. The make
command ended with exit status 0.

Not run or not judged
---------------------

The sign-off command does not trace scan chains, which the project's scan
shift simulation does. The share of setup beats, the pacing's edge cases and
the worst schedule are checked by ``make pacing-checks``, which CI runs and
this run does not (``pacing_checks.rst``; it passed in the CI run at
``4cfd427``). The twelve runs of the top's bench took longer than the 40 s
that the sign-off asks for (``bench_time.rst``). Dynamic IR drop,
electromigration and crosstalk were not analysed.
