Release sign-off
================

Release 1.0 was signed off by one ``make signoff SIGNOFF_ARGS=--release``
from an empty ``build/`` at commit ``4304335``, with layout runs at 8
threads and the sign-off command at 14. It rebuilt both levels from RTL to
GDS, ran the sign-off command at each level under the release bars, the
project's checks at each level, and wrote the hand-off views. The release
bars compare a run's main figures with ``runs/signoff.csv``, which had been
renewed just before by whole runs with ``--record`` on layouts built at commit
``0e0ba65``. No layout input changed between the two commits, and at a fixed
thread count the flow repeats exactly, so both runs judged the same layouts.

Verdicts
--------

.. code-block:: text

   correlator_tile (excerpt)
   PASS  slack        42 of 42 items passed, 103 s
   PASS  bench        5 of 5 items passed, 116 s
   PASS  clocks       10 of 10 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 440 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  lvs          11 of 11 items passed, 597 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS correlator_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

   tracker (excerpt)
   PASS  bench        16 of 16 items passed, 154 s
   PASS  slack        45 of 45 items passed, 167 s
   PASS  clocks       22 of 22 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  lvs          12 of 12 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults

The runs with ``--record`` on the same layouts:

.. code-block:: text

   SIGNOFF PASS correlator_tile: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults,
   record

Main figures
------------

From the sign-off reports, the project's clock skew report and flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, slow corner (ns)
     - +0.668
     - +0.753
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.040
   * - insertion, main tree, slow corner, min / mean / max (ns)
     - 0.984 / 1.067 / 1.157
     - 1.648 / 1.746 / 1.806
   * - insertion, main tree, fast corner (ns)
     - 0.407 / 0.436 / 0.467
     - 0.667 / 0.708 / 0.732
   * - flat insertion to every tile flop, slow corner (ns)
     -
     - 2.553 (limit 5.1)
   * - local skew, setup / hold pairs, slow corner (ns)
     - 0.240 / 0.286
     - 0.164 / 0.144
   * - local skew, setup / hold pairs, fast corner (ns)
     - 0.095 / 0.111
     - 0.058 / 0.056
   * - worst gated branch against the main tree, slow / fast (ns)
     - +0.194 / +0.077 (code generator's start gate)
     - +0.034 / +0.028 (AXI clock divider)
   * - port skew (ns, sign-off)
     - 0.087
     - 0.054
   * - IR drop, worst rail
     - 0.067%
     - 0.090%
   * - power on the workload (mW)
     - 23.5
     - 109.6
   * - placed cells
     - 22,403 (17,676 synthesized)
     - 22,281 (15,848 synthesized); 83,396 over both levels
   * - utilization
     - 51.57%
     -
   * - hold buffers inserted by the flow
     - 1,743
     - 615

The top's IR drop rose from 0.068% to 0.090% when its TopMetal1 straps were
narrowed from 5.0 to 2.2 um (see ``grid_trunks.rst``); the bar is 1.5%.

Worst paths
-----------

Worst setup and hold path of each level in each mode, from the sign-off
command's timing reports (slow corner for setup, fast for hold).

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - start
     - end
     - slack (ns)
   * - tile, func, setup
     - ``u_sample_buffer.g_bank[0].u_sram.u_macro``
     - ``u_sample_buffer.g_bank[0].read_data_q[29]``
     - +0.668
   * - tile, func, hold
     - ``u_sample_buffer.write_data[24]``
     - ``u_sample_buffer.g_bank[0].u_sram.u_macro``
     - +0.030
   * - tile, shift, setup
     - port ``sample_write``
     - ``u_sample_buffer.bank_address[1][4]``
     - +20.576
   * - tile, shift, hold
     - ``u_sample_buffer.write_data[24]``
     - ``u_sample_buffer.g_bank[0].u_sram.u_macro``
     - +0.030
   * - top, func, setup
     - ``u_result_store.u_bank1.u_macro``
     - ``u_result_store.bank_data[1][9]``
     - +0.753
   * - top, func, hold
     - ``u_result_store.write_data[15]``
     - ``u_result_store.u_bank0.u_macro``
     - +0.040
   * - top, shift, setup
     - port ``rst_n``
     - ``u_axi_slave.setup_request``
     - +1.444
   * - top, shift, hold
     - ``u_result_store.write_data[15]``
     - ``u_result_store.u_bank0.u_macro``
     - +0.040

In function mode both levels are bound by an SRAM's read: its clock-to-output
at the slow corner with the aging derate leaves 0.67 ns in the tile and
0.75 ns at the top. The tile's worst setup path:

.. code-block:: text

   Startpoint: u_sample_buffer.g_bank[0].u_sram.u_macro
   Endpoint: u_sample_buffer.g_bank[0].read_data_q[29]$_DFF_P_
     0.0825  0.0012  9.2476 ^ u_sample_buffer.g_bank[0].read_data_q[29]$_DFF_P_/CLK
            -0.2500  8.9976   clock uncertainty
             0.0610  9.0586   clock reconvergence pessimism
            -0.3198  8.7387   library setup time
                    -8.0709   data arrival time
                     0.6679   slack (MET)

Hold is closest into the SRAMs' data inputs at the fast corner, where the flow
keeps a margin of 0.1 ns (``HOLD_SLACK_MARGIN``).

Project checks
--------------

Every project check passed at both levels in the same run:

.. code-block:: text

   correlator_tile
   check_floorplan: 15 passed, 0 failed
   clock_route_report: 3 passed, 0 failed (973 trunk segments)
   clock_skew_report: 12 passed, 0 failed
   scan_shift: PASS, 256 bits through 4 chains
   reset_xcheck correlator_tile: PASS, 418 checks (RTL and netlist)
   6 passed, 0 failed

   tracker
   check_floorplan: 22 passed, 0 failed
   clock_route_report: 3 passed, 0 failed (1,334 trunk segments)
   clock_skew_report: 8 passed, 0 failed
   scan_shift: PASS, 512 bits through 8 chains
   reset_xcheck tracker: PASS, 1136 checks (RTL and netlist)
   flat_timing: 4 passed, 0 failed (setup 0.669 ns, hold 0.090 ns,
                insertion 2.553 ns over 9176 tile flops)
   7 passed, 0 failed

The run took 40 minutes, and ``build/handoff`` held the 23 hand-off files at
its end. In a fresh clone with an empty ``HOME``, CI (``.ci/run``) passed its
10 steps in 472 s while this run was using the machine.

Not checked: the kit's extra DRC rules (``extra_rules = false`` for designs
over 10,000 cells), metal density, dynamic IR drop, electromigration and
crosstalk.
