Tile outline
============

The first tile runs used the planned outline of 1,300 x 1,000 um, sized as the
synthesized area with scan counted, times 1.2, plus the macros, over 0.52.
The tile routed cleanly and met timing (worst setup slack +0.72 ns in the
flow), but the floorplan check on the routed tile read 49.2% utilization:

.. code-block:: text

   utilization 49.2% (cells 361,644 um2, macros 252,620 um2, core 1,248,931 um2)
   FAIL utilization: 49.2 outside 52 +- 2

The cells grew by only 4.7% from placement to routing, against the 20% that
the sizing rule allows for. The tree and the repairs stay small because the
tile meets timing with margin, and the scan flops were already counted.

The height was first cut to 920 um, which gave 51.85% (sign-off placement
check), setup +0.704 ns at the slow corner and hold +0.063 ns at the fast
corner in sign-off's timing. That outline made the top 3,180 x 1,960 um, or
1.62:1 against the 1.5:1 target, so the outline was set to 1,248 x 960 um: the
same core area (1,228.8 x 937.44 um) with a top of 3,076 x 2,040 um.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - core (um2)
     - utilization
     - worst setup (ns)
     - top die (um)
   * - 1,300 x 1,000
     - 1,248,931
     - 49.2%
     - +0.72 (flow)
     - 3,180 x 2,120
   * - 1,300 x 920
     - 1,147,275
     - 51.85%
     - +0.704 (sign-off)
     - 3,180 x 1,960
   * - 1,248 x 960
     - 1,151,925
     - see the run table
     - +0.65 (flow)
     - 3,076 x 2,040
