Bench cases of release 1.3
==========================

Three gaps of the testbench were closed in the boundary_races run, which
the sign-off's bench list holds in the boundary run's place: a bound on a
record's epoch that was too low inside a strobe burst, the check that a
dropped record is never read, and a record whose arctangent shift reaches 7.
The run has 149,337 core cycles against about 74,000 before, and its case
files are the only ones that changed (``python3 tests/gen_cases.py`` leaves
every other file byte for byte). The tile's bench list takes the run too.

Highest epoch in a burst
------------------------

Strobes latched before one record boundary make one swap (Banks and Ordering
in the interface specification), so a burst can make fewer swaps than
strobes. The bench counted the burst's swaps from ``EPOCH`` and took the
lost ones off both ends of every later record's epoch range. A record due
inside the burst has seen only the losses before it, so its highest epoch was
too low when the losses came after it. The bench now moves the highest epoch
only by the swaps that the burst lost beyond its strobes after the record,
and ``add_bias`` takes the number of strobes for that.

No earlier run had such a record, because the generator counted a whole
burst into the range of any record whose window it touched. The new burst
(2,025 strobes two cycles apart) marks its strobes one by one. It starts two
words before the end of a leading record's window and runs through the
records of the next buffer, so the leading record, written at epoch 4
before the burst, gets the range 4 to 13, and the burst loses its swaps at
the trailing records only. With the old bound the run fails:

::

   2025 strobes 2 cycles apart gave 1997 swaps
   BENCH FAIL 1246163000 boundary_races: record of channel 2, dump 1 (buffer 20) never seen

With the new bound it passes and reads the record at epoch 4. The same
line came with the new bound when the record's range was set to 0 to 3 in a
scratch copy of its case file.

Dropped record never read
-------------------------

The race of a ``RECORD_DROPPED`` clear against a drop writes the dropped
record without flag bit 1, because the clear wins and the bit must read
clear. Flag bit 1 also carried the check that the record is never read, so
that check was lost. Such a record now carries flag bit 4, which the bench
holds to the same check and leaves out of the expected ``RECORD_DROPPED``.

A scratch copy of the RTL whose result store writes a dropped record into
its bank (``bank_written`` without ``!dropping``) passes the run as it stood
at ``bdcfb68`` and fails it now:

::

   BENCH FAIL 617396000 boundary_races: record of channel 15, dump 1 (buffer 14) written, but its bank already held the channel

Strong signal
-------------

The largest prompt pilot sum in ``samples.hex`` is near 600,000, a shift of
5, so the mutant that holds bit 1 of the arctangent's shift at 0 above a
shift of 6 survived releases 1.2 and 1.2.1. From buffer 19 the run takes its
samples from ``samples_strong.hex``, made for one channel of tile 0 whose
carrier stands still. Each sample sits at the corner of the 4-bit range
that the signs of the carrier and of the E5a pilot chip point to, so the sum
grows by about 75 a sample. The channel's first dump sums 5,400 chips and
gives:

::

   word 3 (S[2])  0025101a   2,428,954
   word 18        00010007   shift 7 at E5a
   largest prompt shift of the records read: 7 at E5a, 0 at E5b

On a scratch copy of the RTL with that mutation the run fails with
``record of channel 1, dump 1 (buffer 33) differs from the model`` and word
18 read ``00010005`` for ``00010007``, on release 1.2.1's RTL and on 1.3's.
A ``samples_strong.hex`` without its length word fails the run at once with
``stream length 0 in tests/cases/samples_strong.hex``. The generator stops
with ``the strong channel's E5a shift is 6, not 7`` for a dump of 4,000
chips.

Sign-off runs
-------------

All runs used ``-j 4`` and the four-state simulator's checks used 4
threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit, RTL
     - result
   * - top, lock, design, bench, coverage
     - ``d8bd4d1``, release 1.2.1
     - PASS, 12 runs in 114 s, lines 100 % (1,301), branches 99.82 % (561 of
       562)
   * - top, the same
     - ``bb52a99``, release 1.3
     - FAIL: regmap ``axi_aclk does not follow clk in test mode with both
       resets asserted``, as expected before the test mode test followed
       the new specification; coverage not computed
   * - tile, the same
     - ``bb52a99``, release 1.3, three runs
     - PASS, lines 92.93 % (473 of 509), branches 94.79 % (200 of 211)
   * - top, the same
     - ``b39978e``, release 1.3
     - PASS, 12 runs in 121 s, lines 100 % (1,382), branches 99.83 % (578 of
       579)
   * - tile, the same
     - ``b39978e``, release 1.3, four runs
     - PASS, 34 s, lines 99.21 % (505 of 509), branches 99.05 % (209 of 211)
   * - top, the same
     - ``23520f9``, release 1.3, with the restart
     - PASS, 12 runs in 98 s, lines 100 % (1,382), branches 99.83 % (578 of
       579)
   * - tile, the same
     - ``23520f9``, release 1.3, with the restart
     - PASS, 30 s, lines 99.21 % (505 of 509), branches 99.05 % (209 of 211)
   * - top, design, bench, mutants
     - ``b39978e``, release 1.3
     - PASS, 29 of 30 caught over all modules (3 proved equivalent), 19 of
       20 in control logic, 1,131 s

Against release 1.2.1 (top 100 % and 99.82 %, tile 99.07 % and 98.45 %), no
FIGURE line moved: turnaround 26, schedule 3,734, three lanes and 20
channels. The top leaves only ``pass_scheduler.sv:283`` open, the schedule
report that waits for an idle dump port, as before. Release 1.3 added the
tile's holds for beats that meet a swap, and no update beat of the tile's
three runs meets one, so the tile fell to 92.93 % of lines with them. The
trailing records of the burst end their passes with a cycle step, so their
three update beats wait behind a swap, and with boundary_races in its list
the tile leaves only the dump beat's reset branch (``dump_port.sv:67``) and
the same wait for the port.

The runs' own time was 98 to 121 s at the top against 101 s in release
1.2.1 (``9623fda``), and 30 to 34 s in the tile against 17 s. boundary_races
took 10 to 13 s at the top, with about twice its earlier cycles, and 12 to
14 s in the tile, where it is new. The rest of the spread is the load of a
shared machine (early_swap took 30 to 42 s in these runs for the same
525,079 cycles). ``make pacing-checks`` passed after the merge (``PACING CHECKS
PASS: 11 runs, 59 s``).

The sign-off's draw at the top caught the arctangent's shift bit with
boundary_races:

::

   108,control,caught,test=boundary_races,"rtl/arctangent.sv:85: bit 1 of the value after 'smallest = 4'(h);' stuck at 0 ..."

Its survivors were the scheduler's start flag (``pass_scheduler.sv:350``)
and the dump beat without its reset (``dump_port.sv:66``), so the top
catches 29 of 30 and 19 of 20 against release 1.2.1's 29 and 18. Both
survivors are proved equivalent by ``tests/proofs/prove_mutants.py``, which
was ported to release 1.3's ports (``scan_en`` opens the clock gates, the
pass scheduler has no ``swap_grant``):

::

   python3 tests/proofs/prove_mutants.py            6 passed, 0 failed (323 s)
   python3 tests/proofs/prove_mutants.py --control  6 passed, 0 failed (every control change found)

The tile's draw (``signoff run signoff/correlator_tile.toml --only
design,bench,mutants -j 4``) moved into the holds that release 1.3 added to
``context_store.sv``. At ``d11687c`` (637 s) it caught 28 of 30 over all
modules (3 set aside) and 16 of 20 in control logic, against release
1.2.1's 28 and 19:

::

   survivor 90 (control): rtl/context_store.sv:87: u_context_store.loop_any stuck at 0
   survivor 104 (control): rtl/context_store.sv:103: u_context_store.pending_setup inverted in '!pending_setup' ...

A held loop update changes only the channel's next pass, and the trailing
channels, whose updates wait, had zero gains and dumped next 30 buffers
later, past the run's end. boundary_races now writes carrier gains of 1
with their setups and starts the first trailing channel again after its
update waited, so its next record shows the rates that the update wrote. A
scratch copy of the RTL with ``loop_any`` stuck at 0 then fails the run in
the four-state simulator with ``record of channel 0, dump 1 (buffer 26)
differs from the model``, and the draw at ``23520f9`` (626 s) catches 28 of
30 and 18 of 20:

::

   90,control,caught,test=boundary_races,rtl/context_store.sv:87: u_context_store.loop_any stuck at 0
   104,control,caught,test=boundary_races,"rtl/context_store.sv:103: u_context_store.pending_setup inverted ..."
   survivor 30 (all): rtl/context_store.sv:256: u_context_store.from_setup stuck at 1 in 'issue_held && from_setup' ...
   survivor 107 (control): rtl/context_store.sv:208: 'loop_rates_load || loop_code_rate_load' stuck at 0 ...
   survivor 108 (control): rtl/context_store.sv:237: u_context_store.setup_control_load stuck at 1 ...

The fourth survivor, the chip select of ``code_generator.sv:157``, is proved
equivalent by ``window_chip_select``.

Not checked
-----------

The restarted channel is local channel 0 of tile 0, and no run checks the
next record of another channel whose update waited, or holds a setup
command and an update in one tile at once. The three remaining survivors of
the holds (lines 208, 237 and 256 of ``context_store.sv``) were not
analysed further and stand as misses of the bench. The top's mutants were
not run again after the restart was added (``23520f9``). Only the
three-lane build and seed 1 were run. The burst's one-by-one marks estimate
each strobe's stream word from the bench's step times, and the case holds
because the leading record is written long before the burst begins. The
project README's list of known weaknesses still names the old bound as
open.
