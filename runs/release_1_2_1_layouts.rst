Layouts of release 1.2.1
=========================

Release 1.2.1 lays out the top again on release 1.2's tile (tile-22), with
three changes that were each made and judged on their own first: the hard
placement blockages over the tile columns with fixed port repeaters
(top_channels_1_2_1.rst, runs chan-1 to chan-8), the trunk repair after
detailed routing (trunk_pieces_1_2_1.rst, runs trunk-1 to trunk-9), and the
hold repair, chain order and tile clock tap (hold_terms_1_2_1.rst, top-36 to
top-38). This record covers the runs that put them together. Each is a full
flow run of the top (``make top``) on tile-22's views.

Integration
-----------

top-39 merged the blockages with the hold changes. The hold buffers fell to
52 and every project check passed (7 of 7), with flat setup +0.672 ns and
hold +0.130 ns, but the sign-off's electrical check failed on one pin:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
   u_loop_engine.u_loop_state.u_sram.u_macro/A_DOUT[13] 65.73 fF (at most 64)

The read data bit drove a repair buffer 330 um away, and the repair's
estimate had kept the net under 64 fF. The top's repair now aims 20% below
every capacitance limit (``CAP_MARGIN``), as it already did for slew. In
top-40 the electrical check passed and the hold buffers were 51, but the
clock-route report failed on a north cluster net that the router had
narrowed to the default width on Metal5 for 0.42 to 6.24 um beside a grid via
pad. With the trunk repair merged (top-41), three rounds moved the pieces
along the net (5, 3 and 2 pieces) and left 2. The repair now keeps each
round's blockages and widens the clearance from round to round, and in
top-42 the same net came onto the rule in four rounds:

::

   [INFO FLW-0925] Round 1: routing 1 trunk nets again around 5 pieces off the rule, 0.1 um clear: clknet_1_0_0_clk_cluster_north.
   [INFO FLW-0925] Round 4: routing 1 trunk nets again around 2 pieces off the rule, 4 um clear: clknet_1_0_0_clk_cluster_north.
   [INFO FLW-0926] Every trunk piece is on Metal4 or Metal5 at double width, or pin access.

top-42 ran at 6 threads. top-43 is the same flow at 8 threads, the count of
the release run, built at ``c910550``, and is release 1.2.1's top.

top-43
------

The project's checks passed 7 of 7 (``scripts/run_checks.sh tracker``). The
tile columns hold 258 cells: the 256 port repeaters, the root buffer of
``sample_clk`` and the first inverter of its tree. The clock-route report
found 1,621 trunk segments and 487 pin access segments, all on Metal4 and
Metal5 at double width. The hold census (``make hold-census``) classes the 51
hold buffers as follows.

============  =============  =========  ==================================================
class         buffers        endpoints  cause
============  =============  =========  ==================================================
tile inputs   24 + 6 = 30    24         under the margin in both sign-off modes at the
                                        fast corner (24), or in the flow's view only (6),
                                        where the aging derate stands at the fast corner
ports         21 + 0 = 21    15         AXI read data and response outputs against
                                        ``axi_aclk``, under the margin in sign-off (16) or
                                        in the flow's view only (5)
============  =============  =========  ==================================================

No buffer serves a scan shift path, a gated branch or a register to register
path, where top-33 had 271, 405 and 1.

=====================================  ===========  ===========
figure                                 top-33       top-43
=====================================  ===========  ===========
setup slack (sign-off, ns)             +0.688       +0.488
hold slack (sign-off, ns)              +0.054       +0.076
flat setup and hold (ns)               +0.764 and   +0.559 and
                                       +0.041       +0.158
flat insertion to tile flops (ns)      3.121        2.738
hold buffers                           847          51
cells in the tile columns (logic)      254 (1)      258 (0)
trunk pieces off the rule              3            0
project checks                         5 of 7       7 of 7
workload power (mW)                    93.57        93.48
=====================================  ===========  ===========

Not run on top-39 to top-42: the whole sign-off. top-43 was signed off with
``--record`` (release_1_2_1_signoff.rst).
