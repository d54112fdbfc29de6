Sign-off of release 1.2.1
=========================

Release run
-----------

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran from an empty
``build/`` in a fresh work tree at ``4e8036e``, from 19:45 to 20:27 on one
machine, beside CI. It rebuilt both levels, ran the sign-off command and the
project's checks at each level, proved the routed top equal to the RTL and
wrote the hand-off views (23 files). make exited with 0.

::

   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   7 passed, 0 failed
   [eqcheck] Verdict: EQUIVALENT (exit 0)

The record item passed at both levels: every figure lies within 2% of the
runs with ``--record`` below. The tile is release 1.2's tile-22 again, and the
top's ``final.def`` is byte for byte top-43's (tile-25 and top-44 in the run
table). The top took 51 hold buffers, and the project's floorplan and
clock-route checks passed with the rules of release 1.2.


Runs with --record
------------------

The tile was not laid out again. Its sign-off with ``--record`` (tile-24) ran
on release 1.2's layout (tile-22) with the testbench of release 1.2.1, and the
top's (top-43) on the top built by ``make top NUM_CORES=8`` at ``c910550``:

::

   SIGNOFF PASS correlator_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile's figures equal tile-22's (setup +1.229 ns, hold +0.076 ns,
21.16 mW). The project's checks passed on both layouts (tile 6 of 6 from
release 1.2's run, top 7 of 7).

========================  ====================  ======================
figure                    top-33 (release 1.2)  top-43 (release 1.2.1)
========================  ====================  ======================
setup slack (ns)          +0.688                +0.488
hold slack (ns)           +0.054                +0.076
workload power (mW)       93.570                93.484
IR drop, worst rail       0.078%                0.075%
placed cells              20,801                20,474
hold buffers              847                   51
wire length (um)          1,926,136             1,985,617
lines, branches           100%, 99.82%          100%, 99.82%
mutants, all and control  28 of 30, 17 of 20    29 of 30, 18 of 20
bench runs (s)            98                    104
========================  ====================  ======================

The tile's mutants stay at 28 of 30 and 19 of 20 on the same draw. The three
survivors are proved equal in functional use (tb/README.rst), and so are two
of the top's three. The top's setup fell by 0.2 ns with the blockages, whose
effect on the loop engine's arctangent path was not traced (the worst path in
every run, see top_channels_1_2_1.rst).

Function and earlier releases
-----------------------------

The RTL is release 1.2's. ``make release-equivalence`` proved both levels'
synthesized netlists equal at their ports to release 1.1.1's RTL (exit 0, 2
minutes). The twelve runs of the sign-off's bench passed with turnaround 26,
schedule 3,734, three lanes and 20 channels, and CI's ``make pacing-checks``
passed. ``make compare-release`` rebuilt releases 1.1.1 and 1.1 from their
commits and printed ``LAYOUTS EQUAL: 10 of 10 files``. Release 1.2, built
again from ``3f5665a`` in a work tree of its own (``make tile top
NUM_CORES=8``), gave the same ten files as its release run
(``scripts/compare_layouts.py``, ``LAYOUTS EQUAL: 10 of 10 files``).

CI (``bash .ci/run`` in a fresh clone of ``4e8036e`` with an empty ``HOME``)
passed 11 of 11 steps in 846 s, beside the release run, and 11 of 11 in
707 s in a fresh clone of ``cd00760``, which adds ``make top-report`` and
documents.
