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

As built, a swap takes 36 cycles and a dump takes 14 of the tile's cycles
(more than the 7 planned, because the sums stay in the tile until the last
beat is taken and the epoch word is replayed). The testbench measures 15
cycles for a lone channel's dump in its schedule report, within the 14 to 17
that the budget below allows for a dump and the swap that its update beats
can hold. The loop engine takes one dump every 21 cycles (20 for the record and one between records for a bank swap), so a
tile can wait 3 x 21 = 63 cycles, and the three update beats that answer its
dump can hold a following swap for 3 more. The worst schedule is then
5 x (683 + 36 + 63 + 14 + 3) = 3,995 cycles, inside the 4,003 of the shortest
buffer period, with 8 cycles in hand. An early bank swap uses the same
cycle between records as a swap at a strobe, so it adds nothing. Setup
commands run only while no dump waits, but each setup beat into a tile can
hold one of its context swaps for a cycle. Release 1.0 left a limit of 8
setup beats per tile and buffer to software, and a driver that polls the
busy bit and writes the next command at once can send 20 or more. From
release 1.1 the loop engine paces the commands (Setup pacing in the
interface specification). Each tile has a share of 6 beats per buffer while
its channels can run, renewed at each buffer start, and a command that would
exceed it waits for the next. A beat taken in the last two cycles before a
buffer start reaches the context in the first cycles after it, so a schedule
can meet the 6 beats of its own buffer and the 2 of one command taken just
before it begins. A command under way no longer holds a dump back, so beats
are the only cost of setup traffic. The worst schedule is then
3,995 + 8 = 4,003 cycles, the shortest buffer period, with no cycle in hand,
and no register access can lengthen it. Any later change that adds a cycle to
a pass makes it overrun. Measured on the RTL, this derivation is not a bound
(Worst schedule, in the run records). A wait behind three dumps takes 64
cycles rather than 63, because the dump port grants in the cycle after a dump
is offered, a five-pass schedule without dumps takes 3,596 cycles, and the
two beats taken just before a buffer start hold nothing. The terms then add
up to 3,596 + 5 x (64 + 14 + 3) + 6 = 4,007 cycles, four over the period.
The sum is not reached, because the tile served last falls 64 cycles a pass
behind the others and its update beats can then meet its swap only in the
first pass, and the longest schedule that the testbench can build is 3,995
cycles. That argument is not proved, so the claim that no register access
can make a schedule overrun rests on it. A change that restores a proved
margin changes the function and needs a release of its own. A command waits at most 4,096 cycles for a share (the
renewal also comes 4,096 cycles after the last one when no buffer starts), so
the completion bound of a command rises from 200 cycles to 4,300.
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
``reset_sync``). There are 15 macros, three in each tile and three at the top.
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
synchronizer. The divider's enable register is reset only while ``rst_n`` and
``axi_aresetn`` are both asserted, so ``axi_aclk`` runs through a reset of
either alone. The modes are ``func`` and ``shift``. In shift mode all clocks
run at 25 MHz and ``test_mode`` holds the clock gates open, so ``axi_clk``
follows ``clk``. Each clock domain has separate scan chains, and every flop is
a scan flop.

The grade is applied by a script over the kit's corners. At every corner cells
and nets are derated by 5% early and late. At the slow corner (1.08 V, 125 C)
cells get a further 5% late derate for aging, so late cell delays are 1.10
times Liberty. Hold is checked at both corners on fresh cells. The constraints
set a 1.0 ns maximum transition on data and 0.4 ns on clock paths.

The 512x32 SRAM takes 6.38 to 6.55 ns from clock to data at the slow corner,
about 7.1 ns with the aging derate, which leaves about 0.9 ns of the 8.083 ns
budget. Every read data bit therefore goes straight into a flop beside the
macro, and the macro's clock should arrive at least 0.2 ns before that flop's.
The 256-word SRAMs take 5.2 ns (5.7 derated). Hold into the SRAM inputs needs
0.85 to 1.05 ns at the slow corner and 0.34 ns at the fast one, so those paths
get delay cells. A scan flop's clock to output (0.43 ns aged) and setup
(0.37 ns) leave 7.28 ns, and launch and capture clocks derated apart cost up to
0.3 ns more, so all other pipeline stages are budgeted at 6.8 ns of logic.

Port budgets are fractions of the clock that times each port: samples 7.3 ns
(45% of the sample clock), AXI 8.3 ns (50% of the AXI clock), the epoch strobe
and the interrupt 3.3 ns (40% of the core clock), and every port 16 ns of 40 ns
in shift mode. Every tile output comes from a flop and every tile input goes to
a flop, so the tile's budgets are half a cycle each way.

From release 1.2 a register group at the top that loads only under a condition
is clocked through a ``clock_gate`` enabled by exactly that condition, so it
draws clock power only in the cycles in which it loads. Each group has the
registers of one condition, or of a few conditions whose OR then enables the
gate while each register keeps its own. The top has 48 such gates over 1,728
flops (the loop engine, the result store, the AXI slave, the word counts of
the sample broadcast and the FIFO's read word), 16 of them on ``axi_clk``.
Registers that load in every cycle stay on their free clock, as do the
synchronizers and the FIFO's pointers, memory and drop flag. The gate of a
group with a reset is also enabled while that reset is asserted, so that its
registers take the reset value at a clock edge as they did on the free clock.
A simulation whose reset is low from time zero has no falling reset edge to
reset them otherwise. Each gate's clock arrives ahead of its flops' own, so its
enable has that much less of the cycle than a flop's data input.

Partitions and floorplan
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - shape
     - routing
     - grid
   * - ``correlator_tile``
     - rectangle at 52% utilization, 1,248 x 960 um
     - Metal1 to Metal5
     - Metal5 and TopMetal1, supply pins on TopMetal1
   * - ``tracker``
     - 1.5:1, 3,076 x 2,039.5 um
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
of 1,248 um was chosen so that the top keeps its 1.5:1 shape.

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
40 + 960 + 40 + 960 + 40 = 2,040 um high. The tiles' lower edges are rounded
down to the Metal3 track grid, so that their pins land on the top's tracks
and no channel is wider than 40 um. Each column thus has three
east-west channels of 40 um (north, middle and south), which hold only wires
and repeaters. The centre column, about 500 um wide, holds the shared logic.
The tiles block Metal1 to Metal5 and carry their grid on TopMetal1, so every
top signal between an outer edge and the centre column runs in these channels.
The top's TopMetal1 straps stop at the tiles, which carry a routing
blockage on that layer. Soft placement blockages over the tile columns keep
the netlist's cells in the centre column and leave the channels to buffers.
With a fence in their place, the legalizer pushed hold buffers and the clock
trunk out of the column.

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
