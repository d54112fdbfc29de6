Tracker interface specification
===============================

The tracker takes 4-bit complex samples at 61.38 Msps, correlates them
against the Galileo E5a and E5b primary codes in four correlator tiles, and
closes the carrier, subcarrier and code loops of 20 channels in a loop
engine. Software sets up channels and reads one result record per channel
and epoch over AXI4-Lite. The behaviour at the ports and registers is given
here in enough detail to build a reference model and a testbench. Sizes below
are those of the built design, three lanes per tile
(``LANES`` = 3). The package also builds with 2 or 4 lanes. At ``L`` lanes a
tile serves ``C`` channels (3, 5 or 6 at 2, 3 or 4 lanes), global channel
``g`` is local channel ``g mod C`` of tile ``g div C``, and a channel of
``4C`` or above is refused like channel 20. ``CONFIG`` then reads ``L``,
``C``, ``4C`` and 4, a pass has ``ceil(2,048 / L)`` steps, and the terms of
the schedule bound scale with ``C`` and the steps.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock, 61.38 MHz (16.292 ns), asynchronous to ``clk``
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - sample-side reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``sample_clk``
     - a sample is present this cycle
   * - ``sample_i``, ``sample_q``
     - in
     - 4, 4
     - ``sample_clk``
     - in-phase and quadrature sample, two's complement
   * - ``axi_aclk``
     - out
     - 1
     -
     - AXI clock, ``clk`` divided by two (60 MHz)
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_aclk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_aclk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_aclk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_aclk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_aclk``
     - read data channel
   * - ``epoch_strobe``
     - in
     - 1
     - ``clk``
     - timebase epoch, a pulse of one or more cycles
   * - ``irq``
     - out
     - 1
     - ``clk``
     - result bank ready
   * - ``test_mode``
     - in
     - 1
     - static
     - takes each reset pin past its synchronizer
   * - ``scan_en``
     - in
     - 1
     - static in functional use
     - scan shift enable. It also holds every clock gate open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - per chain
     - scan chains

In functional use ``test_mode`` and ``scan_en`` are low. In test mode
(``test_mode`` high) each reset pin reaches its flops directly, past its
synchronizer, so the logic runs from the first clock edge after the release.
``sample_rst_n`` then resets only the sample side, and the core side of the
FIFO is reset by ``rst_n`` alone. ``scan_en`` holds every clock gate open,
so in shift every gated flop shifts and ``axi_aclk`` follows ``clk``. In a
capture cycle (``test_mode`` high, ``scan_en`` low) each gate runs on its
functional enable, so a gated flop loads only when its enable is high, and
the divider's gate gives ``axi_aclk`` a pulse only when the divider's own
flop enables it. The AXI4-Lite
ports have no PROT signals. ``axi_wstrb`` is accepted but every write
writes the whole register, so a register write with a partial strobe still
writes all 32 bits.

Clocks and resets
-----------------

``axi_aclk`` is produced from ``clk`` by a clock gate that is enabled every
other cycle, so each rising edge of ``axi_aclk`` coincides with a rising edge
of ``clk``. The divider runs through a reset of either ``rst_n`` or
``axi_aresetn`` alone and stops only while both are asserted.

Each reset is asserted asynchronously and released through a two-stage
synchronizer. The synchronizers of ``rst_n`` and ``axi_aresetn`` run on
``clk`` and also take the divider's reset, which a synchronizer on ``clk``
releases after the earlier of the two pins. So after both pins were
asserted at the same time each releases no earlier than two ``clk`` cycles
after the divider's synchronizer, that is no earlier than the fourth
``clk`` edge after the earlier pin's release. ``sample_rst_n`` is released
by one on ``sample_clk`` for the sample side and one on ``clk`` for the core
side of the FIFO, and ``rst_n`` releases both sides too. The AXI slave takes
the core's reset state through one more two-stage synchronizer on
``axi_aclk``, so after a release of ``rst_n`` or ``axi_aresetn`` its
``axi_awready`` and ``axi_arready`` rise at the third ``axi_aclk`` edge
after the later of the two synchronizers of ``rst_n`` and ``axi_aresetn``
has released. This holds for an ``rst_n`` asserted for two ``clk`` cycles or
more. After a shorter pulse of ``rst_n`` the two readies can also be high
for one ``axi_aclk`` cycle from the first ``axi_aclk`` edge after its
synchronizer has released, and a request taken then acts as any other.

.. list-table::
   :header-rows: 1

   * - reset asserted
     - what is reset
     - what the ports do meanwhile
   * - ``rst_n`` alone
     - tiles (every channel is disabled), loop engine, result store state,
       ``irq``, epoch count, ``CHANNEL_ENABLE`` and every status bit and
       maximum of the core, the sample FIFO and the sample packing (a
       word begun before the reset is not completed after it). A setup command
       not yet complete, also one that waits for its tile's share, is
       dropped and the busy bit clears. Every tile's setup share renews.
     - ``axi_aclk`` keeps running. ``axi_awready`` and ``axi_arready`` fall
       at the assertion and stay low. A transfer accepted before the reset
       is completed (a read returns the data of its address or zero, with
       OKAY). ``irq`` is low. Samples are dropped.
   * - ``axi_aresetn`` alone
     - the AXI slave and the register file (gains, setup registers)
     - no AXI handshake is answered. Channels keep running, and the loop
       engine uses the reset values of the gains from the next dump on. A
       setup command already issued completes, after its wait for a share
       if it has one, and ``STATUS`` bit 5 stays high until then.
   * - ``sample_rst_n`` alone
     - sample packing and the sample side of the FIFO
     - samples are dropped
   * - both ``rst_n`` and ``axi_aresetn``
     - as above, and the clock divider
     - ``axi_aclk`` stops low

A reset of either side of the sample FIFO flushes the FIFO. Each side sees
the other's reset through a synchronizer and resets its own pointer with it,
and the core side restarts its word count, so the first word after the
later of the two releases begins a new buffer. Words in flight are lost,
and so is a buffer whose last word ``BUFFER_COUNT`` has counted but the tiles
have not yet received: it is not replayed.

Sample path
-----------

The sample side takes a sample in every ``sample_clk`` cycle with
``sample_valid`` high and packs four samples into a 32-bit word. Sample
``k`` (0 to 3, 0 the earliest) occupies bits ``8k+3:8k`` (I) and
``8k+7:8k+4`` (Q). Complete words cross into the core clock through a
four-word asynchronous FIFO. If the FIFO is full when a word completes, the
word is dropped and the sticky status bit ``SAMPLE_OVERFLOW`` is set. The
core side counts words from reset, and words 512n to 512n+511 form buffer n.
After a flush the count restarts at 0. A buffer cut short by a flush is not
replayed. Its bank is written again from the start with the next buffer, so a
replay under way is not disturbed.

A buffer of 2,048 samples is replayed by each tile once for each of its
enabled channels after the buffer is complete. Each channel's phases and
partial sums carry from one buffer to the next, so a channel sees a
continuous stream of samples.

Correlation
-----------

Channels
~~~~~~~~

There are 20 channels, five in each tile. Global channel ``g`` (0 to 19) is
local channel ``g mod 5`` of tile ``g div 5``. A channel is enabled and
started by an ``ENABLE`` setup command (see Setup commands). Enables take
effect at the start of a tile's schedule, which begins when a buffer is
complete. A channel enabled during the writing of buffer ``n`` (that is,
between the arrival of the first and the last word of buffer ``n``) starts
with the first sample of buffer ``n``, and its first pass is the replay of
buffer ``n``. The enable is in the tile when the ENABLE command completes
(``STATUS`` bit 5 falls), so a command that completes at least 50 core
cycles after the last sample of buffer ``n-1`` is taken at the sample port,
and at least 50 core cycles before the last sample of buffer ``n`` is taken
there, starts the channel with buffer ``n``. The 50 cycles cover the crossing
and the broadcast to the tiles. Software finds ``n`` from ``BUFFER_COUNT``:
if a read before the ENABLE command is written and a read after it completes
both give ``n``, the channel started with buffer ``n``. If they differ, the
start buffer is one of the two, and software disables the channel and
enables it again. ``BUFFER_COUNT`` steps no later than the tiles sample their
enables, so equal reads are never wrong while samples stream, with three
exceptions. A tile begins the schedule of a buffer when the first word of the
next buffer arrives, so if the sample stream pauses exactly at a buffer
boundary, an ENABLE completed during the pause starts the channel one buffer
early. During a schedule overrun the tiles start their schedules late, and a
channel can also start one buffer early. In the first buffer after a flush
that follows the last word of a buffer, the tiles still replay the buffer
from before the flush. At its start the channel takes its code phase, code
generator states and carrier phases from its setup words and clears its
sums. A disabled channel is skipped and produces no dump. Disabling a
channel stops it at the next schedule start, and its partial sums are lost.

Numerically controlled oscillators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has three phase accumulators, all unsigned 32-bit and wrapping
modulo 2^32: the centre carrier phase ``pc`` with rate ``rc``, the
subcarrier phase ``ps`` with rate ``rs``, both in cycles times 2^32, and the
code fraction ``f`` with rate ``rd``, in chips times 2^32. For sample ``j``
of the channel (``j`` = 0 the first sample after its start), the phases are
those after ``j`` additions of the rates in force. Rates change only
between buffers (see Loop updates).

The E5a carrier phase is ``pa = pc - ps`` and the E5b carrier phase is
``pb = pc + ps``, modulo 2^32. Each indexes a 16-entry table with its top
four bits, ``k = p[31:28]``:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1
     - 1
     - 4
     - 6
     - 7
   * - sin
     - 1
     - 4
     - 6
     - 7
     - 7
     - 6
     - 4
     - 1
     - -1
     - -4
     - -6
     - -7
     - -7
     - -6
     - -4
     - -1

The wiped-off sample of a sideband with table values ``c`` and ``s`` is
``wi = i*c + q*s`` and ``wq = q*c - i*s`` (9-bit signed).

Codes
~~~~~

The four codes are E5a-I (code 0, E5a data), E5a-Q (code 1, E5a pilot),
E5b-I (code 2, E5b data) and E5b-Q (code 3, E5b pilot). Each chip is the
exclusive OR of the outputs of two 14-bit linear feedback shift registers,
register 1 and register 2. A register with state ``s[13:0]`` and feedback
mask ``m`` outputs ``s[13]`` and steps to ``{s[12:0], ^(s & m)}``.

.. list-table::
   :header-rows: 1

   * - codes
     - register 1 mask
     - register 2 mask
   * - 0 and 1 (E5a)
     - ``0x20a1``
     - ``0x28d8``
   * - 2 and 3 (E5b)
     - ``0x3408``
     - ``0x2992``

The masks hold the coefficients of x^1 to x^14 of the octal polynomials
40503 and 50661 (E5a) and 64021 and 51445 (E5b). The register layout is
this design's own. Start values come from software, so any code of this
form can be tracked. Agreement of the chips with the Galileo interface
control document has not been checked.

The code phase is a chip index ``n`` (0 to 10,229) and the fraction ``f``.
When the addition of ``rd`` to ``f`` carries, ``n`` advances by one and
every register steps once. When ``n`` would advance past 10,229 it becomes
0 and every register is loaded with its start value instead (a code
epoch). Chip bit 0 means +1 and chip bit 1 means -1. The code rate in force
is held below 2^30 (see Loop updates), so at most one chip boundary falls
within a word. The tile reads ``rd`` from the context as a signed value and
saturates it to 0 to 2^30 - 1 at every load, so a value written by software
at or above 2^31 runs as 0.

For a sample with code phase ``(n, f)``, the prompt chip is chip ``n``, the
early chip is chip ``n+1`` if ``f >= 2^31`` and chip ``n`` otherwise, and the
late chip is chip ``n-1`` if ``f < 2^31`` and chip ``n`` otherwise. Chips
``n+1`` and ``n-1`` are taken across the epoch. After chip 10,229 comes
chip 0 of the start values, and before chip 0 lies the last chip of the
previous period.

Sums
~~~~

Each channel keeps 24 sums of 26 bits, two's complement. Sum index ``x`` is
``8*t + 4*b + 2*d + r`` with ``t`` the tap (0 prompt, 1 early, 2 late),
``b`` the sideband (0 E5a, 1 E5b), ``d`` the code (0 data, 1 pilot) and
``r`` the component (0 I, 1 Q). For every sample, ``wi`` or ``wq`` of
sideband ``b`` times the chip of tap ``t`` of code ``2b+d`` is added to sum
``x``.

A code epoch closes the sums. The sample whose code phase first has
``n = 0`` after the wrap is the first sample of the next integration. The
sums over the samples before it are dumped to the loop engine and the sums
restart from zero. When the wrap falls on the addition after the last sample
of a buffer, the integration closes with that pass: the dump follows the
pass's last accumulate, its rates are taken at the channel's next pass, and
the next integration begins with the first sample of the next buffer. The
first dump after a channel's start therefore covers only the part of a code
period from the start to the first epoch.

Loop engine
-----------

The loop engine takes one dump at a time, serving the tiles round robin,
and computes for channel ``g`` the following, with ``S[x]`` the dumped sums.
Shifts are arithmetic and products are signed, unless stated otherwise.

1. Pilot prompts ``(ia, qa) = (S[2], S[3])`` and ``(ib, qb) = (S[6],
   S[7])``.
2. Each pair is scaled by the smallest shift ``h`` from 0 to 10 that brings
   both values into -32,768 to 32,767.
3. Each pair gives a phase by a two-quadrant arctangent: ``x`` and ``y`` are
   the scaled values, both negated if ``x < 0``, held in 20 bits. ``z`` starts
   at 0 and is a 16-bit wrapping value. For ``i`` from 0 to 15, if ``y >= 0``:
   ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``, else
   ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``, where ``A`` =
   8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
   The phases ``phase_a`` and ``phase_b`` are signed 16-bit values
   (65,536 to a cycle).
4. ``carrier_error = (phase_a + phase_b) >> 1`` and
   ``subcarrier_error = (phase_b - phase_a) >> 1``, formed in 17 bits and
   kept as 16.
5. The envelope of a pair is ``max(|u|, |v|) + (min(|u|, |v|) >> 1)``
   (unsigned). ``early`` is the sum of the envelopes of the four early
   pairs, data and pilot of both sidebands: ``(S[8], S[9])``,
   ``(S[10], S[11])``, ``(S[12], S[13])`` and ``(S[14], S[15])``. ``late`` is
   the same sum over ``(S[16], S[17])`` to ``(S[22], S[23])``. The envelope
   does not depend on the data bit, so the data code adds its power to the
   code discriminator. ``prompt`` is the sum of the pilot envelopes of
   ``(S[2], S[3])`` and ``(S[6], S[7])``.
6. ``code_error`` is ``(early - late) >> CODE_SHIFT``, saturated to 16 bits.
7. ``coarse`` is ``(code_error * K_RES) >> 8``, saturated to 16 bits, and
   ``difference = coarse - subcarrier_error`` (17 bits). The two-quadrant
   phases leave ``subcarrier_error`` ambiguous by a quarter of a subcarrier
   cycle (16,384), so the step resolves quarter cycles: +1 if
   ``difference >= 8192``, -1 if ``difference < -8192`` and 0 otherwise.
8. For each loop, with ``e`` its error (carrier, subcarrier, code) and
   ``K1`` and ``K2`` its gains: ``F' = F + e*K2`` and ``R = F' + e*K1``,
   32-bit wrapping, where ``F`` is the loop's integrator from the loop state.
   ``R`` is the new rate: ``rc``, ``rs`` and ``rd``. Only ``rd`` is
   saturated. Read as a signed 32-bit value, it becomes 0 below 0 and
   2^30 - 1 above 2^30 - 1. The integrator ``F'`` is stored unsaturated.
   Gains are software's to choose. A channel whose ``rd`` is driven to 0 has
   lost lock:
   it reaches no further epoch and sends no more records, and software
   re-tasks it.
9. If the cycle step is not 0, the adjustment ``step * ADJ_STEP`` (32-bit
   wrapping) is sent to the tile with a toggled adjustment bit.

The loop engine then writes the integrators, the dump count and the
adjustment bit to the loop state, the rates (and any adjustment) to the
channel's context in its tile, and the result record to the active result
bank.

Loop updates
~~~~~~~~~~~~

New rates reach the context as two update beats and, with a cycle step,
a third. They are taken by the channel at its next pass, never within a
pass. An adjustment is applied for one pass only. During the first pass
that sees it, the code rate is ``rd + adjustment``, with the adjustment
signed and the sum saturated to 0 to 2^30 - 1 as above, which moves the code
phase by 2,048 times the adjustment over that pass. At a
channel's start any pending adjustment is discarded.

Turnaround
~~~~~~~~~~

The loop turnaround, from the last accumulate of a dump to its updated
rates in the context, is at most 29 cycles when no other dump waits and the
tile's swap engine does not hold the context port. A channel whose epoch
falls in the last few steps of its pass, or on the addition after its last
sample, meets its own tile's next swap: its update beats are taken at once, as the turnaround counts them, and wait in
the tile for up to 35 cycles of port access before they reach the SRAM. The
channel's context is read again only at its next pass, a buffer later, so
the wait changes no result. It is
measured as ``LOOP_LATENCY`` plus 5. ``LOOP_LATENCY`` counts the cycles from
the edge at which the loop engine takes the first beat of a dump to the edge
at which the tile takes the dump's last update beat. With the last accumulate
at edge t, the first beat is at the tile port after edge t + 2 and is taken at
edge t + 3 at the earliest, and an update beat taken at edge u is in the
context at edge u + 2 when the tile's swap engine leaves the context port
free. A beat that meets a swap waits in the tile until the swap ends (see
Correlator tile), which is contention.

Result records
--------------

Each dump produces one 20-word record at word ``20*g`` of the active bank.
A bank holds at most one record of each channel, and no record is ever
replaced (see Early swap).
Sums are sign extended to 32 bits, and 16-bit signed fields are two's
complement.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 7:0 ``g``, bits 9:8 cycle step (0, 1 for +1, 3 for -1), bit 10
       record due between an early swap and the strobe edge it absorbs, bits
       31:16 epoch count of the bank
   * - 1 to 8
     - ``S[0]`` to ``S[7]``, the prompt sums
   * - 9
     - bits 15:0 ``phase_a``, bits 31:16 ``phase_b``
   * - 10
     - bits 15:0 ``carrier_error``, bits 31:16 ``subcarrier_error``
   * - 11
     - bits 15:0 ``code_error``, bits 31:16 ``coarse``
   * - 12, 13, 14
     - ``rc``, ``rs``, ``rd``
   * - 15, 16, 17
     - ``early``, ``late``, ``prompt``
   * - 18
     - bits 3:0 shift ``h`` of E5a, bits 11:8 shift ``h`` of E5b, bits 31:16
       dump count of the channel after this dump
   * - 19
     - the adjustment sent, or 0

Banks
~~~~~

The loop engine writes records into the active bank while software reads
the other. A rising edge of ``epoch_strobe`` is latched, and the banks swap
at the next record boundary: at once if no record is being written, else
after the record's last word. The result store samples ``epoch_strobe`` at
every ``clk`` edge, and an edge is latched in the cycle that follows the
first ``clk`` edge that samples the strobe high. A strobe that is high when
``rst_n`` is released counts as a rising edge, also for a pulse that began
before the release, so the banks swap at once (``irq`` rises and ``EPOCH``
reads 1). At the swap the epoch count increments, and
``irq`` rises and stays high until cleared through ``CLEAR``. A clear in the
same cycle as a swap loses, and ``irq`` stays high. A swap while ``irq`` is high
sets the sticky ``RESULT_OVERRUN`` bit, and a clear of that bit in the same
cycle loses too. A clear written over AXI acts at the ``clk`` edge that is
the first ``axi_aclk`` edge with ``axi_bvalid`` high for that write, four
core cycles after the later of its address and data handshakes. Records
written before the first swap after reset carry epoch count 0. An AXI read
takes its data from the
bank that was the read bank when its address was accepted. Words of a bank
that no record has been written to since reset read as unknown values.

Early swap
~~~~~~~~~~

A channel's code period is 29.97 buffers and its dumps fall at buffer
boundaries, so the time between two of its dumps is 30 buffers less 20
cycles most of the time and 29 buffers and about 660 cycles once in about 34
periods (at least 116,700 cycles of ``clk``). An epoch strobe interval (1 ms)
is 29.97 buffers. A channel whose dumps lie within about one buffer of the
strobe therefore dumps twice between two strobes now and then. The second
record must not replace the first, so the banks swap before it is written.

The result store counts the cycles since the last swap (the age of the
active bank, 1 in the first cycle after the swap and 0 in the first cycle
after reset, held at 112,000 once it gets there). When a record is due for
channel ``g`` and the active bank already holds a record of ``g`` written
since the last swap:

- If the bank's age is 112,000 cycles or more, the banks swap first (an early
  swap) and the record is written into the new active bank. An early swap
  counts the epoch, raises ``irq`` and sets ``RESULT_OVERRUN`` in the same
  way as a swap at a strobe does, and it sets the sticky ``EARLY_SWAP`` status
  bit.
- If the bank is younger, the record is dropped and the sticky
  ``RECORD_DROPPED`` status bit is set. A tracking channel does not get here,
  since its dumps are at least 116,700 cycles apart. It happens to a channel
  whose code rate is far off (a code period under 28 buffers), and to a
  channel re-enabled too soon after its previous task's last record (see
  Loop state). A dropped record still takes its 20-cycle slot, and a
  strobe's swap or a ``RESULT`` read waits for the slot's end as it does for
  a written record.

An early swap takes the place of the next strobe's swap. The first rising
edge of ``epoch_strobe`` after an early swap is latched but swaps nothing,
and so it sets neither ``irq`` nor ``RESULT_OVERRUN``.
Only one edge is absorbed, however many early swaps came before it. If a
strobe's swap is waiting for the record boundary when the record is due, or
an edge is latched in the cycle in which the early swap would be made, that
swap is the strobe's swap and not an early swap, and the absorbed-edge flag
stays as it was. An edge first sampled at the ``clk`` edge that makes the
early swap is latched in the cycle after the swap, so the swap is early and
that edge is the one it absorbs. An edge that the flag absorbs makes no swap, so a second
record due in the cycle of that edge is handled as if no edge had come, with
an early swap in a bank old enough and a drop otherwise. A record that is due
after an
early swap and before the edge that it absorbs has bit 10 of word 0 set, so
that software can tell that its bank opened ahead of its strobe. The bit is
the absorbed-edge flag at the end of the cycle in which the record is due,
so it is 0 when the absorbed edge comes in that cycle, and 1 for a record
that makes an early swap itself.

Every bank therefore stays active for at least 112,000 cycles (0.93 ms)
while strobes come every 1 ms. Software that reads a bank and then clears
``irq`` within that time never loses a record. A record is lost only when
software falls behind. A swap while ``irq`` is still high sets
``RESULT_OVERRUN``, and the bank that software was reading is written again.
Software that clears ``irq`` before it has read the bank gets no warning of
a swap during its reads.

For example, with strobes at buffers 0, 29.97 and 59.94, a channel that
dumps at buffers 0.5 and 29.5 has its second record at 29.5, before the
strobe at 29.97. The banks swap at buffer 29.5 and the record goes into the
new bank with bit 10 of word 0 set. The strobe at 29.97 swaps nothing. The
channel's next dump, about 30 buffers later at 59.5, is again a second record
in a bank older than 112,000 cycles, so the banks swap early again before the
strobe at 59.94. This repeats every period until the channel's dumps have
drifted past the strobe, which can take 20 to 30 periods, so ``irq`` can
lead the strobe by up to a buffer for that long. The records' dump counts
(word 18) keep each channel's series in order throughout.

``EARLY_SWAP`` and ``RECORD_DROPPED`` are cleared through ``CLEAR`` and by
``rst_n``, and a clear in the same cycle as a new setting loses. ``rst_n``
also clears the bank age, the absorbed-edge flag and the record marks of
every channel.

Schedule report
~~~~~~~~~~~~~~~

After the last pass of every buffer each tile reports the cycles it used
from the start of its schedule, and whether a schedule was still running
when the next buffer was complete (a schedule overrun). A buffer is complete
in the cycle in which the tile takes the first word of the following buffer,
which is also the cycle in which its schedule begins, so a schedule must end
before the tile takes the first word of the buffer after next. The report
counts the schedule's first cycle as 1. A tile with no
enabled channel reports 1. At an overrun the running schedule finishes the
swap or dump under way and stops. Channels whose pass was cut or not reached
skip that buffer and carry on from their last saved state, so they slip by
one buffer, and a channel whose start pass was lost starts in the next
schedule. The loop engine keeps the largest report in ``SCHEDULE_MAX`` and a
sticky
``SCHEDULE_OVERRUN``. A schedule must end within 4,003 cycles, the shortest
buffer period.

Schedule bound
~~~~~~~~~~~~~~

A schedule of the three-lane build lasts at most 3,986 cycles, 17 cycles
inside the shortest buffer period of 4,003 cycles (a sample clock 225 ppm
fast), whatever the register accesses, strobes, early swaps, dumps and
other tiles do. It is the sum of the following terms, each read from the
RTL.

.. list-table::
   :header-rows: 1

   * - term
     - cycles
   * - five passes of 683 steps, each with a swap of 36 cycles (20 context
       reads, 15 writes and the cycle that ends the replay), and the first
       cycle of the schedule
     - 5 x (683 + 36) + 1 = 3,596
   * - one dump in each pass, from the stop of the replay to its restart,
       less the wait for the port
     - 5 x 14 = 70
   * - the wait for the port: the grant in the cycle after the request, and
       three other tiles' dumps ahead, which the loop engine takes one every
       21 cycles (20 record words and one cycle between records, which also
       serves a bank swap, early or at a strobe)
     - 5 x (1 + 3 x 21) = 320
   * - update and setup beats
     - 0
   * - total
     - 3,986

A channel has one epoch in a 1 ms code period, so it dumps at most once in
a pass. A start pass reads 10 context words instead of 20 and waits 4
cycles for the set-up registers, so it is 6 cycles shorter than a running
pass. A tile with no enabled channel reports 1.

Registers
---------

Addresses are byte addresses, and every register is 32 bits wide. Reads of
write-only registers return 0. Bits that a register's row does not name
read as 0 and are ignored when written, also in ``SETUP_COMMAND``, where
they never cause SLVERR.
An access to an address not listed returns SLVERR (reads give 0) and has no
effect. A write to a read-only register returns SLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4d54524b
     - constant
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00041453
     - bits 3:0 lanes (3), 7:4 channels per tile (5), 15:8 channels (20),
       19:16 tiles (4)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``irq``, 1 ``RESULT_OVERRUN``, 2 ``SAMPLE_OVERFLOW``, 3
       ``SCHEDULE_OVERRUN``, 4 read bank, 5 setup busy, 6
       ``EARLY_SWAP``, 7 ``RECORD_DROPPED``
   * - 0x00c
     - ``CLEAR``
     - WO
     -
     - write 1 to clear: bit 0 ``irq``, 1 ``RESULT_OVERRUN``, 2
       ``SAMPLE_OVERFLOW``, 3 ``SCHEDULE_OVERRUN``, 6 ``EARLY_SWAP``, 7
       ``RECORD_DROPPED``,
       8 ``LOOP_LATENCY`` and ``SCHEDULE_MAX``
   * - 0x010
     - ``EPOCH``
     - RO
     - 0
     - bits 15:0 epoch count of the active bank
   * - 0x014
     - ``LOOP_LATENCY``
     - RO
     - 0
     - bits 7:0 the largest loop-engine part of a turnaround, cycles
   * - 0x018
     - ``SCHEDULE_MAX``
     - RO
     - 0
     - bits 12:0 the largest schedule reported by a tile, cycles
   * - 0x01c
     - ``CHANNEL_ENABLE``
     - RO
     - 0
     - bit ``g``: channel ``g`` enabled by the last ENABLE command
   * - 0x020 to 0x034
     - ``K_C1``, ``K_C2``, ``K_S1``, ``K_S2``, ``K_D1``, ``K_D2``
     - RW
     - 0
     - bits 15:0 signed gains of the carrier, subcarrier and code loops
   * - 0x038
     - ``CODE_SHIFT``
     - RW
     - 0
     - bits 3:0
   * - 0x03c
     - ``K_RES``
     - RW
     - 0
     - bits 15:0 signed
   * - 0x040
     - ``ADJ_STEP``
     - RW
     - 0x00055555
     - adjustment for a quarter subcarrier cycle (1/6 chip over 2,048
       samples)
   * - 0x044
     - ``BUFFER_COUNT``
     - RO
     - 0
     - bits 15:0 index of the buffer being written, counted from 0 after
       each core reset or sample flush, wrapping. It steps when the last
       word of a buffer is taken
   * - 0x050, 0x054
     - ``SETUP_LOW``, ``SETUP_HIGH``
     - RW
     - 0
     - bits 31:0 and 63:32 of the setup data
   * - 0x058
     - ``SETUP_MASK``
     - RW
     - 0
     - bits 7:0 byte mask of the setup data
   * - 0x05c
     - ``SETUP_COMMAND``
     - WO
     -
     - bits 4:0 word, 12:8 channel ``g``, 17:16 target (0 context, 1 loop
       state, 2 enable)
   * - 0x1000 to 0x17fc
     - ``RESULT``
     - RO
     -
     - word ``(address - 0x1000) / 4`` of the read bank

Gains and ``CODE_SHIFT``, ``K_RES`` and ``ADJ_STEP`` are read by the loop
engine at each dump. A write takes effect from the next dump that starts
after the write response.

Setup commands
~~~~~~~~~~~~~~

A write to ``SETUP_COMMAND`` issues one command and takes a copy of
``SETUP_LOW``, ``SETUP_HIGH`` and ``SETUP_MASK`` as they are at that write, so
software may load the next command's data at once. ``STATUS`` bit 5 is high
from the write response until the command is complete, also while the
command waits for its tile's share (see Setup pacing). A command is complete
at most 4,300 cycles of ``clk`` after its write response, and at most 200
cycles after it when its tile has a share left for it. The copy of the setup
data is held with the command in the ``clk`` domain, so an AXI reset does not
change it. A command written while the previous one is not complete, or
naming a channel above 19, target 3, a context word other than 14, 15 or 18 to
23, or a loop state word above 7, returns SLVERR and is dropped. The loop
engine starts a command only while no dump waits, so a command is ordered
behind every loop update already in its pipeline, and only while the tile of
its channel has room for its beats (``setup_ready``, see Correlator tile). A
dump that becomes ready while a command is under way is taken as if no
command were running, so a command never delays a dump. A command has no
effect on any schedule, because a beat never holds a context swap.

A command is complete when its tile has taken its last beat. A context
write or ``ENABLE`` taken while its tile swaps reaches the SRAM, and the
enable the tile's flags, up to 35 cycles of port access later, and
``setup_ready`` stays low until then. The next command into that tile waits
for it, which is the only change in command timing that software can see.
The 200 cycles still hold. A command waits at most for four dumps and four
schedule reports (about 92 cycles) and for one swap of its tile (37 cycles
with ``setup_ready``'s own delay), and then needs a few cycles for its beats
and the write response.

.. list-table::
   :header-rows: 1

   * - target
     - effect
   * - 0, context
     - writes word ``word`` of channel ``g``'s context slot, bytes selected
       by the mask
   * - 1, loop state
     - writes word ``word`` (0 to 7) of channel ``g``'s loop state, bytes
       0 to 3 selected by mask bits 3:0, data from ``SETUP_LOW``
   * - 2, enable
     - ``SETUP_LOW`` bit 0 enables (1) or disables (0) channel ``g``.
       Enabling first writes context word 16 with 0 (adjustment 0, bit 0) and
       loop state word 3 with 0, then sets the enable and start flag, so the
       tile's and the loop engine's adjustment bits agree from the start.
       The mask, the word field and the other bits of the setup data are
       ignored.

Setup pacing
~~~~~~~~~~~~

The loop engine paces setup commands with a share of beats per tile and
buffer. Up to release 1.2.1 each beat into a tile could hold one of its
context swaps for a cycle, and the share kept such beats from making a
schedule overrun. From release 1.3 a beat never holds a swap, and the
schedule is bounded without the share (see Schedule bound). The share is
kept, so the waits for a share that a driver sees are those of release
1.2.1.

- Beats. A context write (target 0) is one beat into the tile of channel
  ``g``, a loop state write (target 1) is none, an ``ENABLE`` that enables is
  two (context word 16, then the enable) and one that disables is one.
- Share. Each tile has a share of 6 beats per buffer. A beat counts against
  the share of the buffer in which the tile takes it, and the count of a tile
  saturates at 15. The shares of all four tiles renew in the cycle in which
  the tiles take the first word of a buffer (``buffer_start``), and also
  4,096 cycles after the last renewal if no buffer has started by then, so
  that a stopped sample stream cannot hold a command for ever. A buffer start
  that falls on the 4,096th cycle is one renewal, and the count of 4,096
  restarts from it. It also starts at the release of ``rst_n``.
- Running tile. A tile is paced while one of its bits of ``CHANNEL_ENABLE``
  is set, or was set in the cycle of the last renewal (its schedule of that
  buffer may still run). ``CHANNEL_ENABLE`` changes when an ``ENABLE``
  completes, not while it waits. A command whose beats would take its tile
  past 6 in the current buffer waits, before its first beat, until the
  shares renew. The check uses the counts of the cycle before, so a waiting
  command starts at the earliest in the second cycle after the renewal. The
  two beats of an ``ENABLE`` are admitted
  together and never split by the pacing. If a buffer starts between them,
  the second beat counts in the new buffer.
- A tile with no running channel is not paced, and its commands start at
  once. Their beats are still counted, since the count runs for every tile,
  so such a tile may wait up to a buffer for its first commands after a
  channel is enabled. A loop state write has no beat and never waits for a
  share, but it waits, like any command, while an earlier command waits.
- While a command waits, ``STATUS`` bit 5 stays high and there is no other
  sign of the wait. A command written meanwhile returns SLVERR and is
  dropped, as for any command that is not complete, so a waiting command
  holds back every later command to every tile. A waiting command holds no
  dump and no loop update, and commands are served in the order written.
- Bound. A command waits at most 4,096 cycles for its share and then
  completes within the 200 cycles of an unpaced command, so 4,300 cycles of
  ``clk`` (35.8 us) bound every command.
- Resets. ``rst_n`` drops a waiting command (the busy bit clears, as for any
  command not complete) and clears every tile's count. ``axi_aresetn`` alone
  leaves a waiting command in the loop engine with its data, and it completes
  when its tile's share allows. ``STATUS`` bit 5 stays high until then.
  ``sample_rst_n`` alone restarts the word count, so the next renewal comes
  with the first word after the flush, or 4,096 cycles after the last
  renewal if that is sooner.

Gaps in ``sample_valid`` only lengthen a buffer period, so the 4,096-cycle
renewal never acts while a schedule runs.

A flush in the middle of a schedule renews the shares at the first word after
it while the schedule runs on (see Clocks and resets). That schedule is
bounded like any other, and the next schedule begins a whole buffer after
the flush.

For software, a tile takes at most 6 beats per buffer, and 24 in all for a
driver that spreads its commands over the four tiles. A driver that writes
``SETUP_COMMAND``, polls ``STATUS`` bit 5 and writes the next command at once
is paced by the hardware and needs no rule of its own. ``BUFFER_COUNT`` steps
a few cycles before the renewal, so software that counts its beats per value
of ``BUFFER_COUNT`` can still find a command waiting until the next buffer
start. The start sequence of a channel (see Loop state) has 8 context beats
and an ``ENABLE`` of 2, more than one share, so in a running tile its
``ENABLE`` usually waits for the next buffer start. Such an ``ENABLE``
completes in the first cycles of the buffer that ``BUFFER_COUNT`` gives after
it completes, and the channel starts with that buffer. Software that wants
the start buffer from two equal reads of ``BUFFER_COUNT`` sends the context
words in one buffer and the ``ENABLE`` in the next.

Context slot
~~~~~~~~~~~~

Each channel's slot in its tile's context SRAM has 32 words of 64 bits.
Words 0 to 13 and 17 belong to the tile and hold its saved state. Software
sets up a channel through these words:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 14
     - bits 31:0 ``rc``, 63:32 ``rs``
   * - 15
     - bits 31:0 ``rd``
   * - 16
     - bits 31:0 adjustment, bit 32 adjustment bit (loop engine only)
   * - 18
     - start values: code 0 register 1 bits 13:0, code 0 register 2
       29:16, code 1 register 1 45:32, code 1 register 2 61:48
   * - 19
     - start values of codes 2 and 3, same layout
   * - 20
     - register states at the initial chip index, codes 0 and 1, same
       layout
   * - 21
     - register states at the initial chip index, codes 2 and 3
   * - 22
     - bits 31:0 initial ``f``, 45:32 initial ``n``, 51:48 chip ``n-1`` of
       codes 0 to 3
   * - 23
     - bits 31:0 initial ``pc``, 63:32 initial ``ps``

Loop state
~~~~~~~~~~

Each channel has eight 32-bit words: 0 carrier integrator, 1 subcarrier
integrator, 2 code integrator, 3 bits 31:16 dump count and bit 0 the
adjustment bit last sent. Words 4 to 7 are unused. Software sets words 0 to
2 to the channel's initial rates before enabling it. ENABLE clears word 3.

A channel is therefore started by these commands, in order: context words
14, 15 and 18 to 23, loop state words 0 to 2, then ENABLE. To re-task a
running channel, software disables it and waits two buffers (67 us) from the
completion of the disable (``STATUS`` bit 5 low), so that its last dump is
through the loop engine, and until ``EPOCH`` has changed, so
that the old task's last record is in a separate bank. Software then sets the
channel up and enables it. Enabled sooner, the new task's first record can fall
into the
bank that holds the old task's last record and is then dropped (see Early
swap).

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read in the same cycle
     - both accepted. They touch different registers, or the read sees the
       old value
   * - swap and ``irq`` clear in the same cycle
     - the swap wins, ``irq`` stays high
   * - swap and ``RESULT`` read in flight
     - the read completes from the bank of its address phase
   * - setup command while another is running
     - SLVERR, dropped
   * - setup command and a loop update of the same channel
     - the command starts once the tile has taken the update's beats, and
       the tile writes its beats after the update's, also when both wait
       behind a swap
   * - setup command and a waiting dump
     - the dump is taken first. A command runs only while no dump waits
   * - setup command whose beats exceed its running tile's share
     - the command waits, before its first beat, until the shares renew (at
       the next buffer start, or 4,096 cycles after the last renewal), or
       until ``rst_n`` drops it (see Setup pacing)
   * - share renewal and a setup beat in the same cycle
     - the beat counts against the new buffer's share
   * - share renewal and the share check of a command in the same cycle
     - the command is checked against the counts before the renewal, and
       starts at the earliest in the second cycle after it
   * - buffer start on the 4,096th cycle after the last renewal
     - one renewal, and the count of 4,096 restarts from it
   * - dump ready while a setup command is under way
     - the dump is taken as if no command were running
   * - loop update or setup write and a tile's context swap
     - the swap goes first and never waits. The beat waits in the tile and
       is written in the first cycle without a swap access, after any beat
       taken before it. A beat written before the swap reads that word is
       used by the pass being loaded, else from the following pass. The
       swap reads words 17, 16, 15 and 14 in that order, so new ``rc`` and
       ``rs`` can meet the old ``rd`` for one pass, but not the reverse
   * - control write held behind a context write and a schedule start
     - the control write takes effect after the context write is in the
       SRAM. A schedule that begins before then does not see the new
       enable, and the channel starts with the following buffer
   * - dumps of several tiles at once
     - served round robin. A tile's sums wait in the tile and are not lost
   * - two epoch strobes before a record boundary
     - one swap
   * - second record of a channel due while a strobe's swap waits
     - the strobe's swap is made and the record goes into the new bank, with
       no early swap
   * - early swap and ``EARLY_SWAP`` clear in the same cycle
     - the early swap wins, ``EARLY_SWAP`` stays high
   * - a second record due and a rising edge of ``epoch_strobe`` latched in
       the cycle of the early swap (sampled high one ``clk`` edge before the
       swap)
     - one swap, the strobe's, which is not an early swap. The absorbed-edge
       flag is unchanged
   * - a second record due and a rising edge of ``epoch_strobe`` first
       sampled at the ``clk`` edge of the early swap
     - one swap, an early one, and the edge is the one that it absorbs
   * - swap and a ``RESULT`` read of the bank that becomes active
     - the read returns the word before or after the new record's write.
       Software reads a bank only between ``irq`` and the next swap

Correlator tile
---------------

The tile ``correlator_tile`` is hardened once and placed four times. All its
ports are in the ``clk`` domain. Every output comes from a flop, and every
input goes to a flop through at most a level of handshake logic.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the core reset, already synchronized by the top
   * - ``sample_word``, ``sample_write``
     - in
     - 32, 1
     - a packed sample word, written in the cycle ``sample_write`` is high
   * - ``buffer_start``
     - in
     - 1
     - high with ``sample_write`` for the first word of a buffer
   * - ``dump_valid``, ``dump_ready``
     - out, in
     - 1, 1
     - dump beat handshake. A beat moves at an edge where both are high
   * - ``dump_channel``, ``dump_beat``
     - out
     - 3, 3
     - local channel and beat number (0 to 5, or 7 for a schedule report)
   * - ``dump_data``
     - out
     - 104
     - sums ``S[4*beat]`` to ``S[4*beat+3]``, ``S[4*beat]`` in bits 25:0
   * - ``update_valid``, ``update_ready``
     - in, out
     - 1, 1
     - update beat handshake. A beat moves at an edge where both are high
   * - ``update_channel``, ``update_address``
     - in
     - 3, 5
     - local channel and context word (word 31 is the channel control word)
   * - ``update_setup``
     - in
     - 1
     - high for a beat of a setup command, low for a loop update beat
   * - ``setup_ready``
     - out
     - 1
     - the tile can take a whole setup command (both of its beats)
   * - ``update_mask``, ``update_data``
     - in
     - 8, 64
     - byte mask and data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable, which also opens the clock gates, and four scan chains

A dump is six beats in order 0 to 5 with the prompts first. ``dump_valid``
stays high with the same beat until it is taken, and the sums are held in
the tile until the last beat is taken. A schedule report is a single beat
with ``dump_beat`` = 7, ``dump_channel`` = 0, bits 12:0 the schedule's cycles
and bit 13 a schedule overrun since the last report. A report is sent after
the last pass of each buffer. It waits behind a dump that is under way, and
a dump waits behind a report that is under way.

An update beat to words 0 to 23 writes the context SRAM with the byte mask.
An update beat to word 31 is a control write. Bit 0 of the data sets the
channel's enable, and a 1 also sets its start flag. Enables and start flags
are sampled at the start of each schedule.

The tile's swap engine has the SRAM port whenever it asks, so no beat ever
holds a swap. A beat taken at edge u is written in the cycle after that edge
if the swap engine makes no access in that cycle and no earlier beat waits,
and is then in the SRAM at edge u + 2 as before. Otherwise it waits in the
tile and is written in the first cycles without a swap access, in the order
in which the beats were taken. A swap whose first access falls in the cycle
after a beat is taken therefore goes first, and the beat follows the swap. A control write waits behind
the context writes taken before it, and takes effect in the cycle in which
it would have been written. The tile holds one loop update (its two or three
beats) and one setup command (a context write, a control write, or both for
an ``ENABLE``). A loop update arrives at most once in a pass, so its hold is
always free when the next arrives. ``update_ready`` is high from the first
cycle after reset on. ``setup_ready`` is high, one cycle late, while the
setup hold is empty. The loop engine starts a command only while its tile's
``setup_ready`` is high, and a tile never receives a setup beat while its
setup hold is full, so neither hold ever overflows. A held beat waits at most
for one swap (35 cycles of port access) and the beats held ahead of it, at
most five, after the cycle in which it is taken. ``rst_n`` empties both
holds, so a held beat is lost with the rest of the core's state (every
channel is disabled by the same reset). ``setup_ready`` is low while
``rst_n`` is asserted and high from the first cycle after its release.
