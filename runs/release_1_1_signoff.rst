Release 1.1 sign-off
====================

Release 1.1 was signed off by one ``make signoff SIGNOFF_ARGS=--release``
from an empty ``build/`` at commit ``c2f9080``, with layout runs at 8 threads
and the sign-off command at 14. It rebuilt the tile from RTL to GDS, rebuilt
release 1.0's top from commit ``4af0fb8`` (its DEF identical to that of the
release 1.0 run), carried the setup pacing into it by the functional ECO, ran
the sign-off command at each level under the release bars, the project's
checks at each level and the top's equivalence proof, and wrote the hand-off
views. The release bars compare a run's main figures with
``runs/signoff.csv``, renewed at that commit by whole runs with ``--record``
(tile-13 and top-17), which had judged layouts built from the same inputs.
The release run's figures equal those of the record.

Verdicts
--------

.. code-block:: text

   correlator_tile (excerpt)
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  bench        5 of 5 items passed, 157 s
   PASS  clocks       10 of 10 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  lvs          11 of 11 items passed, 607 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

   tracker (excerpt)
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  slack        45 of 45 items passed, 190 s
   PASS  clocks       22 of 22 items passed, 272 s
   PASS  frozen       7 of 7 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  lvs          12 of 12 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1187 s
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

From the sign-off reports, the project's clock skew report and flat timing.
Release 1.0's figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top, release 1.0
     - top, release 1.1
   * - setup slack, slow corner (ns)
     - +0.668
     - +0.753
     - +0.753
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.040
     - +0.039
   * - insertion, main tree, slow corner, min / mean / max (ns)
     - 0.984 / 1.067 / 1.157
     - 1.648 / 1.746 / 1.806
     - 1.650 / 1.759 / 1.841
   * - insertion, main tree, fast corner (ns)
     - 0.407 / 0.436 / 0.467
     - 0.667 / 0.708 / 0.732
     - 0.668 / 0.714 / 0.750
   * - flat insertion to every tile flop, slow corner (ns)
     -
     - 2.553 (limit 5.1)
     - 2.555
   * - local skew, setup / hold pairs, slow corner (ns)
     - 0.240 / 0.286
     - 0.164 / 0.144
     - 0.191 / 0.144
   * - local skew, setup / hold pairs, fast corner (ns)
     - 0.095 / 0.111
     - 0.058 / 0.056
     - 0.082 / 0.061
   * - worst gated branch against the main tree, slow / fast (ns)
     - +0.194 / +0.077
     - +0.034 / +0.028
     - +0.028 / +0.026
   * - clock trunk segments (all on the trunk rule)
     - 973
     - 1,334
     - 1,508
   * - IR drop, worst rail
     - 0.067%
     - 0.090%
     - 0.100% (VDD, at a new flop of the pacing)
   * - power on the workload (mW)
     - 23.3 (23.5 in release 1.0)
     - 109.6
     - 108.8
   * - placed cells
     - 22,403
     - 22,281; 83,396 over both levels
     - 22,512; 83,609 over both levels
   * - coverage, lines / branches
     - 96.6% / 95.3% (96.6% / 96.4% in release 1.0)
     - 100% / 99.66%
     - 100% / 99.66%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The tile's layout is release 1.0's, rebuilt from the same inputs. Its power
and coverage moved because the testbench's runs changed. The top's local
skew rose where the ECO's new leaf inverters sit a little later than their
neighbours (latest main-tree register 1.841 ns, against 1.806 ns), the trunk
segment count rose with the ECO's reroute, and the IR drop with the new
logic; every figure stays within its limit. The top's surviving mutant is the
tile's schedule start flag, which the sign-off's prover left undecided in
this draw and the project's proof shows changes no output.

Worst paths
-----------

The worst setup and hold paths of both levels are those of release 1.0
(``release_signoff.rst``): at the tile the sample buffer's SRAM read
(+0.668 ns) and write data (+0.030 ns), at the top the result store's SRAM
read (+0.753 ns) and write data (+0.039 ns, +0.040 ns in release 1.0). The
ECO's logic is on none of them.

Project checks
--------------

Both levels passed every project check, and the top's equivalence proof
passed:

.. code-block:: text

   correlator_tile: 6 passed, 0 failed
   tracker: floorplan 22, clock route 3, clock skew 8, scan shift (512 bits
   through 8 chains), reset checks of RTL and netlist, flat timing 4
   (setup +0.669 ns, hold +0.089 ns, insertion 2.555 ns): 7 passed, 0 failed
   make top-equivalence: Verdict: EQUIVALENT (exit 0)

The hand-off views (23 files) were written from the ECO layout. The run took
40 minutes, from 06:27 to 07:07 by the machine's clock.

Not run or not judged
---------------------

The sign-off command does not trace scan chains, which the project's scan
shift simulation does. The beat monitor of the setup pacing
(``tb/setup_beat_monitor.sv``) is run by hand and is not part of this run
(``setup_pacing_bench.rst``). Dynamic IR drop, electromigration and crosstalk
were not analysed.
