Scan capture through the clock gates
====================================

Up to release 1.2.1 ``test_mode`` held every clock gate open in capture as
well as in shift, so a gated flop loaded its D at every capture pulse and no
pattern observed a gate's enable (design review R56). In release 1.3 each
gate's test enable is ``scan_en`` (Marowijne-TRK design plan, Clock gates).
Until now the project simulated scan shift only. ``scripts/scan_capture_sim``
now simulates capture on a level's final netlist, for one gate of each kind,
and ``scripts/run_checks.sh`` runs it right after the scan shift step at both
levels, so ``make signoff`` runs it too. ``make scan-capture`` runs it alone
at both levels.

How the check works
-------------------

For each gate the script finds the gate cell by its instance name, follows
its gated clock through the tree's buffers and inverter pairs to the flops
it clocks, and places each flop in its chain from the stitch report (at the
top, chains 0 to 3 run through ``u_tile0`` to ``u_tile3``). The testbench
then does two captures per gate, each from a load of its own:

1. Random bits (seed 1) are shifted into every chain with ``scan_en`` high,
   ``test_mode`` high where the level has it, and every clock at 25 MHz, as
   in the scan shift simulation.
2. ``scan_en`` goes low and the gate's enable net is read. A load whose
   enable is not the wanted value is thrown away and the next one is tried,
   up to 200 loads. With the enable high, at least one flop behind the gate
   must have a D that differs from its Q, and no D may be unknown. With it
   low, the search takes up to eight enable-low loads to find a D that
   differs, then takes the eighth anyway.
3. The D and Q of every flop behind the gate are read. Each Q must equal the
   bit loaded at its chain position, which proves the chain mapping.
4. ``clk`` gives one rising edge, and the chains are shifted out.

With the enable low, every flop behind the gate must unload the value it was
loaded with. With it high, every flop must unload the D it had before the
edge, and at least one must have changed. If none of the 200 loads sets the
enable, the capture fails. Nothing in the design is forced. The enable is set only by
the loaded bits.

Gates
-----

The kinds follow the plan's Clock gates section. A "whole" gate's enable is
its registers' whole load condition. An "or" gate's enable is the OR of its
registers' conditions, which each register keeps inside. A "reset" gate is
also open while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - gate instance
     - flops (chains in release 1.2.1)
     - enable
   * - tile
     - whole
     - ``u_code_generator.u_rate_gate.u_cell``
     - 32 ``rate`` (1, 2)
     - the adjustment or code rate context word
   * - tile
     - or
     - ``u_code_generator.u_lfsr_gate.u_cell``
     - 112 ``lfsr`` (0, 1)
     - an LFSR context word, or a chip boundary
   * - tile
     - reset
     - ``u_pass_scheduler.u_flag_gate.u_cell``
     - 22 flags (0)
     - a control write, a schedule start, a save, a buffer end or the report,
       or reset
   * - top
     - whole
     - ``u_loop_engine.u_loop_state.u_access_gate.u_cell``
     - 44 SRAM address, data and mask registers (5)
     - ``access``
   * - top
     - or
     - ``u_loop_engine.u_prompt_gate.u_cell``
     - 208 ``prompts`` (5)
     - first or second beat
   * - top
     - reset
     - ``u_loop_engine.u_front_gate.u_cell``
     - 14 ``front_busy``, ``step``, ``elapsed`` (4)
     - first beat, or busy, or reset
   * - top
     - divider
     - ``u_clock_divider.u_gate.u_cell``
     - 422 on ``axi_clk`` (6)
     - the divider's ``enable`` flop
   * - top
     - capture
     - ``u_loop_engine.u_capture_gate.u_cell``
     - 158 dump capture and gains (4)
     - first beat of a dump (R56)

Inputs in capture
-----------------

In the capture cycle the tester gives ``clk`` one rising edge and holds the
other inputs as below. The script builds the netlist's port list from the
netlist itself, so a port that a release adds is held low and a port that it
drops (the tile's ``test_mode`` in release 1.3) is left out.

.. list-table::
   :header-rows: 1

   * - input
     - tile
     - top
   * - ``clk``
     - one pulse
     - one pulse
   * - ``sample_clk``
     -
     - low
   * - ``test_mode``
     - high (no such port in release 1.3)
     - high
   * - ``scan_en``
     - low
     - low
   * - ``rst_n``, ``sample_rst_n``, ``axi_aresetn``
     - high (released)
     - high (released)
   * - ``scan_in``
     - low
     - low
   * - every other input
     - low (``buffer_start``, ``dump_ready``, ``sample_write``,
       ``update_valid``, ``sample_word``, ``update_address``,
       ``update_channel``, ``update_data``, ``update_mask``)
     - low (the AXI valid, ready, address, data and strobe inputs,
       ``epoch_strobe``, ``sample_valid``, ``sample_i``, ``sample_q``)

Results
-------

The script and testbench are those of ``91d7a59``. On release 1.2.1's routed
netlists (``make scan-capture BUILD=<release 1.2.1 build>``) the check fails
at both levels, as it must. Every gate's test enable reads 1 in capture, and
every flop behind a low enable whose D differed from its Q took its D. The
tile:

.. code-block:: text

   capture whole u_code_generator.u_rate_gate.u_cell enable 0: FAIL, 12 of 32 flops did not hold (pattern 1, test enable 1, 32 flops, 12 D differ, 12 changed)
   scan_capture: 1 of 6 captures failed

The top:

.. code-block:: text

   capture whole u_loop_engine.u_loop_state.u_access_gate.u_cell enable 0: FAIL, 19 of 44 flops did not hold (pattern 1, test enable 1, 44 flops, 19 D differ, 19 changed)
   capture reset u_loop_engine.u_front_gate.u_cell enable 0: FAIL, 4 of 14 flops did not hold (pattern 5, test enable 1, 14 flops, 4 D differ, 4 changed)
   capture divider u_clock_divider.u_gate.u_cell enable 0: FAIL, 5 of 422 flops did not hold (pattern 3, test enable 1, 422 flops, 5 D differ, 5 changed)
   capture capture u_loop_engine.u_capture_gate.u_cell enable 0: FAIL, 81 of 158 flops did not hold (pattern 1, test enable 1, 158 flops, 81 D differ, 81 changed)
   scan_capture: 4 of 10 captures failed

The same netlists with every gate's ``SCE`` pin moved from its ``test_mode``
net to the ``scan_en`` port (a scratch copy, 35 gates in the tile and 31 at
the top, the stitch reports unchanged) pass at both levels with the same
patterns, and every low enable then holds its flops. This stand-in shows that
the check tells the two test enables apart on the same logic. It is not
release 1.3.

.. list-table::
   :header-rows: 1

   * - gate, enable
     - release 1.2.1
     - 1.2.1 with ``SCE`` on ``scan_en``
     - release 1.3, interim layout
   * - tile whole, low
     - FAIL (12 of 32 loaded)
     - PASS
     - PASS
   * - tile whole, high
     - PASS
     - PASS
     - PASS
   * - tile or, low
     - PASS, hold not observable
     - PASS, hold not observable
     - PASS, hold not observable
   * - tile or, high
     - PASS
     - PASS
     - PASS
   * - tile reset, low
     - PASS, hold not observable
     - PASS, hold not observable
     - PASS, hold not observable
   * - tile reset, high
     - PASS
     - PASS
     - PASS
   * - top whole, low
     - FAIL (19 of 44 loaded)
     - PASS
     - PASS
   * - top or, low
     - PASS, hold not observable
     - PASS, hold not observable
     - PASS, hold not observable
   * - top reset, low
     - FAIL (4 of 14 loaded)
     - PASS
     - PASS
   * - top divider, low
     - FAIL (5 of 422 loaded)
     - PASS
     - PASS
   * - top capture, low
     - FAIL (81 of 158 loaded)
     - PASS
     - PASS
   * - top, every gate high
     - PASS
     - PASS
     - PASS

The simulation took 13 s at the tile and 213 to 218 s at the top, with four
threads and the two levels' runs side by side on a shared machine. Most of
the top's time is shifting: 41 loads and 10 unloads of 2,296 cycles each.

Other seeds (``CAPTURE_SEED``) give the same verdicts on both netlists: 2 and
3 at the tile, 2 at the top. With seed 2 the dump capture gate's high capture
took 65 loads to find its enable high, and the top took 313 to 319 s.

The release 1.3 column is an interim layout of the release 1.3 build (tile
``final.v`` of 22:00 UTC, top of 22:10 UTC, copied before the run), with the
new port list: the tile has no ``test_mode`` and holds ``update_setup`` low.
Every gate's test enable reads 0 in capture, and the check passes at both
levels, in 19 s at the tile and 315 s at the top. The tile's chains are 632,
632, 632 and 629 flops long, and the top's tile chains four times that.

The release 1.3 netlists that come after that layout (``final.v`` newer than
23:30 UTC) were not in the build folder at 23:48 UTC, so they were not run.
Their run is ``make scan-capture BUILD=<release 1.3 build>``, which must
pass at both levels.

Failures on bad inputs
----------------------

The project's check self-tests (``tests/checks/run.sh``) run the check on the
stand-in top's divider gate, which clocks one AXI flop. It passes with the
gate's test enable on the ``scan_en`` tree and fails in three damaged copies,
33 of 33 self-tests passing in all:

.. list-table::
   :header-rows: 1

   * - damaged input
     - expected line
   * - the gate's test enable on ``test_mode``, as up to release 1.2.1
     - ``enable 0: FAIL, 1 of 1 flops did not hold``
   * - the gate's enable tied to ``rst_n``, which the tester holds high
     - ``enable 0: FAIL, no pattern``
   * - a stitch report with the AXI and sample flops swapped
     - ``u_axi_flop holds 0 after the load`` (or 1)

What is not covered
-------------------

- An "or" gate's registers keep their own conditions, so with its enable low
  every D equals its Q and the hold cannot be observed. A stuck-at-1 on such
  an enable changes no flop's value in any mode. Its stuck-at-0 is found by
  the high capture.
- The tile's only gates with a reset term are the pass scheduler's flag gate,
  which is of the "or" kind, and the sample buffer's write gate, whose enable
  is the ``sample_write`` port, which the tester holds low. The tile's reset
  kind therefore shows the load only. At the top the front gate's ``elapsed``
  has no condition of its own, so its hold is observed.
- Eight of release 1.2.1's 66 gate cells (35 in the tile, 31 at the top) are
  simulated, each with one random pattern per enable value. These are not ATPG patterns, and no fault coverage is
  claimed.
- Only the flops behind the gate under test are compared after capture.
- The simulation has no timing (the cells' specify blocks are off), and its
  capture pulse comes at the 25 MHz shift rate, so the enables' timing in capture is not
  simulated.
- ``sample_clk`` stays low in capture, so the sample domain captures nothing.
