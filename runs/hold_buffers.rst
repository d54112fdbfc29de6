Hold buffers of release 1.1
===========================

Release 1.1's tile carries 1,743 hold buffers and its top 615. The repair
puts them in after the clock tree and again after global routing, each time
against a margin of 0.1 ns (``HOLD_SLACK_MARGIN``). Before any of them can
be won back, a recovery needs to know which endpoints they serve, which mode and
corner asked for them, and how far those endpoints stood from the margin
before the repair. This census gives those figures. It changed no layout.

How the census is made
----------------------

``make hold-census`` runs ``scripts/hold_census.tcl`` in the router, once per
stage database and view, and ``scripts/hold_census.py`` turns the records into
the tables below. The figures come from

.. code-block:: sh

   make hold-census HOLD_CENSUS=<scratch folder>

at commit ``c0fb166`` on the build of release 1.1 (commit ``c2f9080``). The
tile's databases are those of its base variant. The top's buffers were all put
in by the build of release 1.0's top (rebuilt from ``4af0fb8``), which the
functional ECO kept: its own hold repair found two endpoints and added
nothing.

For each level the stage databases are only counted, except the two whose
steps repaired hold (``4_1_cts.odb`` and ``5_1_grt.odb``). In those, every
hold buffer new to the stage is traced from its output through further hold
buffers, buffers, inverters and, where needed, logic gates, to the pins of
registers, clock gates, SRAMs, tiles or ports that it serves. The stage's new
buffers are then removed in the session (``remove_buffers``, never saved), and
every traced endpoint is timed for hold in three views at the slow and fast
corners, each in a session of its own:

* ``func`` and ``shift`` as the sign-off's modes set them: the level's SDC with
  ``SIGNOFF_MODE``, which puts the case on ``test_mode`` and ``scan_en``, and
  ``SIGNOFF_ROLE`` set to the corner.
* ``flow``, as the repair saw it: the functional SDC with ``scan_en`` left free
  and no corner role, so the slow corner's aging derate stands at both
  corners.

After the tree the wires are estimated from placement, as the repair there
did. At global routing the session routes the design again with the flow's
layer settings and estimates from that route. A buffer is given the class of
the worst endpoint it serves, taken over the four sign-off views.

The census fails on a missing database, a line of its records that it cannot
parse, a record file that ends early, or a buffer that it cannot trace. Each
was seen once (records in the scratch folder of this run):

* ``make hold-census TILE_RESULTS=<missing folder>`` stopped at the first
  session with ``cannot read .../3_place.odb`` (make exit 2).
* A record line ``slack<TAB>garbage`` appended to one session's output made the
  table script exit 1 with ``unparsed line``, and a record file cut after 100
  lines made it exit 1 with ``ends before its last record``.
* A scratch copy of the tile's ``4_1_cts.odb`` with an unconnected buffer named
  ``hold_probe`` made the session exit 1 with
  ``cannot trace hold_probe: no sink``.

How far it matches the repairs
------------------------------

After the tree, the flow view reproduces the repair's own start at both
levels. At global routing the fresh route differs from the flow's, and the
figures there are only indicative.

.. list-table::
   :header-rows: 1

   * - stage
     - repair's log: endpoints under margin, worst
     - census, flow view at either corner
   * - tile, after the tree
     - 371, -0.622 ns
     - 370, -0.622 ns
   * - tile, global routing
     - 121, -0.118 ns
     - 184, -0.117 ns
   * - top, after the tree
     - 169, -0.541 ns
     - 167, -0.541 ns
   * - top, global routing
     - 51, -0.041 ns
     - 22, +0.012 ns

Buffers per stage database
--------------------------

.. list-table::
   :header-rows: 1

   * - database
     - tile
     - top
   * - ``3_place.odb``
     - 0
     - 0
   * - ``4_1_cts.odb``
     - 1,552
     - 529
   * - ``5_1_grt.odb``
     - 1,743
     - 615
   * - ``5_route.odb``, ``6_final.odb``
     - 1,743
     - 615
   * - top's ECO ``6_final.odb``
     -
     - 615

Every buffer of ``5_1_grt.odb`` is still in the final layout of its level,
under the same name.

Tile
----

Slack is in ns before the stage's repair, at the endpoint's worst sign-off
view. "Worst" and "typical" (the median) are taken over the endpoint that
decides each buffer's class, so that the one buffer on ``rst_n`` counts once
and not for the 214 reset pins behind it. The bands count buffers by that
endpoint's slack: under 0, between 0 and the margin, and over the margin in
every sign-off view. "Called for by" counts the buffers whose endpoint is
under the margin in that view.

.. list-table::
   :header-rows: 1

   * - class
     - buffers (tree + route)
     - called for by
     - under 0 / margin / over
     - worst
     - typical
     - cause
   * - SRAM inputs
     - 1,305 + 168 = 1,473
     - fast corner in both modes (1,433 func), slow corner in both (1,297)
     - 1,215 / 222 / 36
     - -0.622
     - -0.046
     - the SRAMs' own hold time (about 1.0 ns at slow and 0.4 ns at fast for
       a sharp input in the kit's Liberty) against flops that drive the pins
       directly, with near-zero skew
   * - scan shift paths
     - 83 + 7 = 90
     - fast corner in both modes (75), flow view only (12)
     - 0 / 75 / 15
     - +0.057
     - +0.086
     - zero-logic shift paths into gated branches (88 of 90 capture behind
       the carrier NCO's or the code generator's gate, 0.12 ns later than the
       launching flop), so only the margin fails
   * - gated clock branches
     - 3 + 0 = 3
     - fast corner in both modes (2)
     - 0 / 2 / 1
     - +0.082
     - +0.094
     - the same gate skew on functional paths, inside the margin
   * - ports
     - 161 + 16 = 177
     - fast corner in both modes (173)
     - 0 / 173 / 4
     - +0.032
     - +0.044
     - the minimum input delay of 0 at the mean clock arrival on
       ``update_data``, ``sample_word``, ``update_address``, ``update_mask``
       and ``rst_n``, with little more than the input buffer on the path, so
       the margin alone fails

The median make-up of the paths under the margin shows where the time goes:

.. code-block:: text

   class                 view        endpoints  capture - launch clock  launch clock to data  required - capture clock
   SRAM inputs           func slow   185        +0.019                  +0.573                +0.903
   SRAM inputs           func fast   257        -0.003                  +0.292                +0.380
   scan shift paths      func fast   59         +0.122                  +0.148                -0.052
   gated clock branches  func fast   2          +0.127                  +0.154                -0.061
   ports                 func fast   103        none                    none                  -0.034

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - buffers (tree + route)
     - called for by
     - under 0 / margin / over
     - worst
     - typical
     - cause
   * - SRAM inputs
     - 394 + 21 = 415
     - fast corner in both modes (404 func), slow corner in both (373)
     - 337 / 67 / 11
     - -0.541
     - -0.047
     - the SRAMs' own hold time, as in the tile, with the capture clock a
       median 0.12 ns after the launch at slow
   * - tile inputs
     - 135 + 7 = 142
     - fast corner in both modes (138)
     - 0 / 138 / 4
     - +0.000
     - +0.063
     - ``sample_word`` from the broadcast flops into the tiles, whose views
       ask for 0.18 ns of hold, so the margin alone fails. The tile pads the
       same pins inside, where its ``sample_word`` buffers are among its ports
   * - scan shift paths
     - 0 + 6 = 6
     - fast corner, func 4 and shift 1
     - 0 / 4 / 2
     - +0.045
     - +0.099
     - zero-logic shift paths in ``u_axi_slave``, under the AXI clock, and
       from ``scan_in[4]`` and ``scan_in[6]``, inside the margin
   * - register to register (other)
     - 0 + 52 = 52
     - shift fast (8); none for 44
     - 0 / 8 / 44
     - +0.086
     - +0.175
     - ``u_result_store.read_data`` in ``clk`` to ``u_axi_slave.axi_rdata``
       in the divided AXI clock, which arrives 0.18 ns later. The repair saw
       them down to -0.041 ns with its own global route

No gated branch or port of the top needed a buffer. A few lines of the
records:

.. code-block:: text

   database  correlator_tile  .../correlator_tile/base/4_1_cts.odb  1552  1552
   serves    hold5953  sram  u_context_store.u_sram.u_macro/A_DIN[50]  repeaters
   slack     u_context_store.u_sram.u_macro/A_BM[13]  -0.6216  1.1988  1.8204  0.8259  0.8499  register  u_context_store.sram_mask\[13\]$_SDFF_PP1_  port:clk
   slack     u_carrier_nco.rate_a\[4\]$_DFF_P_/SCD  0.0744  0.5208  0.4464  0.3734  0.5024  register  u_context_store.sram_address\[4\]$_DFF_P_  port:clk
   serves    hold10425  data  u_axi_slave.axi_rdata\[10\]$_DFFE_PP0P_/D  logic

What it means for hold recovery
-------------------------------

Only SRAM inputs fail at zero before the repair. 1,215 buffers in the tile
and 337 at the top serve endpoints under 0. The other 528 buffers of the tile
and 278 of the top serve endpoints that meet hold before the repair, most of
them inside the 0.1 ns margin. Note that a buffer is banded by its endpoint's
slack, so a chain of seven on an SRAM pin at -0.05 ns counts whole in the
first band, although part of it only buys the margin. The kit's scan flops
check hold at ``D`` and ``SCD`` whatever ``SCE`` holds, so func and shift call
for nearly the same buffers; the two modes differ only in clocks and
``test_mode``.

What was not examined
---------------------

* The typical corner, and the sign-off's extracted parasitics. All figures
  rest on the router's estimates.
* The cells that the repairs resized (12 and 7 in the tile, 8 and 1 at the
  top) stay resized in the census, and the tree stage's setup repair, which
  ran in the same command, is taken as done.
* The global route of the census is not the flow's. At the top it leaves 44
  of the 52 ``axi_rdata`` buffers over the margin in every view, where the
  repair found them under it, so that class's slack is weak.
* The port budgets are read again in each single-corner session, so the
  reference pin of the mean clock arrival may differ from the flow's by a
  register.
* Whether fewer buffers would do: the census does not try to repair again.
