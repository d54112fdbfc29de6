Hold terms of the top
=====================

Release 1.2's top (top-33) took 847 hold buffers against the target of 154:
205 in the repair after the tree and 642 in the repair at global routing. The
hold census had found that most of the second lot served endpoints behind
clock gates that met the 0.05 ns margin without them, in the flow's view as in
both sign-off modes, so the question was which term of the hold check the
repair saw differently.

Method
------

``make hold-terms HOLD_CENSUS=DIR`` runs the top's global-route stage again
from top-33's tree database, in a variant of its own, with the stage's repair
wrapped (``flow/scripts/hold_state.tcl``). Just before the repair, with both
corners loaded, the same script, constraints, parasitics and margin as the
repair, it reports the hold path of each chosen endpoint and counts the
endpoints under the margin, and saves the design, its constraints and the
estimated parasitics. The saved state is then timed one corner at a time in
the census' view (the flow's constraints, ``scan_en`` free, no corner role)
and in the sign-off's functional view at the fast corner
(``scripts/hold_terms.tcl``). The endpoints are the 20 that the most hold
buffers of global routing served, and the 10 most buffered among those that
met the margin in the census (the loop engine's gain and adjustment registers
loaded from the AXI register file, and the arctangents' shift counts).
``scripts/hold_terms.py`` compares the terms: launch clock, data path, capture
clock, uncertainty, common path pessimism, library hold time and slack.

Results
-------

The repair's state and the census' state agree in every term of all 30
endpoints, to 0.1 ps, and both find the same 61 endpoints under the margin at
the fast corner and none at the slow one. The sign-off's view differs in two
terms only: its capture clock is 0.038 to 0.042 ns earlier and its common path
credit 0.011 ns smaller, because the flow's session cannot derate by corner
and keeps the slow corner's aging derate at the fast one. It finds 33
endpoints under the margin.

======================================  ======  =========  =======  =====  ======  =========  ======
endpoint, view (fast corner, ns)        launch  data path  capture  unc.   CRPR    hold time  slack
======================================  ======  =========  =======  =====  ======  =========  ======
record_data[22]/SCD, repair and census  0.7807  0.1969     1.0740   0.050  -0.036  -0.086     -0.025
record_data[22]/SCD, sign-off           0.7807  0.1969     1.0338   0.050  -0.025  -0.086     +0.005
gain_d2[7]/D, repair and census         0.9178  0.1361     0.9992   0.050  -0.036  -0.092     +0.132
gain_d2[7]/D, sign-off                  0.9178  0.1361     0.9609   0.050  -0.025  -0.092     +0.160
======================================  ======  =========  =======  =====  ======  =========  ======

So the timing was not the cause. ``gain_d2[7]/D`` met the margin by 0.08 ns
in the repair's own timing and still took a buffer, as did the other nine
endpoints that met it. The repair's log shows the same thing: after the
second pass 2 endpoints were left under the margin (total slack -0.022 ns)
and the following 15 passes added 530 buffers without moving that total.

::

   [INFO RSZ-0046] Found 61 endpoints with hold violations.
          2 |       0 |      47 |  ... |  -0.011 |  -0.037 | u_result_store.bank_data\[1\]\[31\]$_DFF_P_/SCD
         17 |       1 |     638 |  ... |  -0.011 |  -0.022 | u_result_store.bank_data\[1\]\[31\]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 642 hold buffers.

The router's repair keeps slack in hand at endpoints that already meet the
margin unless it is told to pad only those that miss it (``tools/README.rst``
names the option). Run again from the same tree database with that option,
the global-route stage inserted 73 hold buffers in place of 642, and left no
endpoint under the margin.

Fixes
-----

Three changes followed, each from a cause that a report showed. Their runs
are full flow runs of the top on tile-22's views.

The repair pads only endpoints under the margin (top-36). This took the
global-route stage from 642 to 73 buffers; the tree stage kept 205, of which
149 served tile inputs and 56 scan shift paths.

The chains are stitched again by clock branch after the tree (top-37,
plan, Scan chain order). The census of top-33 put 271 buffers on scan shift
paths where release 1.1.1 had 6, nearly all of them behind clock gates,
because the chains were stitched by location before the gates' branches
existed and stepped into later branches in shift. Re-stitched latest branch
first, only the two steps that the chain ends force go into a later branch,
and the scan shift class fell to 2 buffers.

The tiles' clock buffers hang on the split's input (top-38, plan, SRAM clock
lead). In top-37 the tile inputs were the largest class left (156 buffers on
73 endpoints, 105 of them under zero). Their median path at the fast corner
had the tile pin's clock 0.134 ns before the launching register and asked for
0.31 ns of hold inside the tile's view, which the tile's three SRAM lead
stages put there. Paths out of the tiles had 0.75 ns of hold at the fast
corner (``make top-report`` on top-37), so the tap moved one stage up.

====================  ==========  ============  =====  ================  ===============
run                   tree stage  global route  total  setup (sign-off)  hold (sign-off)
====================  ==========  ============  =====  ================  ===============
top-33 (release 1.2)  205         642           847    +0.688            +0.054
top-36                205         73            278    not run           not run
top-37                148         23            171    +0.881            +0.051
top-38                15          11            26     +1.033            +0.087
====================  ==========  ============  =====  ================  ===============

Sign-off figures are from ``signoff run signoff/tracker.toml --only
slack,electrical,clocks`` on each layout, which passed for top-37 and top-38.
In top-38 the project's flat timing gave setup +1.094 ns, hold +0.137 ns and
an insertion delay of 2.711 ns to the tiles' flops (3.121 ns in top-33).

Census of top-38
----------------

``make hold-census`` on top-38 classes the 26 buffers as follows.

====================  =======  =========  ===========================================
class                 buffers  endpoints  cause
====================  =======  =========  ===========================================
tile inputs           15       10         within the margin (+0.023 to +0.05 ns) in
                                          both sign-off modes at the fast corner
gated clock branches  7        7          one within the margin in sign-off, two in
                                          the flow's view only (aging derate at the
                                          fast corner), four over it in every view
scan shift paths      3        2          the steps into a later branch that the
                                          chain ends force
register to register  1        1          over the margin in every view
====================  =======  =========  ===========================================

Not checked here: the five buffers on endpoints that met the margin in every
view were not traced further. Both top-36 and the stage-only runs were judged
by their hold buffer counts, without sign-off.
