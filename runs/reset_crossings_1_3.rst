Reset crossings into the AXI slave
==================================

``rst_n`` is asserted asynchronously, and its assertion clears the core
synchronizer's output (``core_synced_n``, which the AXI slave reads as
``core_alive``) and every flop on ``core_rst_n`` and ``flush_rst_n`` at once.
In release 1.3 the AXI slave samples ``core_alive`` in its readies, the setup
busy bit, the command issue and the read response, and the result store's
``read_done``, which the core reset clears, enters the read response too.
When the assertion lands close to an ``axi_clk`` edge, one of these flops can
take the old value and another the new one. A read can then be dropped
without an answer, or answered with no read held. The sign-off's crossing
check sees nothing here, because ``clk`` and ``axi_clk`` are one synchronous
family, and the zero-delay reset check cannot show it either. It passed on
the same RTL (``reset_xcheck tracker: PASS, 1136 checks``, in a run of
``scripts/run_checks.sh tracker`` on the RTL of ``82a09d6``).

``scripts/reset_crossings`` checks the rule of the plan's Clocking and timing
section. Every flop that the core reset clears asynchronously may reach at
most one AXI flop through combinational logic, or else its crossing must be
listed in ``scripts/targets/reset_crossings.txt`` with its sinks and a
reason. Each line below is one source flop bit and the AXI flops that sample
it. A line of ``ok`` reaches one flop.

Release 1.3's RTL
-----------------

The RTL at ``82a09d6`` equals release 1.3's (``0d7de32``). With the check of
``a94663b`` (``scripts/reset_crossings``), the failing and listed lines are:

.. code-block:: text

   FAIL u_axi_slave.setup_request (setup_request) -> 88 AXI-side flops: u_axi_slave.axi_bresp[1], u_axi_slave.axi_rdata[5], u_axi_slave.setup_busy, u_axi_slave.setup_channel[4:0], u_axi_slave.setup_data[63:0], u_axi_slave.setup_issue, u_axi_slave.setup_mask[7:0], u_axi_slave.setup_target[1:0], u_axi_slave.setup_word[4:0]
   FAIL u_core_reset.rst_out_n (core_alive, core_synced_n) -> 124 AXI-side flops: u_axi_slave.axi_arready, u_axi_slave.axi_awready, u_axi_slave.axi_rdata[31:0], u_axi_slave.axi_rresp[1:0], u_axi_slave.axi_rvalid, u_axi_slave.read_held, u_axi_slave.setup_busy, u_axi_slave.setup_channel[4:0], u_axi_slave.setup_data[63:0], u_axi_slave.setup_issue, u_axi_slave.setup_mask[7:0], u_axi_slave.setup_target[1:0], u_axi_slave.setup_word[4:0]
   listed u_result_store.read_bank (read_bank) -> 2 AXI-side flops: u_axi_slave.axi_rdata[4], u_axi_slave.result_bank
   FAIL u_result_store.read_done (result_done) -> 37 AXI-side flops: u_axi_slave.axi_arready, u_axi_slave.axi_rdata[31:0], u_axi_slave.axi_rresp[1:0], u_axi_slave.axi_rvalid, u_axi_slave.read_held
   reset_crossings: FAIL: 1261 core-reset flop bits, 422 AXI-side flop bits, 88 crossings (84 into one flop, 1 listed, 3 failed)

The open setup request (``setup_request``, a ``clk`` flop on the core reset)
fails as well, through ``setup_pending`` into the command issue, the write
response and ``STATUS`` bit 5. The 84 crossings into one flop are
``setup_complete`` into ``setup_busy`` and the status and count bits that
each reach one bit of ``axi_rdata`` (``CHANNEL_ENABLE``, ``LOOP_LATENCY``,
``SCHEDULE_MAX``, ``EPOCH``, ``BUFFER_COUNT`` and the sticky status bits).

``read_bank`` is the listed exception. It reaches ``result_bank``, which loads
when a read address is taken, and ``axi_rdata[4]``, which loads when a read
is answered. An address is taken only while no read is held, so no edge
loads both.

The core's state through a synchronizer
---------------------------------------

At ``0e97951`` the AXI slave takes ``core_synced_n`` through one
``sync_cell`` on ``axi_clk`` (reset by ``axi_rst_n``), the open setup
request through one flop (``request_held``), and ``read_done`` is reset by
``axi_rst_n`` instead of the core reset (``92eabf8``). Both address readies
now have an asynchronous clear from the core reset. The RTL was taken into a
scratch folder with ``git archive 0e97951 rtl`` and checked with
``RTL_DIR``:

.. code-block:: text

   FAIL u_axi_slave.axi_arready (axi_arready) -> 18 AXI-side flops: u_axi_slave.read_address[15:0], u_axi_slave.read_held, u_axi_slave.result_bank
   FAIL u_axi_slave.axi_awready (axi_awready) -> 17 AXI-side flops: u_axi_slave.address_held, u_axi_slave.write_address[15:0]
   listed u_result_store.read_bank (read_bank) -> 2 AXI-side flops: u_axi_slave.axi_rdata[4], u_axi_slave.result_bank
   reset_crossings: FAIL: 1262 core-reset flop bits, 426 AXI-side flop bits, 90 crossings (87 into one flop, 1 listed, 2 failed)

The three new crossings into one flop are ``core_synced_n`` into the
synchronizer's first stage, ``setup_request`` into ``request_held`` and
``read_stage[2]`` into ``read_done``.

.. list-table::
   :header-rows: 1

   * - source
     - release 1.3 (``82a09d6``)
     - ``0e97951``
   * - ``core_synced_n`` (``core_alive``)
     - FAIL, 124 flops
     - ok, 1 flop
   * - ``read_done`` (``result_done``)
     - FAIL, 37 flops
     - an AXI flop, no longer cleared by the core reset
   * - ``setup_request``
     - FAIL, 88 flops
     - ok, 1 flop
   * - ``axi_awready``
     - AXI flop only
     - FAIL, 17 flops
   * - ``axi_arready``
     - AXI flop only
     - FAIL, 18 flops
   * - ``read_bank``
     - listed, 2 flops
     - listed, 2 flops

The two crossings that remain are real. When the core reset clears
``axi_awready`` close to an edge at which ``axi_awvalid`` is high,
``address_held`` can take the request while some bits of ``write_address``
keep the old address, and the write then commits to a register that nobody
addressed. The AXI registers survive the core reset, so the error stays. On
the read side, ``read_held`` and the bits of ``read_address`` can disagree in
the same way. The RTL could load ``write_address`` whenever ``axi_awvalid``
is high and no address is held, and ``read_address`` and ``result_bank``
whenever ``axi_arvalid`` is high and no read is held. These registers are
read only while their request is held, so only ``address_held`` and
``read_held`` would then sample the readies. A scratch copy of the RTL of
``0e97951`` with these two load conditions changed passed the check, and
``bd9a51f`` makes that change in ``rtl/axi_slave.sv``. The check at
``bd9a51f`` gives:

.. code-block:: text

   listed u_result_store.read_bank (read_bank) -> 2 AXI-side flops: u_axi_slave.axi_rdata[4], u_axi_slave.result_bank
   reset_crossings: PASS: 1262 core-reset flop bits, 426 AXI-side flop bits, 90 crossings (89 into one flop, 1 listed, 0 failed)

The testbench's twelve runs of ``design.json`` passed on the scratch copy
and on ``0e97951`` alike, in the four-state simulator with seed 1, and the
regmap, resets, workload, boundary_races and early_swap runs passed at
``bd9a51f``. They run with no
delays, so they say only that the change keeps the function. The master
samples the same falling ready at the same edge, so a transfer offered right
at the assertion can still be taken on one side only. The check does not
look at that.

What was checked and what was not
---------------------------------

The check's word-level view was compared once with a scratch variant that
maps the netlist to single-bit gates first. Both RTLs gave the same
crossings with the same numbers of sinks. Before a mux bit whose inputs were
all equal was taken as independent of its select, the word-level view had
counted ``axi_bresp[0]`` as a sink of ``setup_request`` (89 flops). The
variant was not kept.

The self-tests of the project checks (``tests/checks/run.sh`` at
``a94663b``) gave 45 passed and 1 failed. The failure is ``reset_crossings``,
the check on the project's own RTL, which must pass and fails on the RTL of
``82a09d6`` as above. Run by hand with the RTL of ``0e97951`` in its place,
it fails on the two readies. At ``5ff79f3``, with the RTL of ``bd9a51f``,
the self-tests gave 46 passed and 0 failed. The other eight reset crossing self-tests passed. The stand-in top passes,
fails once its read data samples the core synchronizer, and passes again
with that crossing listed, while an exception that matches nothing fails.
Release 1.3's RTL, a read response fed by ``irq``, a list without
``read_bank`` and a missing folder all fail.

The check is structural. It does not look at crossings from flops that
``axi_aresetn`` clears into the core (``setup_issue``, the clear pulses,
``read_held`` and ``read_address`` into the result store, and at
``0e97951`` ``read_done``), at the sample reset, at a core flop that reaches
an AXI flop's clock through a clock gate, at the netlist, or at the master's
side of the handshake.
