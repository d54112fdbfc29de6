First sign-off runs
===================

The first sign-off runs of both levels left out the function group (the
testbench was not yet passing) and judged timing, layout, logic and, for the
tile, the decks.

Tile
----

The first run failed the electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between:
           scan_in[1], scan_in[3], scan_out[1]

Ports are buffered before global placement, and the scan ports were still
unconnected then, because the chains are stitched after it. The stitch script
now puts a buffer at each scan port itself. The power and IR checks could not
build the testbench, which runs the whole tracker, until the tile's
configuration also named the top's SRAMs.

The second run passed every check it was given but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 13 of 2294 registers' next states differ from the RTL:
           u_code_generator.offset_stage[0][1], g_lane[2].u_lane.chips_q[0] ...

The registers that the RTL comparison could not follow are constant and
repeated bits that synthesis merges, although it keeps every register by
name. The flow's equivalence step proves the placed netlist equal to the RTL,
so they are listed under ``[[retimed]]`` with that reason.

Top
---

The first top run could not read the routed netlist:

.. code-block:: text

   ERROR rtl   error run: yosys exited with 1: final.v:63123: ERROR: Cannot add
               cell `\clk_branch_north' because a signal with the same name was
               already created
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 12 of 21801 loaded nets have no or partial
           parasitics: clk_branch_north, clk_branch_south, clk_cluster_north ...

The hand-built trunk gave each buffer the name of its output net. The buffers
now carry a ``_buffer`` suffix. The next run passed timing, layout, DRC and LVS
and failed only on configuration: the unused AXI write strobes (now listed
with their reason), the dropped-word handshake of the sample FIFO (now listed
as a synchronized crossing), and an open IR row whose check had passed.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup (ns)
     - hold (ns)
     - utilization
     - DRC
     - LVS
   * - tile
     - second
     - +0.674
     - +0.040
     - 51.6%
     - pass
     - pass
   * - top
     - second
     - +0.735
     - +0.035
     - no target
     - pass
     - pass
