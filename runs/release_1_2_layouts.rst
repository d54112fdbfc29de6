Layouts of release 1.2
======================

Release 1.2 lays both levels out again from RTL with the clock gates of the
plan (Clock gates), the SRAM clock lead (``sram_clock_lead.rst``) and the top
as a full flow run (``top_full_flow.rst``). The runs below are the ones that
decided the gates, the tile's outline and the top's clock tree. Each was built
with ``make tile`` and ``make top`` at ``NUM_CORES=8`` and judged with the
sign-off's slack, electrical, clocks and power checks (``--only``), the
project's clock skew report and a count of hold buffers, except where the
table says otherwise.

Gates and power
---------------

The first layout with the gates of the initial survey (tile-18: the sample
buffer's write position, the scheduler's flags and the code generator's code
registers, 195 flops, beside the three gates of release 1.0) drew 22.998 mW
in the tile against 23.282 mW. The registers fell by 0.55 mW, but the clock
network rose by 0.33 mW, because the SRAM clock lead's stage drives the whole
register tree and the gates add branches of their own.

A sum's upper 15 bits change only on a carry or borrow out of the low part,
which the RTL already selects with its own hold branch, and that happened in
about 2% of workload cycles (``make gate-duty``). Gating them, and the groups
at 48 to 71% duty that still pay (the window, the phases and the fraction),
brought the tile to 20.913 mW (tile-19). By kind of cell (``make
power-breakdown`` on that run):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1.1 (mW)
     - tile-19 (mW)
   * - registers
     - 12.673
     - 10.739
   * - clock network
     - 2.855
     - 2.525
   * - SRAM macros
     - 4.021
     - 4.022
   * - combinational logic
     - 3.091
     - 3.024
   * - repair buffers
     - 0.512
     - 0.593
   * - hold buffers
     - 0.126
     - 0.005
   * - total
     - 23.282
     - 20.913

A third attempt gated the NCO's and the code generator's triple rates and the
NCO's sideband bases, 160 flops that load in every cycle but change only in
the cycle after their source changes, each through a new flop that delays the
source's enable. The workload run and the pacing checks passed, but the proof
of the tile against release 1.1.1 (``make release-equivalence``) did not
decide in its 1,800 s budget (exit 2), because a triple rate powers up
unrelated to its rate. The change was not taken, so the tile's power target of
20.5 mW is missed (``signoff/pending``).

Tile outline
------------

With the gates and fewer hold buffers the routed tile filled 50.85% of its
core. ``scripts/tile_outline.py`` reads the routed DEF and the LEF views and
gives the row count nearest 52%, keeping the width and the margins. It gave
243 rows (929.88 um of core, 941.10 um of die), and the first layout in that
outline filled 52.05%. The script stopped with ``no LEF size for
RM_IHPSG13_1P_256x64_c2_bm_bist`` when the SRAMs' LEF views were left off its
command line.

In the smaller outline the tree came out different, and one delay stage gave
a lead of only 0.70 ns, so 526 hold buffers went in (tile-20). Two stages gave
0.81 ns and 450 buffers (tile-21), and three, with the lead raised to 0.9 ns
as review case R54 suggests, 0.91 ns and 382 buffers (tile-22).

The top's clock gates
---------------------

At the top every gate hung on the trunk's split, as the divider's gate did in
release 1.1, and the split then drove 37 pins against the fanout limit of 8
(sign-off electrical check, top-24). The AXI slave's port registers behind
their gates came 0.69 ns after the handshake registers (port skew of
``axi_clk`` over its 0.5 ns), and the AXI slave was returned to the free
``axi_clk`` (plan, Clock gates).

The gates were then hung through group buffers of up to eight at several
levels of the trunk. The project's clock skew report at the slow corner and
the hold buffers of the routed top:

.. list-table::
   :header-rows: 1

   * - run
     - gates hung on
     - gated branches against the main tree (ns)
     - hold buffers
   * - top-25
     - a buffer for each half below the split, the AXI register file gated
     - not measured (AXI port skew 0.607 ns)
     - 1,354
   * - top-26
     - the branch nets of each half, the AXI register file gated
     - +0.08 to +0.54
     - 2,706
   * - top-27
     - the split's input net, level with the split, the AXI register file
       gated
     - -0.50 to +0.19 (the AXI gates +0.37 to +0.62)
     - 3,276
   * - top-28
     - as top-25, with the divider's gate level with the split and a second
       buffer ahead of the divider's registers
     - not measured
     - 3,653
   * - top-29
     - a buffer for each half below the split, the AXI slave ungated
     - +0.04 to +0.48 (six over 0.3)
     - 1,910
   * - top-30
     - as top-29, gates of more than 40 registers on the split
     - +0.04 to +0.42 (three over 0.3)
     - 1,471
   * - top-31
     - as top-30, gates of more than 100 registers on the split's input
     - +0.04 to +0.41 (two over 0.3)
     - 839
   * - top-32
     - as top-31, the sample broadcast's counts and the early envelope ungated
     - all within 0.3 at both corners
     - 987
   * - top-33
     - as top-32, each half's gate buffer 20 um from the split, and the channel
       sweep run again after the repairs at global routing
     - all within 0.3 at both corners
     - 847
   * - top-34
     - as top-33, cells set back 5 um inside the centre column by the sweep
     - one gate -0.32 ns; the split drove 9 pins
     - 741

A gate's registers lag its clock pin by the gate and the tree below it, which
grows with the registers it clocks, so the level of each gate's group buffer
now follows its size (``flow/scripts/top_cts.tcl``). Two small gates stayed
late wherever they hung, the sample broadcast's (25 registers, +0.41 ns) and
the code discriminator's early envelope (28 registers, +0.31 ns), and their
registers went back to ``clk`` (plan, Clock gates). top-32 passed the
sign-off's slack, electrical and clocks checks (setup +0.929 ns, hold
+0.066 ns) and the project's clock skew report at both corners. top-33 is the
layout of release 1.2.

Two of the project's checks still fail on top-33. The floorplan check finds
one gate (``_25089_``, an ``sg13g2_a21oi_1``) 1.44 um across the east edge of
the centre column: the channel sweep sets a cell back flush with the edge and
the legalizer moves it three sites out again. The clock-route report finds
three short pieces of trunk off the rule: 1.26 um of ``clk_split`` on
TopMetal1 and two pieces of 0.08 and 0.14 um of a south cluster net at
default width on Metal5. Setting swept cells back 5 um inside the column
(top-34) cleared the first, but moved enough of the placement that the split
drove 9 pins, one gated branch came 0.32 ns early and one port missed hold by
0.019 ns, so top-33 was kept and both stand in ``signoff/pending``.

The top's hold buffers
----------------------

The hold census of top-29 (``make hold-census``) put 1,336 of its 1,910 hold
buffers on endpoints behind clock gates, and 907 of those were called for by
no view of the census: their endpoints stood over the 0.05 ns margin without
them, in the flow's view and in both sign-off modes at both corners. The
repair at global routing put in 1,347 buffers while the census, routing the
same database again, found 82 endpoints under the margin in the flow's view.
The endpoints with the most buffers were the loop engine's gain and
adjustment registers, behind the capture gate, which take the AXI register
file's values from ``axi_clk``. Why the repair at global routing asks so much
more than the census' own timing of the same stage was not found. The target
of 154 hold buffers at the top is missed (``signoff/pending``).

Not run
-------

The power of each intermediate top was not signed off, and the hold census
was not repeated on every run.
