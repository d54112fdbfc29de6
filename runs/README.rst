Runs
====

One row a run that decided something. Figures are the flow's own reports
unless the row names a sign-off run. Setup and hold slacks are at the slow and
fast corners with the grade applied (the flow applies the aging derate at both
corners, so its hold figure is pessimistic). Overflow is global routing's
overflow in tracks. DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - tile-1
     - tile
     - GDS
     - 0.00 (+0.72 worst)
     - 0.00
     - n/a
     - 0
     - 0
     - 1,300 x 1,000 um, 49% utilization
     - :doc:`tile_outline`
   * - tile-2
     - tile
     - GDS, sign-off timing and layout
     - +0.70
     - 0.00
     - +0.06
     - 13 tracks on 13 edges
     - 0
     - 1,300 x 920 um, 51.85%
     - :doc:`tile_outline`
