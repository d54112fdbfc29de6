Loop engine timing
==================

The first synthesis of the top reported the loop engine far from its clock,
at the slow corner with the aging derate:

.. code-block:: text

   Endpoint u_loop_engine.u_loop_filter.upper_partial[22], slack -1.8914
   Startpoint u_loop_engine.step[0]
   Endpoint u_loop_engine.u_arctangent_b.x[14], slack -1.8302
   Startpoint u_loop_engine.cordic_pair[1]

The multiplier took its operands through a multiplexer decoded from the step
counter, and the arctangent chose its shift amounts through a similar
multiplexer in front of two chained iterations. Both were restructured: the
multiplier's operands and addend are registered a step ahead, the arctangent's
scaling shift is worked out a step before the start and its pair is selected
by a one-hot register, and the second iteration of a pair computes both
directions and then selects by the sign of the first. LOOP_LATENCY stayed at
20 cycles, and the new engine matched the old one cycle for cycle over four
random seeds of 200,000 cycles each.

Synthesis still reports negative slack on these paths, because it maps for
area once its own layout estimate says the clock is met, and it keeps no
margin of its own. The placed and routed top is the judge:

.. list-table::
   :header-rows: 1

   * - top
     - synthesis estimate (ns)
     - flow, after routing (ns)
   * - first loop engine
     - -1.89
     - +0.73
   * - restructured loop engine
     - -2.04 (area recovery)
     - +0.57
