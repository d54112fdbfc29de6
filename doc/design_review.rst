Design review
=============

The design plan was reviewed before design work against the requirements alone,
by
working concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Each finding below came with a failing case and was
fixed in the plan before any RTL was written. The additions that the interface
specification makes to the plan (the schedule report, enables through the
update port, the setup commands, the latency register and the loop
arithmetic) were reviewed the same way, and those findings follow as the
second round. No requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two tiles reach a code epoch a few words apart in the same pass slot.
       With fixed six-beat dumps and no back-pressure, the second dump arrives
       while the loop engine is still writing the first record and is lost,
       some 20 to 90 times a second.
     - high
     - ``dump_ready`` for each tile. Each beat waits for it, and the sums stay
       in the tile until taken. Round robin over the tiles, at most 20 busy
       cycles a dump, 67 cycles allowed for a dump in each pass, 3,834 of
       4,003 cycles at four lanes.
     - testbench run in which all four tiles dump in the same cycle in every
       pass, with no dump lost and ``schedule_cycles`` at most 4,004
   * - R2
     - After power-up the context SRAM holds random data. A channel set up by
       software loads phases, LFSR states and sums that nobody wrote, an
       all-zero LFSR stays zero, and X reaches ``dump_valid`` in four-state
       simulation. A setup write that lands during that channel's dump is
       overwritten by the loop's write-back.
     - high
     - Enable and start flag per channel in tile flops, reset by ``rst_n``. At
       a start the tile takes its state from the setup words and clears the
       sums, and disabled channels are skipped. Software reaches the SRAMs only
       through the loop engine, which orders setup behind loop updates of the
       same channel.
     - testbench cases of a start after reset, a re-task of a running
       channel and a setup write during that channel's dump, gate-level runs
       from random states, and four-state reset simulation
   * - R3
     - An epoch strobe at word 8 of a 20-word record splits the record
       between the banks, so software reads a record of two epochs. A second
       strobe before software has read the bank gives no new interrupt edge.
     - high
     - The strobe is latched and the banks swap at the next record boundary.
       Records carry their epoch count. Sticky overrun bit, a swap wins over
       a clear in the same cycle, and an AXI read finishes from the bank in
       which it started.
     - testbench: strobe during a record write, two strobes close together,
       clear in the swap cycle, AXI read across a swap
   * - R4
     - A word is ready every four sample clocks (65.2 ns). A two-phase
       handshake returns in exactly four sample clocks with no slack, and in
       five with a third synchronizer stage, so words are lost.
     - high
     - Four-word asynchronous FIFO with Gray-coded pointers, a sticky
       overflow flag, pointers reset in their own domains and flushed by the
       other side's reset.
     - testbench: full-rate samples at both ends of the sample clock's
       tolerance, gaps in ``sample_valid``, ``sample_rst_n`` alone mid-stream,
       overflow only while the core side is held
   * - R5
     - With the divider reset by ``rst_n``, ``axi_aclk`` stops and the AXI
       master freezes mid-transfer. Reset to one, the AXI clock runs at
       120 MHz against an 8.3 ns budget. Without a reset it stays X in
       four-state simulation.
     - medium
     - The divider is reset only while ``rst_n`` and ``axi_aresetn`` are both
       asserted. During ``rst_n`` alone the AXI slave holds AWREADY and
       ARREADY low and completes accepted transfers.
     - testbench runs of ``rst_n`` alone during AXI traffic, with an access
       in the first cycle after it, and of ``axi_aresetn`` alone, and
       four-state reset simulation
   * - R6
     - The outline was sized from synthesized area, but utilization is judged
       on the routed tile. 367,000 um2 grows 15 to 20% in the tree and repair
       and 11 to 13% with scan, to 56 to 62% in a 1.2 mm2 core.
     - medium
     - Core sized from synthesized area with scan counted, times 1.2, plus
       macros, over 0.52: about 1.3 mm2.
     - the floorplan check on the routed tile, and the outline confirmed
       before RTL freeze
   * - R7
     - 8.083 - 0.43 - 0.37 = 7.28 ns before skew, and launch at 1.10 against
       capture at 0.95 costs up to 0.3 ns. Three arctangent iterations a cycle
       take about 6.9 ns before wires. The turnaround table also left out the
       second prompt beat and the second update beat.
     - medium
     - 6.8 ns of logic a stage, two arctangent iterations a cycle, turnaround
       re-tabled at 25 cycles.
     - slow-corner timing with scan, gates, derates and uncertainty, and
       ``turnaround_cycles`` at most 29 in the testbench
   * - R8
     - 2 x 1,200 + 500 = 2,900 and 2 x 1,000 + 40 = 2,040 left no margin,
       and 118 east pins on Metal3 at 0.42 um pitch need more than the 95
       tracks of one 40 um channel mouth.
     - medium
     - Tiles 40 um inside every die edge, three 40 um channels per column,
       east pins spread over the east edge on Metal3 and Metal5.
     - top floorplan and global route without overflow in the channels, and
       the floorplan check of pin sides and channel widths
   * - R9
     - At three lanes, with the epoch at sample 16, the lane group of samples
       15 to 17 straddles words 3 and 4, and replaying word 4 shifts every
       lane by one sample.
     - medium
     - Replay the cycle that holds the epoch, with lanes masked by sample
       index.
     - the testbench itself, since three lanes became the built value. The
       tile was also simulated at two and four lanes against the model with
       epochs in every lane position (unit runs, not committed)

The first round also checked, and found to hold, the pass schedules at two,
three and four lanes, the sum widths, the context, loop-state and result word
counts, the SRAM read and hold margins with an early macro clock, about 4.1 ns
of estimated clock insertion against 5.1 ns, and the IR-drop split.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - A loop update reaches a tile during a context swap. With the swap
       engine ahead of it, ``update_ready`` stays low up to 60 cycles, the
       loop engine takes no dump meanwhile, a third tile waits about 120
       cycles against the 67 allowed, and the turnaround of that dump grows
       to about 85 cycles.
     - high
     - Update beats take the context SRAM ahead of the swap engine, which
       waits for them inside its 60-cycle budget.
     - workload run, with ``turnaround_cycles`` at most 29 and
       ``schedule_cycles`` at most 4,004 with all 24 channels running
   * - R11
     - The adjustment bit of context word 16 is never initialised. If it
       powers up at 1, the tile copies it at the start, the first adjustment
       is sent with the same bit and is silently dropped, and in four-state
       simulation the unknown bit reaches ``dump_valid``.
     - high
     - ENABLE first writes context word 16 and loop state word 3 with 0.
     - gate-level runs from random states, four-state reset simulation, and
       records with a non-zero cycle step in the testbench
   * - R12
     - A running channel is set up again and enabled. Until the next schedule
       start, a dump of its old task overwrites the new integrators and
       rates.
     - medium
     - Re-tasking is specified as disable, wait two buffers, set up, enable.
     - testbench re-task case
   * - R13
     - A command waits behind a dump while software loads the next command's
       data, so the data written is undefined. Context commands to the
       tile's own words, or loop state words above 7, break the one-writer
       rule or reach other channels.
     - medium
     - The command takes a copy of its data when written, and such commands
       return SLVERR.
     - testbench register-map run
   * - R14
     - Resets of one domain left outcomes open: gains after ``axi_aresetn``
       alone, ``CHANNEL_ENABLE`` after ``rst_n`` alone, and a pending setup
       command at either reset.
     - medium
     - Each outcome is stated in the reset table of the specification.
     - testbench reset runs
   * - R15
     - An ENABLE answered shortly before the last word of a buffer can start
       the channel with either of two buffers.
     - medium
     - The start is defined from the command's completion, with a 50-cycle
       window before the buffer's last word.
     - testbench start cases, which enable mid-buffer
   * - R16
     - ``sample_rst_n`` alone mid-buffer gives an early buffer start, and the
       tile would overwrite the bank still being replayed.
     - medium
     - A buffer cut short by a flush is not replayed. Its bank is written
       again from the start.
     - testbench ``sample_rst_n`` mid-stream run
   * - R17
     - The loop filter can drive ``rd`` to or past 2^30, or wrap it near
       2^32 with a negative adjustment, so several chips fall in one word.
     - medium
     - ``rd`` and ``rd`` plus the adjustment are saturated to 0 to 2^30 - 1.
     - reference model and testbench records
   * - R18
     - Two-quadrant phases leave the subcarrier error ambiguous by a quarter
       cycle, but the cycle step resolved whole cycles, so a quarter-cycle
       error was corrected by a whole cycle and stepped back at the next dump.
     - medium
     - The step resolves quarter cycles (threshold 8,192, ``ADJ_STEP`` reset
       value a quarter cycle).
     - reference model and testbench records
   * - R19
     - The turnaround formula left out the cycle in which the first beat is
       taken, so a reported 29 is really 30. Clears meeting a swap, and
       ``CLEAR`` timing against the core clock, were unspecified.
     - low
     - ``LOOP_LATENCY`` plus 5. A swap wins over a clear of either bit, and
       a clear acts at one core edge.
     - workload run figure and testbench clear-at-swap case

The second round also checked, and found to hold, that a wiped-off sample is
at most 80 in magnitude, so the 26-bit sums last 6.8 ms, that a scaling shift
of at most 10 suffices and the arctangent values stay below 2^19, the field
widths of the loop arithmetic, the ``ID`` and ``CONFIG`` values, one epoch at
most per pass, the 3,834-cycle schedule with room for the report, and the
67-cycle dump wait under round robin. It also noted that schedule overrun
behaviour and the report of a tile without enabled channels were left open.

Third round
-----------

After the build settled on three lanes, a new outline and an upright loop
state SRAM, the plan as built and the specification were reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - With the built figures (21-cycle dump service, 14-cycle drain,
       update beats stalling a swap) the schedule had no written budget, and
       back-to-back setup commands, which ran between dumps with no priority,
       could delay a waiting dump in every pass and push the schedule past
       4,003 cycles. The specification also allowed 4,004.
     - high
     - Dumps are taken ahead of setup commands. The plan re-derives the
       worst schedule as 5 x (683 + 36 + 63 + 14 + 3) = 3,995 cycles, and
       the specification asks for 4,003.
     - testbench ``schedule_cycles`` (3,733 in the workload) and the locked
       goal of at most 4,004
   * - R21
     - The channels could come out wider than 40 um, because both tile rows
       cannot sit on the Metal3 grid at exactly 40 um spacing.
     - medium
     - None needed. The top places each tile's lower edge rounded down onto
       the grid and derives the die height from the north tile, so every
       channel is at most 40 um.
     - the floorplan check on the routed top (four tiles at 40.0 um
       channels)
   * - R22
     - The cut outline was computed to give 53.2% or 50.7%, not 52%.
     - medium
     - None needed. The routed tile measures 51.6% in sign-off's placement
       check.
     - sign-off placement figure ``utilisation_pct``
   * - R23
     - The ENABLE window had no reference point at its lower edge, so a
       command completing just after the last word of buffer ``n-1`` could
       start the channel with either buffer.
     - medium
     - Both edges of the window are now 50 core cycles from the last sample
       of a buffer at the sample port.
     - testbench start cases
   * - R24
     - A clear acting at some edge no later than the write response left
       three possible outcomes when a swap fell in between.
     - medium
     - The clear acts at the first ``axi_aclk`` edge with ``axi_bvalid``
       high, four core cycles after the later handshake.
     - testbench clear-at-swap case
   * - R25
     - Large code gains can drive ``rd`` to its floor of 0, and the channel
       then does not reach an epoch again. Below about 15% of the nominal
       rate the sums could wrap.
     - medium
     - None in hardware. Such a channel has lost lock, and software sees no
       more records from it and re-tasks it. Gains are software's to choose.
     - not tested, and listed as a limitation in the specification
   * - R26
     - ``irq`` leaves from a flop on the balanced tree, and with 4.1 ns of
       insertion its 3.3 ns output budget looked short.
     - medium
     - None needed. Port budgets count from the mean clock arrival at the
       registers, so the insertion delay cancels, and the top's sign-off
       timing meets the 3.3 ns output budget of ``irq`` at both corners.
     - sign-off slack and clocks checks of the top
   * - R27
     - The ordering table of the specification did not render, and the plan
       kept the planned 20-cycle service and a turnaround of LOOP_LATENCY
       plus 4.
     - low
     - Table and figures corrected.
     - document build

Further cases
-------------

A later reading of the plan against the requirements raised five more cases.
Each was checked against the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - Software computes a satellite's code phase for the first sample of a
       buffer, but cannot tell which buffer the channel starts in. Starting
       one buffer late puts the code 341 chips off.
     - high
     - The start buffer is defined from the ENABLE command's completion, and
       the ``BUFFER_COUNT`` register lets software read it. Equal reads
       before and after the command give the start buffer while samples
       stream. A pause of the stream exactly at a buffer boundary, a schedule
       overrun and the first buffer after some flushes are stated as
       exceptions, and the pause case is not in the testbench's runs.
     - testbench checks of ``BUFFER_COUNT`` and of every start
   * - R29
     - A dump of the old pass of a channel that is being re-tasked lands
       after the new setup and overwrites the new rates and loop state.
     - high
     - Already covered by R12, where re-tasking is disable, wait two
       buffers, set up, enable.
     - testbench re-task case
   * - R30
     - A code period is 29.97 buffers, so two dumps of one channel can fall
       between two epoch strobes. The second record replaces the first and no
       flag shows the loss.
     - medium
     - First a sticky ``RECORD_OVERWRITE`` status bit, which flagged the
       loss but did not prevent it. Replaced by the early bank swap (R33 to
       R39).
     - testbench early swap run
   * - R31
     - After a reset of the core alone the tile's context can keep an
       adjustment bit of 1 while the loop engine's copy restarts at 0, so the
       first adjustment is ignored.
     - medium
     - Already covered by R11, since ENABLE clears context word 16 and the
       loop state's copy.
     - gate-level runs from random states and records with a cycle step
   * - R32
     - With every tile port registered, a per-beat handshake would move one
       beat every three cycles, and the turnaround would reach 30 to 35
       cycles.
     - medium
     - Already handled. ``dump_ready`` and ``update_valid`` reach their
       flops through one level of handshake logic, so beats move one a cycle.
     - workload run (``turnaround_cycles`` 26)

Early bank swap
---------------

Case R30 showed that the flag alone does not keep records. With both the
code period and the strobe interval at 29.97 buffers, a channel whose dumps
lie near the strobe has two records in one bank about once in 30 intervals,
in normal tracking. The banks now swap early, before a channel's second
record in one bank. This changes the architecture after RTL freeze, so the
changed plan was reviewed again against the requirements and the plan alone,
by working cases through it. The findings below were fixed in the
specification before the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R33
     - A channel re-tasked soon after its old record (disable, wait two
       buffers, set up, enable) dumps into the bank that holds the old
       record about 4 buffers after the last swap. The early swap then comes
       133 us after the last ``irq``, sets ``RESULT_OVERRUN`` and overwrites
       the bank that software is reading.
     - high
     - An early swap needs a bank at least 112,000 cycles old. A younger
       second record is dropped and sets ``RECORD_DROPPED``. The re-task
       procedure waits for ``EPOCH`` to change before ENABLE.
     - testbench early swap run
   * - R34
     - A channel with its code rate far off (period 20 buffers) makes an
       early swap every 20 buffers and absorbs every strobe, so every bank
       lasts 20 buffers and software that clears within 29 loses banks of
       all channels.
     - high
     - As for R33, no early swap is made in a bank younger than 112,000
       cycles, and such a channel's extra records are dropped and flagged.
     - testbench early swap run (a drop in a young bank, from a re-enabled
       channel rather than a fast one)
   * - R35
     - The specification's example was wrong. The channel's next dump comes
       before the following strobe too, so early swaps repeat every period
       for 20 to 30 periods and ``irq`` leads the strobe by up to a buffer.
     - medium
     - Example and text corrected. Records of an early bank carry bit 10 of
       word 0.
     - testbench early swap run, reference model
   * - R36
     - A strobe edge latched in the same cycle as an early swap was not
       specified. Taken as a new swap, it would close the new bank 20
       cycles later with one record in it.
     - medium
     - Such an edge makes that swap the strobe's swap, so no swap is left
       pending (ordering table).
     - early swap run, since release 1.1 (see R52)
   * - R37
     - The worst schedule keeps 8 cycles of 4,003. Each setup beat into a
       tile can hold a context swap a cycle, so two ``ENABLE`` commands'
       beats at each of five swaps give 4,005 and a channel slips a buffer.
       One more cycle per dump slot would cost 15.
     - medium
     - The early swap uses the existing cycle between records. Release 1.0
       left a limit of 8 setup beats per tile and buffer to software.
       Release 1.1 paces the commands in hardware (R40 to R51).
     - workload run (schedule), pacing run, and the worst_schedule run of
       the pacing checks (six setup beats holding swaps in a schedule of
       3,995 cycles)
   * - R38
     - A record written after an early swap carries the same epoch count as
       those after the absorbed strobe, so its time is ambiguous by one
       epoch.
     - low
     - Bit 10 of word 0 marks records written between an early swap and the
       edge it absorbs.
     - testbench early swap run
   * - R39
     - A read of the bank that becomes active at a swap can return the old
       word or the new record's word, and software that clears ``irq``
       before reading gets no warning of a swap during its reads.
     - low
     - Stated in the ordering table and the early swap section. Software
       reads the bank and then clears ``irq``.
     - none (a rule for software)

Cases that passed: two channels' second records in a row, a strobe's swap
waiting when a second record is due, code Doppler of a few ppm either way,
schedule overruns and stream pauses (they only lengthen dump intervals),
missing strobes, strobes at twice the rate (no early swaps), a late clear
and a reset of the AXI domain alone.

Setup pacing
------------

Release 1.0 left one timing rule to software (R37). A driver that writes a
command, polls the busy bit and writes the next at once can send 20 or more
beats into one tile in a buffer, and a worst-case schedule then overruns. The
loop engine now paces setup commands. The changed specification and plan
were reviewed against the requirements and the plan alone, by working cases
through them: back-to-back commands into one tile and into all four, an
``ENABLE`` split by a buffer start, resets of each domain in the middle of a
command, strobes and early swaps during a waiting command, tiles with no
running channel, a stopped stream and the completion bound. The first draft
had a share of 8 beats and let a command under way hold a dump back. The
findings below were fixed in the specification, and R40 and R42 in the RTL,
before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R40
     - A command under way held the next dump back until it completed (up
       to two cycles for an ``ENABLE``), and the worst schedule had no term
       for it. A driver that times its commands just ahead of each dump adds
       up to 10 cycles to a schedule.
     - high
     - The dump arbiter no longer waits for a running command. The
       specification states that a command never delays a dump, with an
       ordering row.
     - late_beats run of the pacing checks (a dump offered while an
       ``ENABLE`` is under way is taken at the next edge, where release 1.0's
       loop engine takes it two cycles later)
   * - R41
     - The overrun was defined as a schedule running "when the next buffer
       was complete", which reads as the last word of that buffer, 7 cycles
       before the deadline that the plan uses.
     - medium
     - The schedule report defines completion as the cycle in which the
       tile takes the first word of the following buffer, and the plan says
       that no cycle is left in hand.
     - none (wording; the RTL already used that cycle)
   * - R42
     - A beat taken in the last two cycles before a renewal counts in the
       old share but writes the context after the new schedule begins, so
       a share of 8 allows 4,004 or 4,005 cycles.
     - medium
     - The share is 6, so a schedule meets at most 6 + 2 beats.
     - pacing run (a command past the share must stay busy until the
       shares renew, which fails a share of 7), and the pacing checks: the
       beat monitor fails any of their runs in which a running tile takes a
       seventh beat in a buffer, the late_beats run has 2 beats in the last
       two cycles before a buffer start and 6 after it, and the
       worst_schedule run has 6 beats holding one tile's swaps
   * - R43
     - Software re-tasking a channel counted two buffers from the disable's
       write. A disable that waited completes just after a buffer start,
       and the old task's last update can then overwrite the new rates.
     - medium
     - The two buffers are counted from the disable's completion.
     - none (a rule for software)
   * - R44
     - A flush in the middle of a schedule renews the shares while it runs
       on, so it can meet 14 beats and report more than 4,003 cycles.
     - low
     - Stated, with the bound of 4,009. It is not an overrun, since the next
       schedule begins a buffer after the flush. From release 1.3 beats hold
       no swap, and such a schedule keeps the bound of 3,986.
     - flush_schedule run of the pacing checks (release 1.3: 3,596 cycles
       with six setup beats in its swaps)
   * - R45
     - "Running tile", "enabled" and the count of an unpaced tile were not
       defined, and the stated reason for counting an unpaced tile was
       wrong.
     - low
     - Defined by ``CHANNEL_ENABLE`` now or at the last renewal, which
       changes when an ``ENABLE`` completes. The count saturates at 15 and
       runs for every tile for simplicity.
     - every run, in part: the bench requires commands into a tile with no
       running channel to complete within 200 cycles, and commands past the
       share of a tile with one to wait. From release 1.3 the pacing checks'
       disabled_tile and share_saturation runs cover a tile still paced
       after its last channel is disabled and the saturation at 15
   * - R46
     - The ordering table had no row for a renewal meeting a share check,
       or a buffer start on the 4,096th cycle, and left out the timed
       renewal and the drop by ``rst_n``.
     - low
     - Rows added and the existing row corrected. The share check is
       registered, and the row for a check in the renewal cycle says so.
     - pacing run (the renewal 4,096 cycles after the last one in a stopped
       stream, ``rst_n`` while a command waits), and from release 1.3 the
       renewal_check run (a waiting command's check in the renewal cycle,
       not a newly written one) and the start_on_renewal run
   * - R47
     - "Software that sends at most 8 beats never waits" cannot be met from
       ``BUFFER_COUNT``, and a waiting command blocks commands to every
       tile.
     - low
     - Claims restated as limits, and the blocking stated.
     - pacing run (back-to-back commands into one tile and into all four),
       regmap run (SLVERR for a command written while another is busy, one
       that does not wait for a share)
   * - R48
     - The documented start sequence has 10 beats, so its ``ENABLE`` waits
       and then completes across a step of ``BUFFER_COUNT``.
     - low
     - The specification states which buffer such an ``ENABLE`` starts
       with, and advises sending the context words and the ``ENABLE`` in
       different buffers.
     - none (a rule for software)
   * - R49
     - The 4,003-cycle period assumes a sample clock tolerance that was not
       stated, and gaps in ``sample_valid`` make the timed renewal act.
     - low
     - A tolerance of 225 ppm is stated, and the timed renewal is said
       never to act while a schedule runs.
     - worst_schedule run of the pacing checks (sample clock 225 ppm fast,
       longest schedule 3,986 of 4,003 cycles in release 1.3), and the
       timed_renewal run
   * - R50
     - The setup data copy during an AXI reset, and the start of the
       4,096-cycle count after ``rst_n``, were not stated.
     - low
     - Both stated.
     - pacing run (``axi_aresetn`` while a command waits), and the
       reset_count run (the count's start at the release of ``rst_n``)
   * - R51
     - The plan did not record the pacing as an RTL change after release.
     - low
     - Added under RTL freeze.
     - none
   * - R52
     - Found by the early swap run, not by the review: "an edge latched in
       the cycle of the early swap" (R36) did not say which ``clk`` edge
       samples the strobe. The run aimed the strobe at the edge that makes
       the swap and expected the strobe's swap, while the RTL latches an
       edge one cycle after sampling it, as every swap at a strobe does.
     - low
     - The specification defines the cycle in which an edge is latched and
       gives the outcome for an edge sampled at the swap's own edge. The
       RTL is unchanged.
     - early swap run (an edge sampled one ``clk`` edge before the swap), and
       strobe_edge run of the pacing checks (edges first sampled at the
       swap's own ``clk`` edge and at the next one, each an early swap that
       absorbs it, with the aim seen by the schedule monitor)

Cases that passed: back-to-back commands into one tile and into four, an
``ENABLE`` split by a buffer start, a renewal and a beat in one cycle,
counting per buffer start against counting per schedule, disabling a tile's
last channel in the middle of its schedule, resets of each domain while a
command waits or between its beats, strobes, early swaps and dropped records
while a command waits, a stopped stream and its restart just after a timed
renewal, and the completion bound of 4,300 cycles.

Release 1.2
-----------

The clock gates, the SRAM clock lead, the hold margins and the power section
of the plan were reviewed against the requirements alone, before the RTL
changes landed. The cases worked were: an enable one cycle early or late at
each kind of gated group, the latest enables at the slow corner with the gate
ahead of its flops, scan shift and capture through the gates, a reset of each
domain alone with the gates closed, the SRAM clock's lead at both corners
against its setup and read paths, and insertion delay, trunks and skew with
the new tree. Kit figures were recomputed from the SG13G2 Liberty. Findings
R53, R58 and R60 were not borne out by the layouts, and the row says by which
check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R53
     - The plan hung each tile SRAM "through an inverter beside its clock
       pin" on the net below the root, while the registers reach that net
       through buffers. If that net has the clock's sense, the SRAM is
       clocked on the falling edge, and a 512x32 read misses setup by
       2.85 ns at the slow corner.
     - high
     - No fault in the layout. The net below the tile's root is driven by an
       inverter of the tree, and the lead script counts the inversions from
       the root and uses an inverter only where they are odd. The plan now
       says so.
     - sign-off setup in mode ``func`` at the slow corner, on the SRAM read
       paths of both levels (tile +1.431 ns, top +1.380 ns in the lead
       record)
   * - R54
     - The 0.8 ns lead leaves about 0.68 ns at the slow hold check, below
       the 256x64 SRAM's need of 0.69 to 0.71 ns plus the 0.08 ns margin,
       so its 128 data and mask pins keep hold buffers.
     - medium
     - Kept at 0.8 ns. A larger lead costs setup on every SRAM input and a
       longer stage, while one buffer a pin fits the target. The plan states
       the shortfall.
     - hold census of release 1.2 (SRAM input class), sign-off hold in mode
       ``func`` at both corners
   * - R55
     - The tile's margin of 0.08 ns was measured at the fast corner only,
       while with the lead the SRAM inputs nearest the margin are at the slow
       corner.
     - low
     - None. The sign-off passes hold at both corners on the layouts built
       with that margin.
     - sign-off hold in modes ``func`` and ``shift`` at the slow and fast
       corners, both levels
   * - R56
     - ``test_mode`` opens every gate in capture as well as in shift, so no
       scan pattern observes an enable. A stuck-at-0 on the top's dump
       capture enable freezes the loop engine's input and passes every
       pattern.
     - medium
     - Not changed in release 1.2. ``test_mode`` held every gate open as in
       earlier releases. From release 1.3 every gate's test enable is
       ``scan_en``, so in capture each gate runs on its enable.
     - scan capture run (release 1.3), which captures through the dump
       capture gate with its enable low and high at the top; no fault
       simulation of test patterns is run
   * - R57
     - A stage that ends at a gate's enable has 7.1 ns less the branch below
       the gate (6.39 ns for the prompts gate), not the plan's 6.8 ns.
     - low
     - The plan gives the enable budget.
     - sign-off setup (gating checks at the ``GATE`` pins) in mode ``func``
       at the slow corner, both levels
   * - R58
     - A gate that drives seven flops of a 15-flop group itself gives about
       0.20 ns of clock slew at the typical corner.
     - low
     - No fault in the layout: the tree builder buffers each gated branch,
       and the tile's worst clock slew is 95 ps.
     - sign-off clocks and electrical checks, both levels
   * - R59
     - The power section prices a gated tile flop at 4.5 uW where its own
       figures give 5.04 uW. At 4.5 uW the new gates leave the tile at about
       20.8 mW, over its 20.5 mW target.
     - low
     - None to the estimate. The measured figure decides, and a miss stands
       in ``signoff/pending`` with its cause.
     - sign-off power on the workload run, both levels, and ``make
       power-breakdown`` against release 1.1.1
   * - R60
     - The hold buffer targets are a quarter of release 1.1.1's counts and
       not derived by class. With 128 SRAM-input buffers (R54) and one
       buffer for each shift link into a gated branch, the tile could
       exceed 435.
     - low
     - None. The counts are measured on every layout.
     - hold buffer counts of the routed layouts and the hold census by class

Cases that passed: an enable one cycle early or late at every kind of gated
group, including the sums' carry, the chip boundary, the loop engine's steps,
the AXI slave, the sample FIFO's read word and the groups open in reset. The
dump capture enable from tile outputs (2.8 ns against about 1.1 ns needed),
enables on ``axi_clk`` from ``clk`` (about 6 ns), enables from flops on the
gate's own clock (hold), shift through open gates, a reset of each domain
alone or together (removal and recovery as for a free flop), the lead's
setup cost and read paths, the tile's port budgets, flat insertion delay
within 5.1 ns, and the top's lead.

Release 1.2.1
-------------

The plan's new text on the top was reviewed against the requirements alone,
after the layouts that it describes: the hard placement blockages over the
tile columns and the port repeaters in the channels, the trunk routing and its
repair after detailed routing, the scan chain order by clock branch, the hold
repair and the tiles' clock tap. The cases worked were: a repair or ECO cell
at a centre column edge, beside a result bank and in a channel, a trunk pin on
each edge of the die, a chain crossing gated branches in shift at the fast
corner, and an AXI write that lands in a gated register.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R61
     - The plan held the forwarded clock ``axi_aclk`` to the data limit of
       1 ns, where a clock net's limit is 0.4 ns, and gave no slew for the
       fixed channel repeaters of ``axi_aclk`` or for the ``sample_clk``
       root wire, which no repair can buffer inside the blockages.
     - medium
     - The plan quotes 0.4 ns and the measured slews of release 1.2.1's
       top (``make top-report`` on top-43): 0.145 ns at the ``axi_aclk`` pin
       buffer's input and 0.19 ns at the first ``sample_clk`` tree buffer in
       the column (slow corner).
     - sign-off electrical check (clock transition at every clock pin),
       top, both modes
   * - R62
     - The floorplan check allows any buffer, inverter, delay cell, diode or
       tie in a tile column, while the plan said that the channels hold only
       the port repeaters. A stray repeater or a tree cell in the gap at the
       ``sample_clk`` pin would pass the check.
     - medium
     - The check's rule stays. The plan says that it is looser than the
       layout and names the cells in the columns of release 1.2.1 (256 port
       repeaters, the ``sample_clk`` root buffer and its tree's first
       inverter), and each run record counts them.
     - project floorplan check (``channels``) and the count of cells in the
       tile columns in the run record of the release's layouts
   * - R63
     - The trunk repair and the clock-route report allow any piece of up to
       15 um within 15 um of a pin, on any layer and width, so a TopMetal1
       hop beside a cluster buffer would pass both. Spacing is not
       measured, and the plan did not say what happens after the last
       round.
     - medium
     - The plan states the allowance as the report's and that spacing is
       given to the router by the trunk rule and not measured. A piece left
       after the fifth round fails the clock-route report. The report's
       rule was not changed.
     - project clock-route report (``trunk:segments``) on every routed top;
       spacing unchecked, listed as a weakness
   * - R64
     - Branches ordered by mean arrival can overlap: the last flop of an
       earlier-ranked branch can arrive before the first flop of the next,
       so a step between them goes a few picoseconds into a later clock,
       and "only adds hold slack" does not hold.
     - low
     - The plan says so, and how such a step's hold is met: by the
       launching flop's clock to output, with the repair padding any step
       under the margin. In release 1.2.1's top 57 steps go more than 5 ps
       into a later clock (at most 0.074 ns, at a chain end), and each keeps
       at least 0.139 ns of hold slack at the fast corner in shift.
     - hold census of the top (scan shift paths class) and the sign-off's
       hold check in mode ``shift``
   * - R65
     - With a 0.48 um Metal3 pitch the rounded tile edges would leave a
       40.02 um middle channel, and the plan gave the die as 2,002.2 um high
       where the table says 2,001.7 um.
     - low
     - Not borne out: the Metal3 tracks are 0.42 um apart, which puts the
       tiles at 39.9 and 1,020.6 um, the channels at 39.9, 39.6 and 40 um
       and the die at 2,001.7 um. The plan now gives these figures.
     - project floorplan check (``tiles``: channels of 40 um or less)
   * - R66
     - The power section's counted savings leave the tile at 20.80 mW and
       the top at 92.70 mW, over the targets of 20.5 and 92.0 mW.
     - low
     - None. Release 1.2's power misses stand in ``signoff/pending`` with
       their cause and were not taken up again.
     - sign-off power on the workload run, both levels
   * - R67
     - Moving the tiles' clock tap up a stage costs the paths into the tiles
       about 0.4 ns of setup at the slow corner, and the plan gave neither
       their slack after the move nor the new hold buffer count.
     - low
     - The plan gives them for release 1.2.1's top (``make top-report`` on
       top-43): 3.68 ns of setup and 0.10 ns of hold into the tiles, 1.30 ns
       of setup and 0.66 ns of hold out of them, and 51 hold buffers.
     - sign-off slack check, top, and the hold census

Cases that passed: a repair cell at a centre column edge or beside a result
bank legalizes inside the column, the ``clk`` trunk rises on Metal4 at the
south edge, the east edge has only the output ``axi_aclk``, and the north edge
has no clock. The aging derate that the flow keeps at the fast corner makes
hold only more pessimistic (0.029 ns net), and padding only endpoints under
the margin agrees with the measured margins. Chain ends and corner swaps of
up to 0.03 ns are covered by the slow corner's clock to output. In shift,
``test_mode`` opens every gate, the divider's too. An AXI write into a gated
register comes from the ungated AXI slave on the main tree, so the gate's enable
has hold slack and 8.333 ns less the gated branch for setup.

Release 1.3
-----------

Release 1.3 changes the function. The tile's swap engine takes the context
port whenever it asks, update and setup beats that meet a swap wait in the
tile, setup commands wait for the tile's ``setup_ready``, and every clock gate
opens on ``scan_en`` instead of ``test_mode``. The new text of the plan and the
specification was reviewed against the requirements alone, before any run of
this release. The cases worked were: setup and loop update beats taken in the
cycle of a swap and in the cycles just before and after it, an ``ENABLE``
whose two beats are split by a swap, a schedule start while a control write is
held, four tiles dumping in one cycle in every pass with the sample clock
225 ppm fast, a reset of each domain with beats held, an AXI write into a
gated register during scan capture, ``scan_en`` falling in the cycle of a
gate's enable change, and a clock trunk beside a grid strap at the kit's
minimum spacing. Kit figures come from the SG13G2 technology LEF and Liberty.
The "covered by" column names the runs that were made for the release
afterwards.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R68
     - A lone channel, with no other dump anywhere, has its epoch in the last
       word of its pass. Its first beat is taken at t + 3 and its last update
       beat at t + 23 or t + 24, while the replay has restarted at about
       t + 15 and the next swap has run from about t + 16. The beats wait
       for the swap and reach the context at about t + 55, up to 61 cycles by
       the specification's own 35-cycle hold, against the target of 29.
       Epochs in the last 8 or so steps of a pass do this, about one dump in
       85. The specification still says the turnaround is at most 29 cycles
       when no other dump waits, and then calls the tile's own swap
       contention, which R10 treated as a fault. ``LOOP_LATENCY`` plus 5
       cannot see the wait, because the tile takes the beats at once, so the
       workload figure of 26 says nothing about these dumps.
     - high
     - Not taken. Updates ahead of the swap would leave 2 cycles in hand,
       and the change must keep at least 16. The tile's own swap holding the
       context port is contention for that port, which the turnaround
       target leaves out, and the specification now says so under
       Turnaround: the beats are taken at once and reach the SRAM after the
       swap, at most 35 cycles of port access later. The channel reads them
       only at its next pass, a buffer later, so no result changes.
     - boundary_races (its trailing records end near a pass's end with a
       cycle step, so their update beats wait behind a swap and the records
       after them must still match the model), and the pacing checks'
       context port monitor, which follows every beat to the SRAM (longest
       wait 30 cycles in worst_schedule). No run times the SRAM write of
       each of the last 10 steps
   * - R69
     - A beat is taken in cycle c with the port free and no beat waiting,
       and the swap's first access is in cycle c + 1. The specification says
       such a beat is written in the next cycle as before, and also that the
       swap has the port whenever it asks and never waits. Both cannot hold,
       and the text does not say which gives way. If the beat goes first,
       each swap can wait a cycle and the bound's term of 0 for beats does
       not hold. The turnaround text ("in the context at edge u + 2 when the
       swap engine leaves the port free") has the same gap.
     - medium
     - The specification decides on the write cycle. A beat taken at edge
       u is written in the cycle after u only if the swap engine makes no
       access in that cycle and no earlier beat waits, so a swap whose first
       access falls there goes first.
     - pacing checks: the port monitor fails a beat written out of order or
       left waiting while the port is free, and the schedule monitor fails
       any swap cycle without a context access; late_beats and
       worst_schedule take beats in swaps and hold none
   * - R70
     - Software writes context word 22 of channel 7. Tile 1 takes the beat in
       the first cycle of a swap and holds it for 35 cycles, and ``rst_n`` is
       asserted 10 cycles later. The reset table drops a command "not yet
       complete", but completion is not defined against the hold, and the
       specification does not say whether a held beat reaches the context
       SRAM, which keeps its contents through the reset. A driver that
       restarts its channels after a core reset with ``ENABLE`` alone then
       starts channel 7 from the old initial phase or the new one. The level
       of ``setup_ready``, a registered output that follows the hold "one
       cycle late", is not given in reset or in the first cycle after it,
       which the four-state reset simulation needs.
     - medium
     - Stated. A command is complete when its tile has taken its last beat,
       ``rst_n`` empties both holds (a held beat is lost with the rest of the
       core's state), and ``setup_ready`` is low in reset and high from the
       first cycle after it. The other resets do not reach the holds, which
       sit in the ``clk`` domain on ``rst_n`` alone.
     - the four-state reset simulation of the tile (``setup_ready`` known
       after reset). No run asserts ``rst_n`` while beats are held
   * - R71
     - The tile's Metal5 straps are horizontal and 1.6 um wide, and the trunk
       leaves the ``clk`` pin on Metal5 between them. A double-width trunk
       piece (0.40 um) that runs east-west beside a strap at 0.24 um over a
       few micrometres is legal in the kit (0.24 um for a wire of 0.39 um or
       more over a parallel run of 1 um or more), lies outside every keepout
       (the Via4 keepout beside the straps stops only vias), and passes the
       clock-route report, which measures layer and width. It has little more
       than half of the double spacing of 0.42 um that the requirements ask
       for. The plan leaves double spacing to the trunk rule in the router,
       does not show that the rule holds against fixed grid shapes, and
       records the router leaving the rule beside grid pads before. R63 noted
       that spacing is unmeasured, and this case shows a layout that meets
       every present check and still misses the grade.
     - medium
     - The clock-route report measures each trunk wire's spacing to the
       nearest other shape on its layer against twice the layer's minimum
       spacing (0.42 um), and the trunk repair, which now also runs after
       the tile's detailed routing, treats a wire under it as off the rule.
       No keep-out beside the straps was added.
     - project clock-route report on both levels, and its self-test with a
       blockage 0.3 um beside the stand-in's trunk
   * - R72
     - A context write into tile 0 is taken in the first cycle of a swap.
       If the command completes when the beat is taken, a driver that polls
       ``STATUS`` and writes its next command to tile 0 about 12 cycles later
       waits about 25 cycles more for ``setup_ready``. If it completes at the
       write, bit 5 stays high up to 35 cycles longer. Either way the claim
       that drivers see the same command timing as before is wrong, the
       200-cycle completion bound is carried over without a derivation that
       includes the wait for a swap, and "the enable is in the tile when the
       ``ENABLE`` command completes" holds only for the second definition.
       The plan's "the holds never fill" also reads against the specification,
       where a setup command fills the setup hold and lowers ``setup_ready``.
     - low
     - Claim dropped. The specification names the wait for ``setup_ready``
       as the one change in command timing, derives the 200 cycles again
       (four dumps and four reports, one swap and the beats), and the plan
       says the holds never overflow.
     - pacing checks (no setup beat while ``setup_ready`` is low). The
       200-cycle bound with a swap's wait is derived, not run
   * - R73
     - ``scan_en`` now drives the ``SCE`` pin of every gate, where
       ``sg13g2_slgcp_1`` has setup and hold arcs to the rising clock, and it
       changes between shift and capture. The plan names only the ``func``
       and ``shift`` modes, and if shift holds ``scan_en`` at 1 to open the
       gates, no mode times its fall at the ``SCE`` pins. A fall that reaches
       a gate after the low phase ahead of the capture edge leaves the gate
       open, so its flops load whatever their enable and the pattern
       miscompares, and a fall inside the setup window gives a runt pulse.
       Before release 1.3 the gates' test input was ``test_mode``, which does
       not change during a test.
     - low
     - ``scan_en`` is timed in ``shift`` as a port of ``clk`` with the shift
       budget to every gate's test enable, while the scan flops' own enables
       are held at 1 by case analysis. It is a constant 0 in ``func``. The
       plan's mode text says so.
     - sign-off setup and hold in mode ``shift`` at both levels, and the
       scan capture run
   * - R74
     - Clocking and timing in the plan still says that in shift mode
       ``test_mode`` holds the clock gates open, against Clock gates and the
       specification's ports. Constraints or a test protocol written from it
       hold ``test_mode`` high with ``scan_en`` low and expect every gated
       flop to load. The change touches only the plan and the specification,
       while R56 recorded that the scan and integration notes assume the old
       behaviour.
     - low
     - Corrected in the plan, and the integration notes' Test section is
       written again for release 1.3.
     - the scan shift simulation through every chain with ``scan_en`` high,
       and the scan capture run
   * - R75
     - Data flow and rates says that the cells and power of the change are
       given beside release 1.2.1's in Release 1.3 under RTL freeze. That
       subsection gives neither, so the choice of the held beats (about 220
       flops per tile) within the 3% of die area, and the rejection of the
       520-flop dump port, cannot be checked.
     - low
     - Added under Release 1.3 in RTL freeze, from synthesis and from the
       layouts and sign-off runs of release 1.3.
     - sign-off area and power of release 1.3 at both levels, against the
       die-area maxima

Cases that passed: a setup beat and a loop update beat cannot be taken in one
cycle, since they share the tile's update port. Beats taken during one swap
are written after it in the order taken, and a beat with others ahead of it
still waits at most 35 cycles, because those were taken later in the same
swap. The next loop update of a tile comes at least a swap, a dump and the
loop latency after a held one, so the update hold is free. An ``ENABLE`` split
by a swap takes effect when the swap ends, and enables are sampled only at a
schedule start. A schedule ends at least 17 cycles before the next start and
the holds drain within 5 cycles of the last swap, so no schedule starts with a
control write held unless the schedule overran. The 50-cycle start window
still covers a 35-cycle hold, and so do equal ``BUFFER_COUNT`` reads. A loop
update of a schedule's last channel, when the next schedule runs only that
channel, is written before that schedule's first swap. The bound's terms add
up as stated (5 x 719 + 1 = 3,596, 5 x 14 = 70, 5 x 64 = 320, 3,986 cycles,
and 4,007 for release 1.2.1), round robin lets at most three tiles ahead of a
waiting one, and four tiles dumping in one cycle in every pass keep the same
tile last, which the 64-cycle term covers. A bank swap is a register change
and a ``RESULT`` read uses the read bank's SRAM, so neither takes a cycle from
the record writer. A start pass is 6 cycles shorter. A code rate at its
ceiling of 2^30 - 1 gives a period of 40,920 samples, so one epoch a pass
holds. A sample clock 225 ppm fast gives 4,003.01-cycle periods, and a buffer
start that the FIFO's synchronizer sees one cycle late and the next one on
time gives 4,002, within the 17 in hand. The schedule report, which has no
term, could hold a tile's first dump of the next schedule only after a
schedule of 3,977 cycles or more with three other tiles still dumping at its
end, while that tile was served last in every pass. We found no such case,
but the bound's text should say why the report adds nothing. An AXI write
into a gated register during capture lands in the register file on the
divider's clock, which pulses only when the divider flop enables it, and the
gated register loads only when its enable, formed from the loaded state, is
high, as the pattern expects. Setup and hold at those gates are those of mode
``func`` on the same tree. ``scan_en`` and ``GATE`` changing in one low phase
cannot glitch a gate, because the cell ORs them ahead of its latch and its
output is low while the latch is open. A Metal4 trunk beside a via stack
column keeps the kit's spacing from the 0.24 um keepout, at least 0.45 um
from the pads, which meets double spacing.
