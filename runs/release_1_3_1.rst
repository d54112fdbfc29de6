Release 1.3.1: defects at the ports
===================================

Release 1.3.1 mends four defects of release 1.3's RTL that were found at the
tracker's ports, and two written reasons that were false. Every change to
the RTL, constraints and flow went into one layout of each level, laid out
again from the RTL by the flow at 8 threads, and both levels were signed off
again. The schedule bound of 3,986 cycles, the turnaround of 26 cycles and
the 200 and 4,300-cycle command bounds are unchanged.

Epoch on the last sample of a pass
----------------------------------

A wrap of the code phase on the addition after a pass's last sample was kept
in the context (bit 52 of word 11) and found only at step 0 of the channel's
next pass, after that pass had loaded its context. The dump then came about a
buffer after the last accumulate, its rates acted only from the pass after
that, and a disable completed in between lost the record. At three lanes the
next pass also issued step 0 from the dump state, where the scheduler raised
no read restart. The previous pass's last step (sample 2,046) had read word
``(2,046 + 2) >> 2``, which wraps to 0, so the gearbox shifted nothing in and
step 0 took word 0 of the bank that the previous pass had read.

The scheduler now dumps such an epoch after the last step and goes on to the
save (``d149200``). The dump clears the pending flag, which is therefore
never saved, and every issue of a pass's first step restarts the gearbox. The
dump costs 13 of the tile's cycles, like a dump whose epoch falls on the first
sample of a step, so the schedule bound's term of at most 14 cycles for the
one dump of a pass holds. The interface specification (Sums) says where the
epoch is dumped, and the reference model dumps it at sample 2,048 of the pass
(``a03e6cc``). Regenerating every case changed no existing case file.

The run pass_end_epoch (``769d106``) sets up two channels of tile 0 whose
wraps fall on the last addition of the pass of buffer 3, one in its start
pass (chip 9,974) and one in its second pass (chip 9,718), and disables the
first in buffer 4. A channel of tile 1 repeats the start-pass case. The run
is in the tile's sign-off list and in ``make two-lane-checks``, which runs
the testbench on a two-lane copy of the RTL (``f45e76c``).

On release 1.3's RTL the run fails at three lanes, in the four-state
simulator,

.. code-block:: text

   BENCH FAIL 838447000 pass_end_epoch: record of channel 0, dump 1 (buffer 3) never seen

and the same way at two lanes, with the later records of the two channels
that run on missing too (run record "Epochs at the end of a pass", which
also separates the stale first word from the late dump in a scratch run).
On the mended RTL it passes at two, three and four lanes.

Core reset at the AXI slave
---------------------------

The address readies were registered from the core synchronizer's output at
each ``axi_clk`` edge, so they fell only at the edge after an assertion of
``rst_n``, and that edge still took a request. The same output reached the
busy bit, the command issue and the read response as data, and so did the
result store's done flag and the open setup request, both cleared by the
core reset. An assertion close to an edge could reach some of these flops
before the edge and others after it (``runs/reset_crossings_1_3.rst``).

The readies now have an asynchronous clear from the core reset and rise only
from the core's state taken through one ``sync_cell`` on ``axi_clk``, which
every AXI flop reads (``92eabf8``). The open setup request reaches the AXI
side through one flop, the done flag is reset with the AXI side, and the
address registers follow a waiting request rather than the handshake, so
that only the held flags see a ready that the reset clears (``bd9a51f``).
After a release the readies rise two ``axi_aclk`` edges later than before.
``scripts/reset_crossings`` fails on release 1.3's RTL and passes on release
1.3.1's (``reset_crossings: PASS: 1262 core-reset flop bits, 426 AXI-side
flop bits, 90 crossings (89 into one flop, 1 listed, 0 failed)``).

The resets run now asserts ``rst_n`` alone 40 times at random points of the
``axi_aclk`` cycle under back-to-back reads and writes, with a monitor that
fails on an address handshake at any edge while ``rst_n`` is low and matches
every R and B beat to an open request. On release 1.3's RTL, in the four-state
simulator with seed 1, 9 of the 40 resets took a handshake:

.. code-block:: text

   BENCH FAIL 532747000 resets: AW handshake at an axi_aclk edge 15.298 ns after rst_n fell
   BENCH FAIL 536497000 resets: AR handshake at an axi_aclk edge 0.142 ns after rst_n fell

and in the sign-off's bench the run failed with ``AW handshake at an
axi_aclk edge 8.446 ns after rst_n fell``. The reads waiting at an assertion
were answered once with OKAY on both RTLs, because a zero-delay simulation
cannot show the race between flops. The structural check is what fails on
it.

Loop state write after a start sequence
---------------------------------------

An idle tile counts the beats it takes, so the start sequence of a channel
left a count of 10. Once the tile ran, the share check compared the count
and a loop state write's zero beats with the share of 6, and the write waited
for the next buffer start while every later command returned SLVERR. A
command with no beat now passes the check (``4ea27cd``), and so does the
model's share. The pacing case idle_state_write writes the start sequence
into tile 1 after a buffer start and then a loop state write, which must be
complete within 200 cycles of its write response. On release 1.3's RTL:

.. code-block:: text

   idle_state_write FAIL ... loop state write to channel 6 complete 3546 cycles after its write response, limit 200, released by the next buffer start

It fails the same way at two lanes (channel 4), and after the mend it
completes 6 cycles after its response at three lanes. It runs in ``make
pacing-checks`` and ``make two-lane-checks``.

Written reasons
---------------

The shift mode's ``axi_clk`` in ``constraints/tracker.sdc`` and the reset
crossing of ``signoff/tracker.toml`` gave reasons that were false since
release 1.3 (``test_mode`` holding the divider's gate open, a synchronizer
on ``axi_clk``). They now name ``scan_en`` and the synchronizers as built,
with the AXI slave's ``sync_cell``.

Layouts and sign-off
--------------------

The levels were laid out again from the RTL by ``make tile`` and ``make
top`` at 8 threads. Three faults were found on the way and mended before
the record:

- At ``5ff79f3`` synthesis folded the raw ``rst_n`` into the logic after the
  core reset's test-mode multiplexer (top-55). The result was correct, but a
  structural trace saw ``rst_n`` reach 305 clear pins past the synchronizer,
  and the sign-off's reset crossing item failed. Each of the five bypass
  multiplexers is now a kit multiplexer cell behind ``reset_select``, kept
  as written (``edda8e7``), and the item passes (top-56).
- The tile's sign-off takes the kit cells' models from the tile's own design
  files, so its testbench, which runs the whole tracker, did not build with
  the new cell (tile-33). ``reset_select.sv`` is listed among the tile's
  files (``46bbec6``). The tile's netlist and layout are unchanged byte for
  byte.
- In top-57 one net of a gated branch's tree (``clknet_1_0__f__00576_``)
  turned at a via on the first track above the loop state SRAM's top edge,
  where the router narrowed it to the default width for 0.14 um. The trunk repair blocked
  the piece on Metal4 with margins up to 8 um, and the via came back five
  rounds running. Margins of 16 and 32 um broke 46 other pieces (top-58),
  and a blockage on both layers moved the piece to ``clk_split`` at the same
  edge (top-59). The repair now blocks a narrow piece within 2 um of a
  macro along the macro's whole edge on both trunk layers (``53be793``),
  which clears it in the first round (top-60).

The whole sign-off with ``--record`` at ``53be793`` (``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record``, tile-34 and top-61) gave SIGNOFF PASS at
both levels (tile 29 passed, top 30 passed), every project check (tile 7 of
7, top 9 of 9, the reset crossing check among them) and the top's
equivalence proof (EQUIVALENT, exit 0).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (tile-29, top-51)
     - release 1.3.1 (tile-34, top-61)
   * - setup slack, tile and top
     - +0.885, +0.982 ns
     - +0.689, +0.780 ns
   * - hold slack, tile and top
     - +0.055, +0.022 ns
     - +0.075, +0.073 ns
   * - workload power, tile and top
     - 21.614, 95.107 mW
     - 21.291, 93.973 mW
   * - static IR drop, tile and top
     - 0.067%, 0.065%
     - 0.074%, 0.068%
   * - hold buffers (flow), tile and top
     - 224, 77
     - 319, 18
   * - flat insertion to the tile flops
     - 2.666 ns
     - 2.684 ns
   * - cells synthesized, tile and top
     - 18,215, 14,305
     - 18,164, 14,438
   * - mutants, tile (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mutants, top (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, top (lines, branches)
     - 100%, 99.83%
     - 99.64%, 99.48%

Setup fell by about 0.2 ns at both levels. The tile's worst path moved with
its new placement (the tile's RTL changed only in the scheduler and the code
generator), and no path was traced. The top's coverage fell because its
twelve runs do not reach the tile's new dump after the last step, which the
tile's list reaches (pass_end_epoch). The tile's one surviving mutant is the
window's chip n+2 read with bit 1 of the code index inverted
(``code_generator.sv`` line 158, line 157 in release 1.3), the kind of
mutant that the proofs window_chip_select and window_chip_select_1 cover for
the two registers of code 2. Which register this draw took was not traced.
The top's survivor is the dump beat without its reset (dump_beat_reset).
``python3 tests/proofs/prove_mutants.py`` at ``e68b918`` proved all seven
mutants of its list equal in functional use on release 1.3.1's RTL (7 passed,
0 failed).

Release run
-----------

Release 1.3.1 is commit ``72389c6``, which holds ``7f25833``'s recorded
figures. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from an empty
build in a fresh work tree at that commit (04:26 to 04:48, beside CI) gave:

.. code-block:: text

   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passed (tile 7 of 7, top 9 of 9), the top's equivalence
proof gave EQUIVALENT (exit 0), the 23 hand-off files were written, and make
exited with 0 (tile-35 and top-62). Both levels' ``final.def`` equal those of
tile-34 and top-61 byte for byte (sha256 ``2589a902b0c8...`` and
``0b60d0549c3f...``). CI (``.ci/run`` in a fresh clone of ``72389c6`` with
an empty ``HOME``) passed 12 of 12 steps in 519 s. CI at ``9bc7c6a``, which
differs only in the recorded figures, passed 12 of 12 in about 575 s. CI at
``3da2c0b`` had failed one step, the reset crossing self-test on release
1.3's RTL, which read the file list of the present tree with the new
``reset_select.sv``. It now reads release 1.3's own list (``0becc83``).
