Channel blockages of release 1.2.1
==================================

In release 1.2 the top's logic was kept out of the tile columns by soft
blockages and by a sweep that set stray cells back into the centre column
before each legalization. The legalizer then moved one of them out again, and
the floorplan check of top-33, the layout of release 1.2, failed:

.. code-block:: text

   FAIL channels                     1 cells other than repeaters in the tile columns: {_25089_ (sg13g2_a21oi_1)}
   check_floorplan: 21 passed, 1 failed

We replaced the sweep with hard placement blockages over both tile columns,
which every step that places a cell honours, and with fixed repeaters for the
ports whose nets cross the channels (plan, Partitions and floorplan). The
flow is that of commit ``3971e1c``, and its layout (chan-8) passes the check:

.. code-block:: text

   PASS channels                     tile columns hold only repeaters
   check_floorplan: 22 passed, 0 failed

Every run below is ``make top NUM_CORES=4`` from the floorplan on, with the
project's checks (``scripts/run_checks.sh tracker``) and the sign-off's
slack, electrical, clocks and placement checks (``--only``, in
``/var/cache/marowijne/chan/so-N``). The flow of release 1.2, built the same
way at 4 threads, gave top-33 again (847 hold buffers, an overflow of 2,810,
the same two failed checks), so the figures of top-33 serve as the reference.

Runs
----

chan-1 put the top's netlist cells into a group fenced to the centre column,
with a hook that added each new cell in the column to the group before every
placement. The first try stopped in global placement, because the soft
blockages left no rows outside the fence for the port buffers. Without them,
the placers still put every cell outside the group outside the fence,
whatever the region's type, and so did the repairs. The global placer's own
repair was turned off for this run, because in a test its 611 new buffers
joined no group and 561 of them were placed outside the fence. After the
clock tree, 1,754 hold buffers stood in the channels, some as far out as the
die edge, and global routing failed (GRT-0232, 164% in the tightest area).

chan-2 closed both tile columns with hard blockages and put nothing in the
channels. The floorplan check passed, but each east and west port net then
ran about 1,290 um on one driver, and the buffer of the forwarded clock stood
in the column. Sign-off's electrical check failed on ``axi_aclk`` (1.293 ns
of slew against 1 ns).

chan-3 added a fixed buffer at each edge port's pin, made in the floorplan.
Rows holding placed cells are not cut round the macros (ODB-0386), so 15
fillers landed in the loop state SRAM's halo, and the channel wires, now
driven from the column on outputs, reached 1.158 ns of slew. An output port
that took a new net also left its driver's net under the port's name, which
the flat timing found no parasitics for. The buffers are now made before
global placement, and the port keeps its net.

chan-4 added a second fixed buffer halfway along each channel. Sign-off
passed, but timing-driven placement spread the registers behind these long
nets over the column (the result store's read gate over 915 um of height
instead of 374 um), three gated branches came 0.33 to 0.45 ns after the main
tree, and the overflow tripled. Nearly all of it was vertical, inside the
centre column (7,594 tracks against 2,582 in top-33, and 3,444 in chan-8). Global placement alone, from the same
placed pins, showed the cause:

.. list-table::
   :header-rows: 1

   * - tile columns in global placement
     - HPWL (um)
     - rows of the result store's read registers (um)
   * - soft blockages (release 1.2)
     - 1,645,432
     - 642 to 1,008
   * - hard blockages
     - 1,659,484
     - 633 to 1,016
   * - fixed buffers at the pins and halfway
     - 1,723,437
     - 435 to 1,298
   * - fixed buffers at the pins only
     - 1,692,698
     - 544 to 980
   * - fixed buffers at the pins and the mouths
     - 1,644,620
     - 603 to 963

chan-5 moved the second buffer to the channel's mouth, next to the column,
so that the channel wire runs between two fixed cells and the placer sees
only short nets. The overflow came back to release 1.2's (3,109). chan-6 left
room for the clock tree's root buffer at the ``sample_clk`` pin, which the
blockages had pushed 1,288 um away to the column's edge. chan-7 gave the
outputs' pin buffers the ``sg13g2_buf_2`` of the flow's other port buffers
in place of ``sg13g2_buf_4``. chan-8 is chan-7's flow with comments changed,
at ``3971e1c``, and its database is equal to chan-7's byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold, sign-off (ns)
     - electrical
     - project checks failed
     - hold buffers
     - overflow
   * - top-33
     - +0.688 / +0.054
     - pass
     - floorplan, clock_route
     - 847
     - 2,810
   * - chan-1
     - not run
     - not run
     - not run
     - 1,754 in the channels
     - global routing failed
   * - chan-2
     - +0.696 / +0.066
     - fail (slew, SRAM load)
     - clock_route, clock_skew, flat_timing
     - 892
     - 4,496
   * - chan-3
     - +0.649 / +0.049
     - fail (slew)
     - floorplan, clock_skew, flat_timing
     - 1,620
     - 6,032
   * - chan-4
     - +1.046 / +0.085
     - pass
     - clock_skew
     - 1,167
     - 8,428
   * - chan-5
     - +0.777 / +0.053
     - fail (SRAM load)
     - clock_route, clock_skew, flat_timing
     - 1,070
     - 3,109
   * - chan-6
     - +0.646 / +0.045
     - pass
     - clock_route, clock_skew, flat_timing
     - 469
     - 3,157
   * - chan-7, chan-8
     - +0.302 / +0.073
     - pass
     - none
     - 900
     - 3,788

The SRAM load failures were the loop state SRAM's data outputs (70 to 74 fF
against 64 fF), and the flat timing failures the hold of ``irq`` against the
mean clock arrival of all flops, tiles included (-0.179 to -0.005 ns). Both
moved from run to run with the placement, as did the gated branches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-33 (release 1.2)
     - chan-8 (``3971e1c``)
   * - setup slack, sign-off (ns)
     - +0.688
     - +0.302
   * - hold slack, sign-off (ns)
     - +0.054
     - +0.073
   * - setup / hold slack, flat (ns)
     - +0.764 / +0.041
     - +0.377 / +0.108
   * - hold buffers
     - 847
     - 900
   * - cells in the tile columns
     - 254 (one of them logic)
     - 258 (no logic)
   * - overflow after global routing, tracks
     - 2,810 (2,826 after repair)
     - 3,788 (3,850 after repair)
   * - tightest area, die above 100%
     - 106%, 0.1%
     - 108%, 0.1%
   * - router violations
     - 0
     - 0
   * - gated branches against the main tree, slow corner (ns)
     - -0.259 to +0.243
     - -0.241 to +0.283
   * - project checks
     - 5 of 7 (floorplan, clock_route failed)
     - 7 of 7

The 258 cells in the tile columns of chan-8 are the 256 fixed repeaters, the
``sample_clk`` root buffer and the first inverter of its tree, which the tree
builder put into the room left for the root buffer. The trunk's split drives
8 pins, within the fanout limit of 8. The worst setup
path is the loop engine's ``cordic_pair`` to ``u_arctangent_a`` in every run,
release 1.2's included, and its slack went from +0.302 to +1.046 ns with
changes that did not touch it. We did not chase it, because it stays above
the margin. Setup at sign-off is therefore 0.39 ns below release 1.2's, which
misses the aim of keeping it as good.

ECO
---

An ECO round (``flow/scripts/eco.tcl``) on chan-7's routed database in an
``eco`` variant, with edits that put a buffer after the ``irq`` flop at
(2,400, 1,000) um and moved the logic cell nearest the column's east edge
(``_14147_``, an ``sg13g2_a22oi_1``) 300 um into the east channel, legalized
both into the column (the buffer to x = 1,785.6 um, the gate back to its place)
and routed with no violations. The floorplan check of its DEF passed 22 of 22.
The edits stood in a scratch script:

.. code-block:: tcl

   insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location {2400 1000} \
     -buffer_name eco_channel_test -net_name eco_channel_test
   $nearest setLocation [expr { $x + 300000 }] $y

Not run
-------

The full sign-off (DRC, LVS, antenna, power, IR drop and the rest) and the
hand-off views were not run on chan-8. The top's equivalence proof
(``make top-equivalence``) was run, and found the routed netlist equivalent
to the RTL. Scan shift and the reset checks passed too. The hold census was not
repeated, and neither the cause of the spread in hold buffers (469 to 1,620
over these runs) nor the lower setup slack of chan-8 was traced.
