Sign-off runs before the release
================================

Both levels were run whole, with every check of the sign-off command, at
commit ``c70f330``: the tile on the layout of its last flow change
(``95af938``), the top on the layout built from the frozen RTL (``d6d8377``).
The project's own checks ran on the same layouts.

Tile
----

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS correlator_tile: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The tile's own mutant draw left five survivors within the bars (an LFSR
select constant, the scheduler's busy decode, one bit of the adjustment
select, the context load enable of one sum and one swap step). They are
listed here for better tests.

The project's checks of the tile passed the floorplan (utilization 51.65%,
pins, SRAM sides, chains), scan shift through all four chains and both reset
checks, and failed the clock-route report on two stubs:

.. code-block:: text

   FAIL trunk:segments  2 segments off Metal4 Metal5 or below double width
        (984 trunk segments, 277 pin access segments ...):
        {clk Metal5 width 0.2 length 0.03} {clknet_0_clk Metal5 width 0.2 length 0.14}

Top
---

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults,
   record

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack (ns)
     - +0.608
     - +0.667
   * - hold slack (ns)
     - +0.031
     - +0.023
   * - clock latency (ns)
     - 1.005
     - 2.621
   * - port skew (ns)
     - 0.151
     - 0.057
   * - IR drop
     - 0.067%
     - 0.068%
   * - power (mW)
     - 23.5
     - 109.2
   * - placed cells
     - 22,551
     - 22,208 (83,308 over both levels)

The project's checks of the top all passed:

.. code-block:: text

   check_floorplan: 22 passed, 0 failed
   PASS trunk:segments  1318 trunk segments, 755 pin access segments up to
        15.0 um long and from a pin, all on Metal4 Metal5 at double width
   scan_shift: PASS, 512 bits through 8 chains
   reset_xcheck tracker: PASS, 1136 checks
   PASS setup       worst setup slack 0.635 ns
   PASS hold        worst hold slack 0.071 ns
   PASS insertion   2.450 ns at u_tile3/u_carrier_nco.rate_a[18]$_DFF_P_/CLK
                    over 9176 tile flops, limit 5.1 ns
