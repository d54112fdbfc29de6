SRAM clock lead in the tile
===========================

Release 1.1's tile carried 1,743 hold buffers, 1,473 of them on SRAM inputs
(Hold buffers of release 1.1). Their cause is the SRAMs' own hold time of
0.8 to 1.0 ns at the slow corner, against a flop beside the macro whose clock
arrived with the SRAM's. The tree builder put the three SRAMs on a macro tree
of their own, which it balanced to the registers, so the SRAM clocks came
0.1 ns ahead of the registers that feed them at best.

Fix
---

The SRAM clock pins now leave the tree before it is built
(``flow/scripts/sram_clock_detach.tcl``, before the tree) and join it after,
before timing repair (``flow/scripts/sram_clock_lead.tcl``, from
``post_cts.tcl``). For each SRAM the hook finds the registers that feed its
inputs, tries every tree net above the nearest of them through an inverter or
buffer beside the clock pin, and keeps the deepest one that gives a lead of
``SRAM_CLOCK_LEAD`` (0.8 ns). In the tile none does. The net below the root
gives 0.575 to 0.599 ns, so one ``sg13g2_buf_16`` on the registers' side of
that net delays all 2,294 registers alike (``SRAM_CLOCK_STAGES = 1``). The
derivation of the lead is in the design plan, under SRAM clock lead. From the flow's log
of the tree stage:

.. code-block:: text

   [INFO FLW-0987] Delay stage sram_clock_stage5577 below clknet_0_clk for all 2294 registers, lead 0.804 ns.
   [INFO FLW-0988] SRAM clock lead of u_context_store.u_sram.u_macro: 0.815 ns.
   [INFO FLW-0988] SRAM clock lead of u_sample_buffer.g_bank\[0\].u_sram.u_macro: 0.804 ns.
   [INFO FLW-0988] SRAM clock lead of u_sample_buffer.g_bank\[1\].u_sram.u_macro: 0.814 ns.

After the tree the repair's worst hold slack before any buffer was +0.013 ns,
against -0.622 ns in release 1.1, and no SRAM input missed hold.

Hold margin
-----------

``flow/scripts/hold_report.tcl`` now writes the repair's own hold slack of
every endpoint within 0.3 ns after global routing
(``reports/.../hold_endpoints.txt``). Each endpoint was matched with its
worst hold slack in the sign-off's func and shift modes at the same corner
(``sta.tsv`` of ``--only slack``). Over the endpoints that the repair left
under 0.15 ns at the fast corner, the sign-off read less than the repair by
at most:

.. list-table::
   :header-rows: 1

   * - class
     - repaired to 0.1 ns (``build/so-tile1``)
     - repaired to 0.08 ns (``build/so-tile``)
   * - SRAM inputs
     - 0.073 ns (91 endpoints)
     - 0.073 ns (99)
   * - register to register
     - 0.041 ns (24)
     - 0.040 ns (24)
   * - ports
     - 0.038 ns (114)
     - 0.034 ns (110)
   * - scan shift paths
     - 0.032 ns (190)
     - 0.034 ns (199)

One margin serves every class, so it is set to 0.08 ns, which covers the SRAM
inputs. The slow corner had no endpoint under 0.15 ns in either run.

Results
-------

Release 1.1.1's figures are those of its sign-off run
(``/var/cache/marowijne/build/signoff/correlator_tile``). Release 1.2's come from
``make tile NUM_CORES=8`` at ``955ebc5`` and
``signoff run signoff/correlator_tile.toml --only slack,electrical,clocks -j 8
--out build/so-tile``, which passed its three checks. A rebuild at ``8ed44bf``
gave the same DEF. SRAM path figures are
the worst over the sign-off's endpoint slacks (``sta.tsv``), mode func.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - hold buffers (cells named ``hold*`` in the final DEF)
     - 1,743
     - 389 (326 after the tree, 63 at global routing)
   * - cells, fill excluded
     - 22,406
     - 21,362
   * - SRAM input setup, slow / fast (ns)
     - +6.496 / +7.460
     - +5.994 / +7.280
   * - SRAM input hold, slow / fast (ns)
     - +0.163 / +0.030
     - +0.186 / +0.055
   * - SRAM read setup, slow / fast (ns)
     - +0.668 / +5.480
     - +1.431 / +5.762
   * - SRAM read hold, slow / fast (ns)
     - +4.730 / +1.738
     - +4.028 / +1.438
   * - worst setup, slow (ns)
     - +0.668 (SRAM read)
     - +1.113 (``sample_write`` to ``bank_address``)
   * - worst hold, fast (ns)
     - +0.030
     - +0.055
   * - clock latency, mean at slow (sign-off, ns)
     - 1.034
     - 1.244
   * - clock skew (sign-off figure, ns)
     - 0.263
     - 0.228

``scripts/clock_skew_report.tcl`` on the two layouts, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - insertion, all registers, min / mean / max (ns)
     - 0.984 / 1.089 / 1.273
     - 1.227 / 1.309 / 1.457
   * - SRAM clock pins (ns)
     - 0.919 to 0.996
     - 0.400 to 0.405
   * - local skew, setup / hold pairs (ns)
     - 0.240 / 0.286
     - 0.201 / 0.222
   * - gated branches against the main tree (ns)
     - +0.10 to +0.13
     - +0.103 to +0.127

At the fast corner the SRAM clock pins arrive at 0.167 to 0.172 ns and the
registers at 0.526 ns on average, a lead of about 0.36 ns.
``scripts/run_checks.sh correlator_tile`` passed all six of its checks on the
new layout (floorplan, clock route, clock skew, scan shift, and the reset
checks of the RTL and the netlist). The clock route report found 69 trunk
nets at double width and spacing and 962 trunk segments, all on Metal4 and
Metal5.

Not checked
-----------

The whole sign-off, ``make tile-equivalence`` and the DRC deck were not run
on this tile. The remaining 389 buffers were not traced
by the census here (see the census record of release 1.2, once both levels
are laid out).
