Clock skew and the divider's branch
===================================

The final record of ``c70f330`` gave insertion delay but no skew, so
``scripts/clock_skew_report.tcl`` was written. It times each level in mode
func at the slow corner (with the grade's late derate) and at the fast
corner, each in a session of its own, and reports insertion delay by group,
the local skew over the launch and capture registers of the 100 worst setup
and hold paths to every register, and each gated branch's mean arrival
against the main tree's. A branch more than 0.3 ns off fails.

On the layouts of ``c70f330`` (tile-8, top-7) every gated branch of the tile
was within 0.17 ns, but at the top the AXI clock divider's gate, with 421
registers behind it, failed:

.. code-block:: text

   FAIL slow:u_clock_divider.u_gate.u_cell  421 registers, +1.032 ns from the main tree
   FAIL fast:u_clock_divider.u_gate.u_cell  +0.419 ns
   setup, all pairs    1.085 ns, launch u_axi_slave.clear_bits[4] at 2.766,
                       capture u_loop_engine.record_overwrite at 1.681

The top's trunk script treated the gate's clock pin as one more sink of the
cluster tree of its half, so the gate hung at a cluster leaf (1.72 ns at the
slow corner) and the tree under it added another 0.9 ns. The gate was moved up
the trunk in three steps:

.. list-table::
   :header-rows: 1

   * - top, slow corner
     - top-7: cluster sink
     - top-12: beside the cluster buffer
     - top-14: at the split
   * - main tree insertion, min / mean / max (ns)
     - 1.627 / 1.701 / 1.746
     - 1.670 / 1.736 / 1.777
     - 1.736 / 1.799 / 1.856
   * - divider branch, mean (ns)
     - 2.733 (+1.032)
     - 1.957 (+0.221)
     - 1.912 (+0.113)
   * - divider branch at the fast corner
     - +0.419
     - +0.092
     - +0.056
   * - local skew, setup / hold pairs (ns)
     - 1.085 / 1.120
     - 0.280 / 0.274
     - 0.182 / 0.132
   * - local skew at the fast corner (ns)
     - 0.438 / 0.441
     - 0.118 / 0.116
     - 0.096 / 0.065
   * - hold buffers inserted by the flow
     - 853 (802 after the tree, 51 at global route)
     - 597 (563 and 34)
     - 571 (494 and 77)

Beside the cluster buffer the branch was only just within the bar: after the
next change (top-13, the test_mode repair) it came out at +0.391 ns and failed,
and hung ahead of the branch buffer at +0.288 ns. At the split, two trunk
buffers above the clusters, the gate's own delay and wire are made up for, so
the branch sits near the middle of the main tree.

The tile's three gated branches (the carrier NCO's rate gate, the code
generator's start gate and the dump port's beat gate) stay within
+0.17 ns at the slow corner and +0.08 ns at the fast one, and were left as
they are. The figures of the final layouts are in ``final_signoff.rst``.
