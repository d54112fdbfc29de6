Sign-off of release 1.3
=======================

Both levels of release 1.3 were laid out from the RTL at 8 threads (tile-28
and top-50, ``runs/release_1_3_layouts.rst``) and signed off with
``--record`` at ``a49de61`` (``signoff run signoff/LEVEL.toml -j 14
--record``), the tile first, since the top's LVS takes the tile as clean only
once the tile is signed off. A whole run of the top beside the tile's, before
the record, had stopped at that item:

::

   ERROR lvs          12 of 13 items passed, 1663 s
           error inside/correlator_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

That run's gate-level simulation also failed the test-mode test, whose reset
checks ran in shift, where the netlist's scan flops take their scan inputs.
The checks now run in capture (``tb/tracker_tb.sv``, do_test_mode):

::

   FAIL  gatesim      23 of 24 items passed, 3296 s
           fail final/test=regmap: ... WREADY not high at the first clk edge after the AXI reset in test mode

Record runs
-----------

::

   SIGNOFF PASS correlator_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ==============  ==============  ==================
figure                      tile-29         top-51          release 1.2.1
==========================  ==============  ==============  ==================
setup slack (ns)            +0.885          +0.982          +1.229, +0.488
hold slack (ns)             +0.055          +0.022          +0.076, +0.076
workload power (mW)         21.614          95.107          21.16, 93.484
static IR drop              0.067%          0.065%          0.075%, 0.075%
cells after synthesis       18,215          14,305          17,678, 14,447
placed cells                21,654          19,830          21,265, 20,474
coverage, lines/branches    99.21%, 99.05%  100%, 99.48%    99.07/98.45, 100/99.82
mutants, all/control        29/30, 20/20    29/30, 19/20    28/30 19/20, 29/30 18/20
==========================  ==============  ==============  ==================

The top's hold slack is a scan input into the first flop of chain 5
(``gain_c2[0]``), whose dump capture gate now hangs one buffer lower. The
top's branch coverage of the record run lost two branches of the loop
engine, which only a clock edge without the register's enable reaches: up to
release 1.2.1 the test-mode test held the gates open with ``test_mode``, and
from release 1.3 only ``scan_en`` opens them. The test-mode test now also
shifts with the resets released, which checks that ``axi_aclk`` follows
``clk`` there, and the top's bench, coverage and gate-level runs after that
change (``--only lock,design,bench,coverage,gatesim``) passed with 578 of 579
branches (99.83%) and 24 of 24 gate-level runs.

Release 1.2.1 rebuilt
---------------------

``make compare-release RELEASE_BUILD=<release 1.2.1's release build>
NUM_CORES=8`` now builds release 1.2.1 from ``4e8036e`` in a work tree of its
own and compares it with that release's release build. At ``f2e84c0`` it
took 4 min 40 s and printed:

::

   SAME  correlator_tile/final.def: sha256 1cc7572116348813
   SAME  tracker/final.def: sha256 b0a1eb704314d2d6
   SAME  correlator_tile/final.gds: strmcmp finds no difference
   SAME  tracker/final.gds: strmcmp finds no difference
   LAYOUTS EQUAL: 10 of 10 files

``make release-equivalence`` is retired, because release 1.3 changes the
function at both levels' ports, so neither level can be equal to release
1.1.1's RTL there. Each level is proved equal to its own RTL by the
sign-off's equivalence item and the top also by ``make top-equivalence``.

CI
--

CI (``bash .ci/run`` in a fresh clone with an empty ``HOME``) failed one
step at the first release candidate, ``7b941af``, after 838 s:

::

   == top_early
   ERROR constrained  0 of 1 items passed, 5 s
           error run: openroad exited with 1: Error: constraints/shift_enables.tcl:13: shift mode: the netlist has no scan flops
   10 passed, 1 failed

The early check times the top's synthesized netlist, which has no scan flops
yet, and the shift mode's constraints stopped on it. They now hold the scan
flops' enables only where there are scan flops (``0d7de32``), and the early
check of that netlist passes. At ``0d7de32`` CI passed 11 of 11 steps in
855 s, beside the release run.

Release run
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from an empty ``build/``
in a fresh work tree at ``0d7de32`` ran from 00:53 to 01:41 (48 min) and
exited with 0:

::

   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   Verdict: EQUIVALENT (exit 0) ...      (make top-equivalence)

The tile's project checks passed 7 of 7 and the top's 8 of 8 (floorplan,
clock route, clock skew, scan shift, scan capture, reset on RTL and netlist,
and at the top flat timing), and the 23 hand-off files were written. Both
levels' ``final.def`` equal those of tile-28 and top-50 byte for byte, and
every figure equals the record's: coverage tile 99.21% and 99.05%, top 100%
and 99.83%, mutants tile 29 of 30 and 20 of 20, top 29 of 30 and 19 of 20.

An earlier attempt at the same commit was stopped. The sign-off of the
first candidate's release run, stopped when CI failed at ``7b941af``, had
kept writing into the build folder of the next attempt after that folder was
made again at the same place, and the top's sign-off then refused it
(``holds files that signoff did not write``). The run above used a new work
tree and build folder.
