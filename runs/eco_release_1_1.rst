Functional ECO of release 1.1
=============================

Release 1.1 paces setup commands in the loop engine (Setup pacing in the
Tracker interface specification). The change touches only the top's loop
engine, so it was carried into the routed top of release 1.0 instead of running
the flow again. ``make top`` now does this in three steps:

1. ``make top-start`` rebuilds release 1.0's top from commit ``4af0fb8``, with
   that commit's own sources and make file, on the tile built from this tree
   (the tile's RTL and flow are the same in both releases). A start rebuilt
   so was compared with the layout of the release 1.0 run: the DEF and the
   routed netlist are identical, and the GDS differs only in the dates of its
   structures.
2. ``scripts/eco_patch.py`` compares the new RTL's synthesized netlist with the
   routed netlist of the start. Both are simulated on the same 8,192 random
   values of their registers, ports and macro outputs, matched by name. An
   endpoint whose values differ, or whose cone reaches a new register, is
   changed. With the new registers held at 1, one routed net (the old command
   start) has the values of a new net, and joining it with the registered share
   check in one AND gate mends 133 of the 139 changed endpoints. The other six
   (the dump arbiter's grant and tile registers, whose allow term changed)
   are driven by copies of the new netlist's gates, reusing routed nets with
   the same values wherever they exist. Simulation only finds the patch; the
   sign-off equivalence checks prove it.
3. ``flow/eco/functional.tcl`` applies the patch to the routed database in the
   flow's ``eco`` variant, and the flow's report and GDS steps follow.

The ECO stage locks every start cell, places each new cell in the free row
stretch nearest to the cells it connects to (fill cells only count as free),
moves new loads on a tile or SRAM output behind that net's existing buffers,
hangs the new flops on new leaf inverters, stitches them into scan chain 5,
feeds start nets that gain more than four loads through new buffers, sweeps
dead gates, repairs with every untouched net and start cell held, and
reroutes the touched nets incrementally.

Cause and fix on the way
------------------------

The first trials showed four faults, each fixed in the scripts or the RTL
before the run below.

- Comparing the two netlists structurally found 2,314 changed endpoints,
  because synthesis restructures the whole design. Simulation found 157, and
  the substitution point reduced the copied gates from 688 to 152.
- A combinational share check put 3.3 ns of new logic on the command start
  path (setup -0.22 ns). The check is registered in the RTL, which the
  command's steady fields allow, and the patch joins it at the end.
- New loads on the tiles' ``dump_valid`` and ``update_ready`` pins raised
  their slew to 1.2 to 1.4 ns (setup -0.14 ns). They now go behind the
  existing buffers and inverter pairs of those nets.
- The new flops on existing leaves up to 240 um away broke the clock slew
  limit at the typical corner (214 ps against 150), and 33 new reset loads on
  one buffer cost a shift-mode recovery path 0.22 ns. Eight new leaf
  inverters, clustered after legal placement, and five reset buffers mended
  both. Repair had also moved 60 start cells until they were locked for it.

Result
------

From the sign-off command's reports of the release run at commit
``c2f9080`` against those of release 1.0's release run, and the ECO stage's
own report (``reports/ihp-sg13g2/tracker/eco/eco_changes.txt``). The ECO was
first run to these figures at commit ``303be35``, and the release run
repeated them exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - cells added, by the sign-off's count
     - 
     - 250 (the ECO stage also counts 250 new cells other than fill: the
       patch's 202 with 33 flops, 8 clock leaves, 12 fanout buffers, and
       repair's buffers net of those that it removed again)
   * - cells removed, resized, moved
     - 
     - 19, 0, 0
   * - nets rerouted (sign-off's count, with the neighbours that the router
       moved)
     - 
     - 677 (the ECO touched 368)
   * - setup slack, func, slow corner (ns)
     - +0.753
     - +0.753
   * - hold slack, func, fast corner (ns)
     - +0.040
     - +0.039
   * - setup slack, func, fast corner (ns)
     - +4.021
     - +4.015
   * - hold slack, func, slow corner (ns)
     - +0.172
     - +0.171
   * - recovery slack, shift, slow corner (ns)
     - +1.444
     - +1.171
   * - flat timing, setup and hold (ns)
     - +0.669, +0.090
     - +0.669, +0.089
   * - scan chain 5 (flops)
     - 1,030
     - 1,063
   * - time of ``make top-eco`` at 8 threads
     - 
     - 55 s in the release run (patch 10 s, ECO stage with its reroute 21 s,
       final report and GDS 24 s), after 2.5 minutes to rebuild release 1.0's
       top

The worst setup and hold paths are those of release 1.0 (an SRAM read into
the result store, and the result store's write data into its SRAM), so the
change costs no margin where it binds. The project's top checks passed on the
ECO layout: floorplan, clock route (1,508 trunk segments against 1,334 before
the reroute, all on the trunk rule), clock skew (the
divided clock's branch +0.028 ns slow and +0.026 ns fast from the main tree),
scan shift through all eight chains, the reset checks of RTL and netlist, and
flat timing.

What could not stay frozen
--------------------------

- Clock tree. The 33 new flops are new sinks, on eight new ``sg13g2_inv_2``
  leaves, each under the branch net of the nearest start leaf, which gains one
  load (all stay at eight or fewer). The leaves nearest the new flops were
  full. These are the clock tree exceptions of ``[frozen]``.
- Placement. The 19 gates that fed the dump arbiter's grant and tile
  registers are removed as dead, since the patch rebuilt those cones. They
  are the placement exceptions. About 400 fill cells under new cells were
  removed, and the gaps were filled again after routing; fill is not judged.
- Routing. The router rerouted the touched nets and moved some neighbours'
  wires, 677 nets in all. Metal layers are not frozen.

Not done: the new logic was not hand-placed into spare cells, since the
design has none, and the ECO was not tried with a full reroute for
comparison.
