Marowijne-TRK design plan
=========================

Marowijne-TRK is the Galileo E5 tracking engine of a wideband survey
receiver, built for IHP SG13G2 at 120 MHz. The top level, ``tracker``, takes
4-bit complex samples at 61.38 Msps from the front end, crosses them into the
core clock and broadcasts them to four copies of one hardened partition,
``correlator_tile``. Each tile buffers 2,048-sample blocks in a ping-pong pair
of SRAMs and replays each block once for every channel it serves, so one set
of three lanes correlates five channels in turn. The tiles dump their sums at
every
code epoch to a loop engine at the top, which closes the carrier, subcarrier
and code loops and writes new rates back into the channel's context. Software
sets channels up and reads results over AXI4-Lite at 60 MHz.

The receiver runs for fifteen years without a break, so timing is closed with
an aging derate at the slow corner (see Clocking and timing). The behaviour at
the ports and registers is specified in the Tracker interface specification.

Data flow and rates
-------------------

A sample is 4-bit I and 4-bit Q. The top packs four samples into a 32-bit word,
so a word arrives every four sample clocks (65.2 ns, 7.8 core cycles). A buffer
of 2,048 samples is 512 words and lasts 33.37 us, which is 4,003.9 core cycles.
Because the sample clock is asynchronous, a buffer period is 4,003 or 4,004
cycles, and a tile's schedule must fit in 4,003.

Each tile has ``LANES`` lanes. Lane k takes sample k of each word, so at four
lanes a pass reads one word a cycle and takes 512 cycles. The accumulators add
the four lane products to every running sum each cycle.

.. list-table::
   :header-rows: 1

   * - lanes
     - cycles per pass
     - passes per buffer
     - channels in all
   * - 4
     - 512
     - 6
     - 24
   * - 3 (built)
     - 683
     - 5
     - 20
   * - 2
     - 1,024
     - 3
     - 12

A context swap between passes saves the outgoing channel's phases and sums and
loads the next channel's. Its budget is 60 cycles (45 at three lanes),
including the fill and drain of the lane pipeline. A pass also allows 67
cycles for one dump at its worst. The loop engine serves one dump at a time and
is busy for at most 20 cycles a dump. A tile can find all three others ahead of
it, so it waits at most 60 cycles, and it then drains its sums in 7. At four
lanes
six passes take at most 6 x (512 + 60 + 67) = 3,834 cycles, leaving 169 of the
4,003, and at three lanes five passes take 5 x (683 + 45 + 67) = 3,975.

``LANES`` is a constant of the shared package and is not overridden at any
instance. It was set after the first synthesis to the value whose tile cell
count lies nearest the planned 17,000. Synthesis of the tile at the slow
corner gave:

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - cells without buffers and ties
     - registers
   * - 4
     - 20,189
     - 19,446
     - 2,302
   * - 3
     - 18,498
     - 17,718
     - 2,309
   * - 2
     - 15,319
     - 14,493
     - 2,122

so the design is built with three lanes and 20 channels.

As built, a swap takes 36 cycles and a dump takes at most 14 of the tile's
cycles (more than the 7 planned, because the sums stay in the tile until the
last beat is taken and the epoch word is replayed). A dump whose epoch falls
on the first sample of a step takes 13, and so does one whose wrap falls on
the addition after the pass's last sample, which is dumped before the save
with no step to replay. The loop engine takes one dump
every 21 cycles (20 for the record and one between records for a bank swap),
and the dump port grants in the cycle after a dump is offered, so a tile that
finds all three others ahead of it waits 1 + 3 x 21 = 64 cycles. An early
bank swap uses the same cycle between records as a swap at a strobe, so it
adds nothing. A five-pass schedule without dumps takes 5 x (683 + 36) + 1 =
3,596 cycles, and the worst schedule is therefore

    3,596 + 5 x (14 + 64) = 3,986 cycles,

17 cycles inside the 4,003 of the shortest buffer period. Schedule bound, in
the interface specification, lists the terms with the RTL's reasons.

Up to release 1.2.1 each update or setup beat into a tile took the context
port ahead of the swap engine and held a swap for a cycle. With three update
beats after each dump and the 6 setup beats of a buffer's share, the terms
added up to 3,596 + 5 x (14 + 64 + 3) + 6 = 4,007 cycles, four over the
period, and the claim that no register access can make a schedule overrun
rested on the longest schedule that the testbench could build (3,995 cycles,
Worst schedule in the run records). Release 1.3 removes the beats from the
sum. The swap engine has the port whenever it asks, and a beat that meets a
swap waits in the tile and is written in the first free cycles, in order.
A tile takes at most one loop update in a pass, of three beats at most, and
the loop engine starts a setup command only while the tile's setup hold is
empty (``setup_ready``). The holds therefore never overflow,
``update_ready`` stays high, and a held beat never stalls the loop engine or
another tile. A loop update held behind its own tile's swap reaches the
context up to 35 cycles of port access later than the turnaround counts
(R68). That is contention for the context port, and the channel reads the
words only at its next pass, a buffer later.
The loop engine still paces setup commands with a share of 6 beats per tile
and buffer, which no longer bounds a schedule but keeps the waits for a
share that drivers of earlier releases see. A command waits at most 4,096 cycles
for a share (the renewal also comes 4,096 cycles after the last one when no
buffer starts), so a command completes within 4,300 cycles.

Three ways to bring the sum at least 16 cycles under the period were weighed
by the flops that they add, counted from their registers before synthesis.

.. list-table::
   :header-rows: 1

   * - mechanism
     - cycles in hand
     - added flops per tile
     - comment
   * - beats held behind a swap (built)
     - 17
     - about 220 (one loop update of 129 data bits, one setup beat of 80
       bits and a control write)
     - setup commands wait for the tile's hold
   * - a general queue of four beats
     - 17
     - about 320
     - no new port for the beat's kind
   * - a dump port that holds all six beats, so a tile never waits for the
       loop engine
     - over 300
     - about 520 (the 24 sums of 26 bits, less the beat held now)
     - does not fit the 3% of area that the specification leaves

The cells and power that the change took at both levels are given beside
release 1.2.1's in Release 1.3 under RTL freeze.

The workload test of the testbench, with all 20 channels running, measures
3,733 cycles.

The sums do not wrap within the longest coherent integration of 1 ms. A lane
product is at most 112 in magnitude (9 bits signed), and 61,380 samples of it
need 24 bits with the sign, so 26-bit sums leave a factor of four.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - tile
     - ``sample_buffer``
     - two 512x32 SRAMs, one written from the broadcast while the other is
       replayed
   * - tile
     - ``pass_scheduler``
     - runs a schedule of passes at each complete buffer, skips disabled
       channels, runs the context swaps and the epoch stall and replay
   * - tile
     - ``carrier_nco``
     - the coupled centre-carrier and subcarrier NCOs, giving the E5a and E5b
       phases of each lane
   * - tile
     - ``code_generator``
     - the four primary codes from eight LFSRs, with early, prompt and late
       chips per lane
   * - tile
     - ``lane``
     - carrier wipe-off of one sample for both sidebands, then 24 signed
       products
   * - tile
     - ``accumulator_bank``
     - 24 running sums, each a carry-save tree over the lane products and the
       sum with one final adder
   * - tile
     - ``context_store``
     - the 256x64 context SRAM and its arbiter between swaps and updates
   * - tile
     - ``dump_port``
     - sends the 24 sums in six beats at an epoch, and the schedule report
   * - top
     - ``sample_crossing``
     - packs samples into words and crosses them through a four-word
       asynchronous FIFO with Gray pointers
   * - top
     - ``sample_broadcast``
     - registers the word, its strobe and the buffer start and fans them out
   * - top
     - ``loop_engine``
     - dump arbiter, two arctangents, discriminators, cycle resolution, loop
       filters, setup commands, and the only write path into contexts and loop
       state
   * - top
     - ``loop_state``
     - the 256x32 loop state SRAM
   * - top
     - ``result_store``
     - two 512x32 result banks, swapped at a record boundary after each epoch
       strobe or early, before a channel's second record in one bank, and the
       interrupt
   * - top
     - ``axi_slave``
     - AXI4-Lite slave and register file on the divided clock
   * - top
     - ``clock_divider``
     - the 60 MHz clock from a clock gate enabled every other cycle

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_512x32``,
``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_cell``,
``reset_sync``), and so do the test-mode reset bypasses (``reset_select``, a
kit multiplexer cell kept as written, so that synthesis cannot fold the raw
reset into the logic after the synchronized one). There are 15 macros, three in each tile and three at the top.
The SRAMs' BIST inputs are tied off and ``A_DLY`` is tied high.

The lane products are sign-selected copies of the wiped-off sample, so each
accumulator is a multi-operand adder rather than a multiplier. Its carry-save
reduction and final adder follow "UFO-MAC: A Unified Framework for
Optimization of High-Performance Multipliers and Multiply-Accumulators",
sections 3 and 4 (compressor tree, and a carry-propagate adder shaped to the
arrival profile of its inputs). Terms that cannot take certain values together
allow simpler adders, as in "Multiplier Optimization by Exploring Logical
Correlations Among Partial Products", section 3.1.

Channel context
---------------

Each channel has a 32-word slot in its tile's context SRAM, and each field
has a single writer at the SRAM port. The tile writes its saved state (sums,
phases, LFSR states and the applied-adjustment bit). The loop engine writes
the rates, the adjustment and software's setup words. Software does not reach
an SRAM directly. Its setup goes to the loop engine as commands, which run
only between dumps and are therefore ordered behind any loop update still in
the pipeline. The enables and start flags sit in tile flops, reset by ``rst_n``,
and are written by the loop engine through a control word of the update port.

Loop turnaround
---------------

The target is at most 29 cycles from a channel's last accumulate to its
updated rates in its context, without contention.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last accumulate to the first dump beat at the tile port
     - 2
   * - tile port to the loop engine input register
     - 1
   * - second prompt beat
     - 1
   * - scaling of the prompts into the arctangents
     - 1
   * - two arctangents in parallel, 16 iterations, 2 a cycle
     - 8
   * - errors, envelopes, code discriminator and cycle resolution
     - 3
   * - loop filters, state read started when the channel number arrives
     - 4
   * - rates to the top output register
     - 1
   * - two update beats into the tile
     - 2
   * - context write
     - 2
   * - total
     - 25

The testbench reads ``LOOP_LATENCY`` and reports the turnaround as that figure
plus the five fixed cycles of the tile and the port (two to the first dump
beat, one to take it, two to write the context). The loop engine as built
needs 20 cycles of ``LOOP_LATENCY``, 21 with a third update beat, so the
turnaround is 25 or 26 cycles.

Clocking and timing
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port ``clk``
     - 8.333 ns
     - core clock, 250 ps setup and 50 ps hold uncertainty
   * - ``axi_clk``
     - clock gate after ``clk``, enabled every other cycle
     - 16.666 ns
     - forwarded on ``axi_aclk``, against which the AXI ports are timed
   * - ``sample_clk``
     - port ``sample_clk``
     - 16.292 ns
     - asynchronous to ``clk``

Each domain has its own reset, asserted asynchronously and released through a
synchronizer. The AXI slave takes the core reset's state through one more
``sync_cell`` on ``axi_clk``, and only its two address readies are cleared by
the core reset directly, so that no request is taken at the edge after an
assertion. The divider's enable register is reset only while ``rst_n`` and
``axi_aresetn`` are both asserted, so ``axi_aclk`` runs through a reset of
either alone. The modes are ``func`` and ``shift``. In shift mode all clocks
run at 25 MHz and ``scan_en`` holds the clock gates open, so ``axi_clk``
follows ``clk``. Each clock domain has separate scan chains, and every flop is
a scan flop. ``scan_en`` is a constant 0 in ``func``. In ``shift`` it is timed
as a port of ``clk`` with the shift budget (16 of 40 ns) to every gate's test
enable, because it falls before each capture pulse, while the scan flops' own
enables are held at 1 so that the functional paths are not timed in that
mode. ``test_mode`` is a constant in both modes.

Because ``clk`` and ``axi_clk`` are one synchronous family, the sign-off's
crossing check sees nothing between them, but the core reset still makes a
reset-domain crossing. Its assertion clears every flop on ``core_rst_n`` and
``flush_rst_n`` at once, and a value that falls close to an ``axi_clk`` edge
can reach one AXI flop before the edge and another after it. A value
launched by a flop that the core reset clears (the core synchronizer's
output included) must therefore enter the AXI side, the flops on
``axi_clk`` and those reset by ``axi_rst_n``, through exactly one flop. The
core reset may still clear an AXI flop directly, because a clear is not a
sample. ``scripts/reset_crossings`` checks this on the top's RTL, and the
project checks run it. It traces the data, enable and synchronous controls
of every AXI flop back through combinational logic to the flops that launch
them, and fails on a core-reset flop that reaches more than one AXI flop
unless the crossing is listed in ``scripts/targets/reset_crossings.txt``
with its exact sinks and a reason. The check is structural and cannot see
that two sinks never load in the same cycle, so such a case needs a listed
reason (``read_bank`` into ``result_bank`` and ``axi_rdata[4]`` is the only
one). It does not cover the other direction, where core flops read AXI
flops that ``axi_aresetn`` clears, nor the sample reset, a path into a
clock gate's enable, the netlist, or the AXI master, which samples the
address readies at the same edge as the slave. Its results are in the run
record "Reset crossings into the AXI slave".

The grade is applied by a script over the kit's corners. At every corner cells
and nets are derated by 5% early and late. At the slow corner (1.08 V, 125 C)
cells get a further 5% late derate for aging, so late cell delays are 1.10
times Liberty. Hold is checked at both corners on fresh cells. The constraints
set a 1.0 ns maximum transition on data and 0.4 ns on clock paths.

The 512x32 SRAM takes 6.38 to 6.55 ns from clock to data at the slow corner,
about 7.1 ns with the aging derate, which leaves about 0.9 ns of the 8.083 ns
budget. Every read data bit therefore goes straight into a flop beside the
macro, and the macro's clock should arrive at least 0.2 ns before that flop's.
The 256-word SRAMs take 5.2 ns (5.7 derated). Hold into the SRAM inputs is
long, so each SRAM is clocked ahead of the registers that feed it (SRAM clock
lead, below). A scan flop's clock to output (0.43 ns aged) and setup
(0.37 ns) leave 7.28 ns, and launch and capture clocks derated apart cost up to
0.3 ns more, so all other pipeline stages are budgeted at 6.8 ns of logic.

Port budgets are fractions of the clock that times each port: samples 7.3 ns
(45% of the sample clock), AXI 8.3 ns (50% of the AXI clock), the epoch strobe
and the interrupt 3.3 ns (40% of the core clock), and every port 16 ns of 40 ns
in shift mode. Every tile output comes from a flop and every tile input goes to
a flop, so the tile's budgets are half a cycle each way.

SRAM clock lead
~~~~~~~~~~~~~~~

The kit's Liberty asks for 0.81 to 0.98 ns of hold at an SRAM input at the
slow corner and 0.29 to 0.38 ns at the fast one, with the slews seen in the
tile (0.06 and 0.03 ns on the SRAM clock, 0.10 and 0.05 ns on the data). The
flop that drives an input stands beside the macro, so its clock to output is
nearly all the data path has. Release 1.1 padded these paths with 1,473 hold
buffers in the tile and 415 at the top. From release 1.2 each SRAM clock pin
is taken off the tree before it is built and hung on the register tree after,
at a point that puts it ahead of the registers that feed it by a designed lead.

.. list-table::
   :header-rows: 1

   * - corner
     - SRAM inputs
     - hold needed (ns)
     - clock to output (ns)
     - lead needed (ns)
     - lead available (ns)
     - setup cost (ns)
   * - slow
     - 512x32 and 256x32
     - 0.89
     - 0.34
     - 0.55
     - 6.50
     - 0.80
   * - slow
     - 256x64
     - 1.03
     - 0.34
     - 0.69
     - 6.50
     - 0.80
   * - fast
     - 512x32 and 256x32
     - 0.38
     - 0.15
     - 0.23
     - 7.46
     - 0.36
   * - fast
     - 256x64
     - 0.43
     - 0.15
     - 0.28
     - 7.46
     - 0.36

Hold needed is the Liberty hold time of the data and mask pins (the address
pins ask for a little less) plus the 0.05 ns hold uncertainty. Clock to output
is that of ``sg13g2_sdfrbp_1`` with a 10 fF load, derated early by 5%. Lead
needed is the difference, for a flop that drives the pin directly. Lead
available is the worst setup slack into the SRAM inputs in the sign-off of
release 1.1.1, which the lead spends one for one. The read paths gain the
lead, and only their hold at the fast corner (1.74 ns in that sign-off)
bounds it from the other side.

The lead is set to 0.8 ns at the slow corner, as the flow measures it: the
mean late clock arrival of the registers that feed the SRAM, aging derate
included, less that of the SRAM clock pin. The launch and capture clocks of a
hold check are derated apart over the registers' branch, which takes about
0.12 ns of that, so about 0.68 ns reaches the check, the need of the 256x64
SRAM without the repair's margin. Its data and mask pins therefore keep about
one hold buffer each, which the hold buffer target allows for (R54). The same
tree gives about 0.36 ns at the fast corner. The read data's
flop then sees the SRAM clock far more than the 0.2 ns ahead that the read
path needs.

The tile's tree is about 1.0 ns deep at the slow corner, and the deepest tap
that serves its SRAMs, the net below the root, gives only about 0.58 ns. A
buffer stage on the registers' side of that net delays every register of the
tile alike, and the SRAMs then lead by 0.80 to 0.82 ns. The net below the
root is driven by an inverter of the tree, so each SRAM takes it through an
inverter beside its clock pin and sees the same edge as the registers. The
lead script counts the inversions from the root to the tapped net and uses a
buffer where they are even (R53). The tile's insertion delay rises from 1.03 to
1.24 ns (mean at the slow corner, in sign-off).

At the top the trunk from the clock pin to the clusters is deep enough. The
first tap that gives 0.8 ns lies on the trunk below its split, and gives the
three SRAMs 1.01 to 1.10 ns, so no stage is added there. A stage at the top
would delay the top's registers and not the tiles'. The tile's stages make
its registers later against the top's. Its timing views ask for 0.31 ns of
hold at a tile input at the fast corner and 0.62 ns at the slow one, while
a path out of a tile had 0.75 ns of hold at the fast corner and 1.50 ns of
setup at the slow one to spare at the top (top-37, ``make top-report``). The tiles' clock buffers therefore hang on the split's input,
three stages above the clusters, which moves about 0.19 ns (fast) and 0.4 ns
(slow) from the paths out of the tiles to the paths into them. With the
buffers on the split, as in release 1.2, 62 tile inputs missed hold after the
tree and took 156 hold buffers. In release 1.2.1's top (top-43) the paths
into the tiles keep 3.68 ns of setup at the slow corner and 0.10 ns of hold at
the fast one, the paths out of them 1.30 ns of setup and 0.66 ns of hold, and
the whole top takes 51 hold buffers.

Hold margin
~~~~~~~~~~~

The repair aims at a hold margin above zero, because its estimates of the
wires after global routing are not the sign-off's extraction. The margin is
set from the difference between the repair's own slack of an endpoint and the
sign-off's, over the endpoints that the repair leaves near the margin, taken
by class. In the tile at the fast corner the sign-off read up to 0.073 ns
less at SRAM inputs and at most 0.041 ns less in the other classes (register
to register, ports and scan shift paths), both in a layout repaired to 0.1 ns
and in one repaired to 0.08 ns, so the tile's margin is 0.08 ns. At the
top no SRAM input comes near the margin, and over the endpoints that do, the
sign-off read at most 0.014 ns less (scan shift paths, 0.002 ns at tile
inputs), so the top's margin is 0.05 ns.

The repair pads only endpoints that are under the margin. By default the
router's repair also keeps slack in hand at endpoints that already meet it.
In release 1.2's top that put about 570 of the 642 hold buffers of global
routing on endpoints with 0.05 to 0.2 ns of hold slack in the repair's own
timing, which is the census' timing term for term (run record Hold terms of
the top). The flow's session holds both corners and cannot derate by corner,
so the slow corner's aging derate also lengthens the capture clock at the
fast corner. That costs about 0.04 ns of capture latency, less 0.011 ns of
common path credit, against the sign-off's fresh cells, and is kept as part
of the margin.

Scan chain order
~~~~~~~~~~~~~~~~

Chains are stitched by location after global placement, before the tree
exists. The clock gates' branches then arrive up to 0.17 ns apart at the fast
corner, and a chain that steps from an early branch into a later one misses
hold in shift, which in release 1.2 took 271 hold buffers. Once the tree is
built, the flops of each chain clock are therefore stitched again with the
branches in order of their mean arrival at the fast corner, latest first, and
by location within a branch. Every step between branches then goes from a
later branch to an earlier one. Where two branches' arrival ranges do not
overlap this only adds hold slack. Branches about 5 ps apart can overlap, and
within a branch, the main tree included, the flops follow their location, so
a step can still go a few picoseconds into a later clock. Such a step's hold
is met by the launching flop's clock to output, and the repair pads any that
falls under the margin. In release 1.2.1's top 57 steps go more than 5 ps into
a later clock, the two that the chain ends force by up to 0.074 ns and the
others by at most 0.036 ns, and each keeps at least 0.139 ns of hold slack at
the fast corner in shift, with no hold buffer (``make top-report``). The chain
ends keep their rule
(a flop with a reset and no synchronizer's first stage). Each chain keeps its
length, and a chain clock's chains split its order at equal lengths. The slow corner keeps the branches in nearly the same
order, with swaps of at most 0.03 ns, which its hold slack covers.

Clock gates
~~~~~~~~~~~

A register group that loads only under a condition is clocked through a
``clock_gate`` whose enable is exactly that condition, taken from the logic
that already loads the group. Where the registers of a group have different
conditions, the gate takes their OR and each register keeps its own condition
inside. A register then holds the same value in every cycle as it did on the
free clock, so function does not change. Where the gate's enable is a
register's whole load condition, the register has no hold branch, and its
enable multiplexer goes away. Registers that load in every cycle stay on the
free clock, as do the synchronizers and the sample FIFO's pointers, memory
and drop flag. The gate of a group with an asynchronous reset is also open
while that reset is asserted, so that the reset acts at a clock edge in
simulation too, where a reset that is low from time zero has no falling edge.
In hardware the reset holds those registers anyway.

``scan_en`` opens every gate, so in shift mode every flop on a gated clock
shifts. In a capture cycle ``scan_en`` is low and each gate runs on its
functional enable, so a gated register loads only when its enable is high,
and the scan patterns observe the enables and the logic that feeds only them.
Up to release 1.2.1 ``test_mode`` held the gates open in capture too, so no
pattern observed an enable (R56). ``test_mode`` now only takes the resets
past their synchronizers. Every gated flop is a scan
flop like the rest. The gate cell (``sg13g2_slgcp_1``) latches its enable
while the clock is low, so its enable must arrive before the rising edge at
the gate's own clock pin, which stands ahead of its flops by the branch below
it. These gating checks are timed like any setup and hold check, in both
modes, at both corners, with the aging derate at the slow corner. An enable
therefore has about 7.1 ns less the branch below its gate, 6.4 to 6.6 ns for
the largest groups, rather than the 6.8 ns of a data path (R57).

A gate pays when its idle flops save more than the gate draws. In release
1.1.1's workload power (typical corner), a flop on the free clock draws a
median of 5.1 uW at the tile and 4.95 uW at the top (2.53 uW on the half-rate
``axi_clk``), an idle flop behind a gate about 0.06 uW, and a gate about
1.8 uW with its branch buffer. The expected saving of a group is therefore
taken as flops x (1 - duty) x 4.5 uW (4.89 uW at the top, 2.47 uW on
``axi_clk``) less 2 uW for the gate and its enable. The duty is the share of
``clk`` cycles (``axi_clk`` cycles for the AXI slave) in which the enable is
high over the testbench's workload run, measured by ``make gate-duty``. Groups
of fewer than about eight flops are not gated.

The tile had 35 gates over 1,065 of its 2,294 flops in release 1.2, and the
table below gives them. Release 1.3 adds four, over 216 of the context
store's new hold registers (the held loop update's three words of 64, 32 and
40 bits, and the held setup beat of 80 bits), each loaded only when a beat
meets a swap, so the tile has 39 gates over 1,281 of its 2,525 flops. The
sums' high parts are the largest group. A sum's upper 15 bits change only
when the low part carries or borrows, which in the workload happens in about
2% of cycles.

.. list-table:: Clock gates of the tile (per tile; duty over tiles 0 to 3)
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
     - duty
     - saving (uW)
   * - ``accumulator_bank`` (24 gates)
     - high 15 bits of each sum (``sum_high``)
     - 360
     - a load of a high bit, a clear, or ``low[11]``
     - 1.7 to 2.3%
     - 1,540
   * - ``code_generator``
     - ``lfsr`` (each register's own load inside)
     - 112
     - an LFSR context word, or a chip boundary
     - 32.3 to 35.7%
     - 322 to 339
   * - ``code_generator``
     - ``start_value`` (gate of release 1.0)
     - 112
     - a start value context word
     - 0.19 to 0.21%
     - 500
   * - ``code_generator``
     - ``rate``
     - 32
     - the adjustment or code rate context word
     - 0.19 to 0.21%
     - 142
   * - ``code_generator``
     - ``chip_index``, ``chip_previous``
     - 18
     - the code context word, or a chip boundary
     - 32.2 to 35.6%
     - 50 to 53
   * - ``code_generator``
     - ``fraction``
     - 32
     - the code context word, or an advance
     - 64.4 to 71.1%
     - 40 to 49
   * - ``carrier_nco``
     - ``phase_centre``, ``phase_sub``
     - 64
     - the carrier context word, or an advance
     - 64.4 to 71.1%
     - 81 to 101
   * - ``carrier_nco``
     - rates (gate of release 1.0)
     - 128
     - a rate context word
     - 0.09 to 0.10%
     - 573
   * - ``sample_buffer``
     - ``window``
     - 64
     - a word shifts in (``shift_stage[2]``)
     - 48.3 to 53.3%
     - 132 to 147
   * - ``sample_buffer``
     - ``write_bank``, ``write_address``, ``buffer_full``
     - 11
     - ``sample_write``, or reset
     - 12.8%
     - 41
   * - ``pass_scheduler``
     - channel enables and start flags, ``start_pending``, ``overrun``
     - 22
     - a control write, a schedule start, a save, a buffer end or the report,
       or reset
     - 0.15 to 0.17%
     - 97
   * - ``dump_port``
     - beat registers (gate of release 1.0)
     - 110
     - a dump beat
     - 0.07 to 0.09%
     - 493

The new gates of the tile are expected to save about 2.5 mW per tile. Not
gated: the sums' low parts, the lane pipelines, the NCO and code pipeline
stages, the context store's update beat, SRAM input and read data registers,
and the read data flops of the sample buffer, which all load in every cycle.
The scheduler's sample counters (64 to 75%) and single flops such as
``applied`` and ``wrap_pending`` are left on the free clock.

At the top, 30 gates cover 1,276 of 2,692 flops. The loop engine is busy for
about 20 cycles a dump, so its groups load in well under 1% of cycles.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - unit
     - registers
     - clock
     - flops
     - enable
     - duty
     - saving (uW)
   * - ``loop_engine``
     - dump capture and gains
     - ``clk``
     - 158
     - first beat of a dump
     - 0.015%
     - 771
   * - ``loop_engine``
     - prompts
     - ``clk``
     - 208
     - first or second beat
     - 0.030%
     - 1,015
   * - ``loop_engine``
     - front step counters (``front_busy``, ``step``, ``elapsed``)
     - ``clk``
     - 14
     - first beat, or busy, or reset
     - 0.33%
     - 66
   * - ``loop_engine`` (5 gates)
     - carrier, subcarrier and code integrators, dump count, errors
     - ``clk``
     - 163
     - the step of each
     - 0.015 to 0.030%
     - 788
   * - ``loop_engine`` and ``arctangent``
     - both arctangents' iteration registers
     - ``clk``
     - 120
     - start or iterate
     - 0.14%
     - 584
   * - ``loop_engine`` (4 gates)
     - adjustment, code, carrier and subcarrier rates
     - ``clk``
     - 128
     - the step of each
     - 0.015%
     - 620
   * - ``loop_engine``
     - setup shares (``share_used``, ``share_active``)
     - ``clk``
     - 20
     - a renewal or a share step, or reset
     - 0.13%
     - 96
   * - ``loop_engine``
     - ``channel_enable``
     - ``clk``
     - 24
     - an enable command, or reset
     - 0.029%
     - 116
   * - ``loop_engine``
     - update port and its state
     - ``clk``
     - 87
     - a commit, a setup start or a taken beat, or reset
     - 0.37%
     - 422
   * - ``loop_engine``
     - latency count and ``loop_latency``
     - ``clk``
     - 16
     - a commit, rates under way or a clear, or reset
     - 0.075%
     - 76
   * - ``code_discriminator`` (5 gates)
     - prompt, late and held envelopes, difference, code error
     - ``clk``
     - 127
     - the beat or step of each
     - 0.015 to 0.045%
     - 611
   * - ``dump_arbiter``
     - ``schedule_max``
     - ``clk``
     - 13
     - a report above it or a clear, or reset
     - 0.022%
     - 62
   * - ``record_writer`` (3 gates)
     - slot, channel, store port, written marks
     - ``clk``
     - 73
     - a record start or under way, or a swap, or reset
     - 0.04 to 0.33%
     - 351
   * - ``loop_state``
     - SRAM address, data and mask registers
     - ``clk``
     - 44
     - an access
     - 0.21%
     - 213
   * - ``result_store`` (2 gates)
     - ``read_bank``, ``epoch_count``, ``read_data``
     - ``clk``
     - 49
     - a swap, or reset; a read completion
     - 0.02 to 0.31%
     - 235
   * - ``sample_crossing``
     - read word (``word_data``)
     - ``clk``
     - 32
     - the FIFO not empty
     - 12.8%
     - 135

The top's gates are expected to save about 6.2 mW. The sample broadcast's
word and buffer counts and the code discriminator's early envelope stay on
``clk``, because behind their gates their registers came 0.41 and 0.31 ns
after the main tree at the slow corner, over the 0.3 ns rule. The AXI slave
stays on ``axi_clk``. Its port registers behind gates came 0.69 ns after the
handshake registers beside them, over the 0.5 ns port skew of the AXI ports,
and its register file behind gates of its own, one level below the divider's
gate, arrived up to 0.6 ns after the divider's other registers at the slow
corner. The code discriminator's and loop filters' pipelines, the sample words
and strobes of the broadcast, the result store's write path and the AXI
slave's handshake registers load in every cycle and stay on ``clk`` or ``axi_clk``. The bank age counts in every
workload cycle and stays too.

The placer puts each gate next to the flops it clocks, and the tree is built
through the gates, so that a gate is a buffer of the tree. Trunk segments keep
the rule above, and every gated branch is held to the project's 0.3 ns skew
rule against the free branches.

Trunk routing
~~~~~~~~~~~~~

Every trunk net gets the ``clock_trunk`` rule before global routing, the
global router takes clock nets on Metal4 and Metal5 only, and the detailed
router is held to those two layers for the nets with the rule. Blockages beside
the grid's via stacks keep routing vias out of the rule's reach (see Power
grid below).

The detailed router still leaves the rule now and then. At the top of release
1.2 it took a 1.26 um step of ``clk_split`` on TopMetal1, where the trunk came
up on Metal4 to the loop state SRAM's south edge and the Metal5 along that
edge was full of the SRAM's data wires. It also narrowed a south cluster net
to the default width for 0.22 um, where the wire turned beside a grid via pad
on Metal5. After detailed routing the flow therefore reads the wires of every
trunk net, and each piece that is neither on Metal4 or Metal5 at double width
and double spacing nor pin access is blocked on its layer while its net is
routed again. Double spacing is twice the layer's minimum spacing of the
technology LEF (0.42 um on both layers), measured from each trunk wire to the
nearest shape of another net, grid straps, vias and obstructions included.
Pin access is a piece on a layer between the pin's own and the trunk layer,
every point of which lies within 3.7 um of a pin of the net. The longest
access in release 1.2.1's layouts was 3.195 um (a Metal3 piece at a clock
buffer's output at the top, 2.61 um in the tile), and the allowance adds one
Metal4 pitch for a landing a track further on. A net routed again
beside a narrow blockage can leave the rule a few tracks further on, so up to
five rounds are run, each with the earlier rounds' blockages still in place and
a wider clearance round its own pieces (0.1, 1, 2, 4 and 8 um). The blockages
are removed after the last round. In the first layout of release 1.2.1 a north
cluster net needed four rounds. Pieces still off the rule after the fifth
round are reported by the flow and fail the clock-route report, whose rules
the repair reads, so both judge a piece alike. The report measures trunk
wires only, and not the via pads on the trunk layers.

Partitions and floorplan
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - shape
     - routing
     - grid
   * - ``correlator_tile``
     - rectangle at 52% utilization, 1,248 x 941.1 um
     - Metal1 to Metal5
     - Metal5 and TopMetal1, supply pins on TopMetal1
   * - ``tracker``
     - 1.54:1, 3,076 x 2,001.7 um
     - Metal1 to TopMetal1
     - TopMetal1 and TopMetal2

Utilization is standard-cell area (fill and decap excluded) plus macro area,
over the core area, measured on the routed tile. Scan flops, the clock tree
and repair add about 30% to the synthesized cell area on this kit, so the core
is sized as the synthesized area with scan flops counted, times 1.2, plus the
252,620 um2 of the tile's macros (two 416.64 x 191.34 um and one
784.48 x 118.78 um), over 0.52. At an estimated 370,000 um2 of routed cells
that is about 1.3 mm2. The first routed tile, in a 1,300 x 1,000 um outline,
came out at 49%, because its cells grew by only about 5% from placement to
routing, so the outline was cut to a core of 1,228.8 x 937.44 um. The width
of 1,248 um was chosen so that the top keeps its 1.5:1 shape. In release 1.2
the clock gates and the SRAM clock lead took enough cells out for the tile to
fall to 50.85%, and ``scripts/tile_outline.py``, which reads the routed tile,
gave 243 rows for 52%: a core of 1,228.8 x 918.54 um and a die of
1,248 x 941.1 um (51.93% in the sign-off of tile-22).

In the tile all signal pins are on the east edge, with the clock pin at its
middle. The two 512x32 SRAMs lie side by side along the north edge with their
pins facing south, and the 256x64 SRAM lies along the south edge with its pins
facing north, so both face the band of lanes and accumulators between them. The
NCOs and code generators sit next to the lanes, and the interface logic along
the east edge. Metal5 straps cross the SRAMs, whose supply pins run upright on
Metal4.

At the top, ``u_tile0`` (north) and ``u_tile1`` (south) form the west column
in orientation R0, and ``u_tile2`` (north) and ``u_tile3`` (south) form the
east column mirrored (MY), so every tile faces the centre column with its pins.
Each tile sits 40 um inside the die edges and 40 um from the other tile of its
column, which gives 40 + 1,248 + 500 + 1,248 + 40 = 3,076 um across and
40 + 941.1 + 40 + 941.1 + 40 = 2,002.2 um high (2,040 um before release 1.2). The tiles' lower edges are rounded
down to the Metal3 track grid (0.42 um), so that their pins land on the top's
tracks and no channel is wider than 40 um. The south tile's edge goes to
39.9 um and the north tile's to 1,020.6 um, 40 um above the south tile's top
rounded down, so the channels are 39.9, 39.6 and 40 um and the die is
2,001.7 um high. Each column thus has three
east-west channels of 40 um (north, middle and south), which hold only wires
and repeaters. The centre column, about 500 um wide, holds the shared logic.
The tiles block Metal1 to Metal5 and carry their grid on TopMetal1, so every
top signal between an outer edge and the centre column runs in these channels.
The top's TopMetal1 straps stop at the tiles, which carry a routing
blockage on that layer.

Hard placement blockages cover both tile columns, so that global placement,
every legalization, every repair and an ECO round keep the top's logic in the
centre column, together with the cells that the flow adds. The floorplan
check fails on any cell in a tile column other than a buffer, inverter, delay
cell, antenna diode or tie cell. That rule is looser than the layout, so the
cells that stand in the columns are counted in each run record. In release
1.2.1's top they are the 256 port repeaters below, the root buffer of
``sample_clk`` and the first inverter of its tree, both at its pin. A cell
that a repair or the tree wants in a channel finds no site there and is
legalized into the centre column.

The only cells in the channels are the repeaters of the 128 signal ports on
the east and west edges. Before global placement each of these ports gets a
buffer beside its pin and a second one at the channel's mouth, next to the
centre column, and the channel wire runs between the two. Both are fixed and
kept from the repairs. Repeaters may sit in a plain channel because each one
carries a single port's signal along the route that the signal takes anyway,
and holds no state or logic that the column's placement has to reach. Being
fixed before global placement, they draw no logic out of the column. Without
them a port net runs about 1,290 um from the die edge to the column on one
driver, and with the blockages alone the buffer of the forwarded clock
``axi_aclk`` stood in the column and drove its pin at 1.29 ns of slew.
``axi_aclk`` is a clock, so its limit is 0.4 ns. With the repeaters its
channel buffer (``sg13g2_buf_8`` at the mouth) drives about 1,280 um of wire
to the pin buffer (``sg13g2_buf_2``), whose input sees 0.145 ns at the slow
corner. The clock tree step puts a root buffer at the pin of each clock input
(``sample_clk``), and the blockages leave room for it and the tree's first
inverter there. That inverter drives about 1,600 um to the first tree buffer
in the column, which sees 0.19 ns at the slow corner.

A fence round the centre column does not serve. The placer and the repairs
put every cell outside the fence's group outside the fence, and the port,
clock, repair and hold buffers join no group. In a layout with such a fence,
1,754 hold buffers stood in the channels after the clock tree, and global
routing failed.

The sample pins lie on the west edge at the middle channel's mouth and run to
``sample_crossing`` at the centre column's west side. The 118 east pins (AXI,
``epoch_strobe``, ``irq``) are spread over the east edge on Metal3 and Metal5
and divided among the three east channels, about 40 wires each, because a
single 40 um mouth holds only about 95 Metal3 tracks. The loop engine sits at
mid-height with the loop state SRAM beside it, and the result SRAMs at the
north and south ends with their pins facing inward. The loop state SRAM is
turned upright (R90) with its pins facing east. Lying flat, it took 417 of
the column's 500 um, and about 1,050 nets then had to pass beside it through
343 tracks, which global routing could not do. ``clk``, ``rst_n`` and the
test ports are on the south edge of the centre column.

The clock trunk runs from ``clk`` north up the centre column and branches east
and west to the four tile clock pins and the top's clusters. Trunk segments,
from the root to the last cluster buffer, use Metal4 and Metal5 at double width
and double spacing, at both levels. The target is at most 5.1 ns of insertion
delay to every tile flop, measured flat at the slow corner, against about
4.1 ns estimated. The gate of the AXI clock divider hangs on the trunk at its
split, two buffers above the clusters, so that its 422 registers arrive with
the main tree rather than a cluster tree's depth later.

Power grid
----------

The table gives the grid as ``flow/correlator_tile/pdn.tcl`` and
``flow/scripts/top_pdn.tcl`` build it. Pitches are per net, and each VDD strap
has a VSS strap half a pitch away.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - tile
     - Metal1
     - horizontal
     - 0.44
     - every row (3.78)
     - rails along the cell rows
   * - tile
     - Metal5
     - horizontal
     - 1.6
     - 75.6
     - straps mid-row, tied to TopMetal1 at every crossing
   * - tile
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps and supply pins, joined to the rails by via stacks
   * - tile
     - Metal5
     - horizontal
     - 2.2
     - 15.0
     - over each SRAM, across its Metal4 supply pins, up to TopMetal1
   * - top
     - Metal1
     - horizontal
     - 0.44
     - every row (3.78)
     - rails
   * - top
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps outside the tiles, joined to the rails by via stacks
   * - top
     - TopMetal2
     - horizontal
     - 5.0
     - 75.6
     - straps and supply pins, over the tiles too, down to their TopMetal1
   * - top
     - Metal5 or TopMetal1
     - across the SRAM's pins
     - 2.0
     - 20.0 or 10.0
     - over each SRAM, flat (Metal5) or upright (TopMetal1)

The grid and the clock trunks share Metal4 and Metal5. Where a trunk wire met
a via of the same net next to a pad of the rails' via stacks, the router stepped
the double-width wire back and left a default-width stub, wherever the tree
happened to run. To avoid this, no routing via may come within the trunk
rule's reach of a grid shape. A Metal4 blockage covers each via stack column
and 0.24 um beside it, and a Via4 blockage covers each core Metal5 strap and
0.6 um beside it (``flow/scripts/grid_keepout.tcl``). Metal3 and Metal5 still
cross the columns and Metal4 still crosses the straps. The tile's Metal5
straps sit mid-row, clear of the stack pads, and 18.9 um from the row of the
``clk`` pin, which is itself mid-row so that the trunk leaves it on Metal5
between the pads. The top's TopMetal1 straps are 2.2 um wide like the tile's,
because the columns under them are lost to Metal4, which carries most of the
centre column's vertical wiring.

Static IR drop is held to 3% per rail in all, shared as 1.5% in the tile and
1.5% at the top, because the drops of the two levels add.

Power
-----

Power is signed off on the workload run of the testbench, at the typical
corner, with the activity of every pin. In release 1.1.1 the tile drew
23.28 mW and the top 108.78 mW, of which the four tiles took 93.13 mW.
Registers took 57% of the chip, almost all of it the internal power of clock
pins on flops that were idle in most cycles. SRAMs took 15%, the clock network
14% and the combinational logic 11%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - target of release 1.2
   * - workload power of the tile
     - 23.28 mW
     - at most 20.5 mW
   * - workload power of the top
     - 108.78 mW
     - at most 92.0 mW
   * - hold buffers in the tile
     - 1,743
     - at most 435
   * - hold buffers at the top
     - 615
     - at most 154

The clock gates above are expected to save about 2.5 mW per tile and 6.2 mW
at the top's own logic, so about 16 mW over the chip. Gated branches of the
tree also stop toggling below their gates, which is not counted in those
figures. The SRAM clock lead and the measured hold margins remove most of the
hold buffers, which saves area rather than power (0.5 mW over the chip in
release 1.1.1). The lead's buffer stage adds one large buffer ahead of every
register of the tile. The SRAMs' own power does not change, because every
access stays where it was. ``make power-breakdown`` splits the signed-off
power of both levels by kind of cell and by unit, so that each release can be
compared class by class.

RTL freeze
----------

The RTL was frozen at commit ``d6d8377`` with the outlines above. The tile's
die is 1,248 x 960 um with a core of 1,228.8 x 937.44 um, and the top's die is
3,076 x 2,039.5 um. The height falls 0.5 um short of 2,040 because the tile
rows sit on the Metal3 track grid. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit.

One such change followed. Review case R30 showed that result records were
lost in normal tracking, so the top's result store and record writer swap the
banks early, as the Tracker interface specification states under Early swap
(commits ``93ecf63`` and ``4bf69d9``, reviewed as R33 to R39). The tile's RTL
is unchanged since the freeze, and the outlines are the same.

Release 1.1 made a second change after release 1.0. Review case R37 had left
a limit of 8 setup beats per tile and buffer to software, and a driver that
polls the busy bit breaks it, so a worst-case schedule overruns and its
channels lose lock. The loop engine now paces setup commands and no longer
holds a dump back behind a command (reviewed as R40 to R51). Only the top's
loop engine changed. The change was carried into release 1.0's routed top
as a functional ECO, so the outlines, pins and clock tree are those of
release 1.0.

Release 1.2 changes no function. It adds the clock gates above (reviewed as
R53 to R60), whose registers are proved to give release 1.1.1's results at
both levels' ports (``make release-equivalence``), and the testbench gives
release 1.1.1's figures cycle for cycle. Both levels are laid out again from
the present RTL by the flow, the tile in 243 rows (1,248 x 941.1 um) and the
top at 3,076 x 2,001.7 um, with the same floorplan otherwise.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the function in two places, both at both levels. The
tile's swap engine has the context port whenever it asks, and update and
setup beats that meet a swap wait in the tile (Data flow and rates). The
tile gains ``update_setup`` and ``setup_ready`` and loses ``test_mode``,
and the loop engine starts a setup command only while its tile's
``setup_ready`` is high. Every clock gate's test enable is ``scan_en``
instead of ``test_mode`` (Clock gates), so scan capture observes the
enables.

Both levels are laid out again from the RTL, the tile in 250 rows
(1,248 x 967.56 um, 52.04%) and the top at 3,076 x 2,054.62 um (Layouts of
release 1.3, in the run records).

.. list-table:: Cost of the change (synthesis, and sign-off on the workload run)
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - tile cells after synthesis
     - 17,681
     - 18,215
   * - tile flops (gated)
     - 2,294 (1,065)
     - 2,525 (1,281)
   * - tile clock gates
     - 35
     - 39
   * - tile die (um2)
     - 1,174,493
     - 1,207,515
   * - top flops
     - 2,692
     - 2,693
   * - top die (um2)
     - 6,157,229
     - 6,320,011
   * - tile power (mW)
     - 21.16
     - 21.614
   * - top power (mW)
     - 93.484
     - 95.107

The testbench's expectations that the change moves:

- Test mode. With ``test_mode`` high and ``scan_en`` low, ``axi_aclk`` runs
  on the divider and follows ``clk`` only with ``scan_en`` high, because the
  gates' test enable moved to ``scan_en``. The checks that ran with
  ``test_mode`` alone run with both high.
- Worst schedule. The longest schedule falls from 3,995 to 3,986 cycles and
  is now a hard bound in the pacing checks. Without held swaps every earlier
  schedule lasts 3,596 cycles and the tiles report in order, so the tile
  served last is tile 3 instead of tile 0, and the aims lose their trims.
  The run requires each term of the bound (five passes, five dumps, each
  wait 64 cycles), and beats that were counted as holding swaps (3 update
  and 6 setup) are now taken in swaps and hold none.
- Late beats. "Six beats hold six swap cycles" becomes "six beats are taken
  in the new schedule's swaps", since none holds a swap.
