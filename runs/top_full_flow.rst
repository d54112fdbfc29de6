The top as a full flow run
==========================

Release 1.1's top was release 1.0's routed top with the loop engine's setup
pacing carried in by a functional ECO, so its clock tree and its 615 hold
buffers were those of release 1.0. Release 1.2 lays the top out again from the
present RTL on the views of the tile of ``sram_clock_lead.rst`` (tile-17),
with ``make top NUM_CORES=8``, which now runs ``top-finish``. The SRAM clock
lead of the tile is applied at the top too, through the same hook.

SRAM clock lead
---------------

``flow/scripts/top_cts.tcl`` takes the three SRAM clock pins off ``clk``
(``sram_clock_detach.tcl``) before it builds the trunk, and the post-tree hook
hangs them on it. The trunk is deep enough for the lead of 0.8 ns, so the top
allows no delay stage (``SRAM_CLOCK_STAGES = 0``). From the log of the tree
stage of the final run:

.. code-block:: text

   [INFO FLW-0988] SRAM clock lead of u_loop_engine.u_loop_state.u_sram.u_macro: 1.055 ns.
   [INFO FLW-0988] SRAM clock lead of u_result_store.u_bank0.u_macro: 1.012 ns.
   [INFO FLW-0988] SRAM clock lead of u_result_store.u_bank1.u_macro: 1.101 ns.

All three hang on ``clk_trunk_2``, the trunk net below the split. The split
itself gave 0.70 to 0.74 ns, under the target.

Tile clock feed
---------------

In the first run (top-21, the tiles' clock buffers beside the clusters'
buffers as in release 1.1) no SRAM input needed a buffer, but the tile inputs
did. The tile's lead stage delays its registers by 0.21 ns at the slow corner,
so the tiles' views ask for more hold at their inputs. After the tree, before
repair, 51 tile inputs missed hold at the fast corner (worst -0.100 ns), and
the run took 296 hold buffers after the tree and 87 at global routing. Timing
the tree stage's database again with the tiles' buffers moved, wires from
placement:

.. list-table::
   :header-rows: 1

   * - tiles' clock buffers fed from
     - tile inputs under 0 / under 0.1 ns, fast
     - worst (ns)
   * - the branch, beside the clusters' buffer (release 1.1)
     - 51 / 108
     - -0.100
   * - the net ahead of the branch buffer
     - 19 / 81
     - -0.063
   * - the split
     - 1 / 58
     - -0.016
   * - the net ahead of the branch buffer, and a buffer more ahead of each cluster
     - 1 / 59
     - -0.024

The tiles' buffers now hang on the split, which adds no cell.

Hold margin
-----------

With the split feed and the margin of 0.1 ns (top-22, 185 hold buffers),
``signoff run signoff/tracker.toml --only slack,electrical,clocks,routing -j 8
--out build/so-top1`` passed. Its endpoint slacks were matched with the
repair's report (``hold_endpoints.txt``) as in the tile. At the fast corner:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under 0.15 ns after repair
     - most that sign-off read below the repair there (ns)
     - most over every endpoint within 0.3 ns (ns)
   * - tile inputs
     - 65
     - 0.002
     - 0.036
   * - scan shift paths
     - 52
     - 0.014
     - 0.040
   * - ports
     - 2
     - none (sign-off 0.026 higher)
     - 0.062 (``epoch_strobe`` paths, at a repair slack of 0.150 or more)
   * - register to register
     - 2
     - none (0.004 higher)
     - 0.035
   * - SRAM inputs
     - 0
     -
     - 0.043

The margin was set to 0.05 ns. In the final run the same comparison gave at
most 0.014 ns (scan shift paths) over the endpoints under 0.15 ns.

Results
-------

The final run is top-23 at ``3ebd19c``, and a rebuild of both levels at
``8ed44bf`` gave the same DEF. Release 1.1.1's figures come from its
sign-off run (``/var/cache/marowijne/build/signoff/tracker``) and, for the
clock reports, from its layout in ``/var/cache/marowijne/build``.
``signoff run signoff/tracker.toml --only slack,electrical,clocks,routing -j 8
--out build/so-top`` passed its four checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        45 of 45 items passed, 102 s
   PASS  routing      5 of 5 items passed, 111 s
   PASS  clocks       22 of 22 items passed, 187 s
   figures: wire_length_um=1.9812e+06 period_ns=8.333 setup_slack_ns=0.4505 hold_slack_ns=0.065714

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - hold buffers (cells named ``hold*`` in the final DEF)
     - 615
     - 91 (30 after the tree, 61 at global routing)
   * - cells, fill excluded
     - 22,519
     - 21,672
   * - SRAM input setup, slow / fast (ns)
     - +5.766 / +7.099
     - +5.236 / +6.967
   * - SRAM input hold, slow / fast (ns)
     - +0.171 / +0.039
     - +0.524 / +0.224
   * - SRAM read setup, slow / fast (ns)
     - +0.753 / +5.506
     - +1.380 / +5.782
   * - SRAM read hold, slow / fast (ns)
     - +4.659 / +1.677
     - +3.709 / +1.251
   * - tile input hold, slow / fast (ns)
     - +0.402 / +0.127
     - +0.266 / +0.066
   * - worst setup, slow (ns)
     - +0.753 (SRAM read)
     - +0.451 (``cordic_pair`` to ``u_arctangent_b.y``)
   * - worst hold, fast (ns)
     - +0.039 (SRAM input)
     - +0.066 (tile input ``sample_word``)
   * - clock arrival of ``clk``, mean at slow (sign-off, ns)
     - 1.696
     - 1.970
   * - clock skew (sign-off figure, ns)
     - 0.193
     - 0.151
   * - port skew (sign-off figure, ns)
     - 0.074
     - 0.059

``scripts/clock_skew_report.tcl`` at the slow corner, and
``scripts/flat_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - top registers, min / mean / max (ns)
     - 1.650 / 1.764 / 1.871
     - 1.958 / 2.028 / 2.144
   * - SRAM clock pins (ns)
     - 1.604 to 1.663
     - 0.883 to 0.914
   * - tile clock pins (ns)
     - 1.384 to 1.386
     - 1.447 to 1.455
   * - local skew, setup / hold pairs (ns)
     - 0.191 / 0.144
     - 0.141 / 0.140
   * - AXI divider branch against the main tree (ns)
     - +0.028
     - +0.058
   * - flat insertion to every tile flop (limit 5.1 ns)
     - 2.555
     - 2.774
   * - flat setup / hold, slow (ns)
     - +0.669 / +0.089
     - +0.546 / +0.154

``scripts/clock_route_report.tcl`` passed: 101 trunk nets at double width and
spacing, 1,348 trunk segments all on Metal4 and Metal5. The worst setup path
is now a loop engine path of the new placement, 0.30 ns below release
1.1.1's worst, which was the SRAM read that the lead relieves.

``scripts/run_checks.sh tracker`` passed all seven of its checks on this
layout (floorplan, clock route, clock skew, scan shift through the eight
chains, the reset checks of the RTL and the netlist, and flat timing).

Not checked
-----------

The whole sign-off of the top, ``make top-equivalence`` and the hand-off
views were not run on this layout. The integration notes still give release
1.1's figures.
