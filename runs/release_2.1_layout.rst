=============================
Release 2.1, the top's layout
=============================

Release 2.1 puts each port's FIFO on ``fakeregfile_128x64`` and keeps release 2.0's outline, pins and
bumps (plan, section Release 2.1, the deep FIFO). This record gives the runs on the top that decided
the SRAM placement, the SRAM pin access, the global route's overflow and the clock trees. The tile is
release 2.0's: its synthesized netlist and final DEF have the same SHA-256 as release 2.0's fresh-clone
build (``87e51ce7ecc4f31d...`` and ``ab9e43c37e6d0134...``), and the top's flow reads its views.

The top's flow takes about four minutes from synthesis to its final views at eight threads, so each
idea below was judged on a full run of the top, at global route after repair and at the router's end.

SRAM placement: one column
==========================

The plan keeps the eight SRAMs in one column at the east edge, port 0 at the south, pins facing the
FIFO channel beside the last tile column. With the 33.6 µm arrays on a step of 33.648 µm the column is
269.2 µm tall and stands beside the 284.04 µm of tile rows, from 17.28 to 286.46 µm. The outline is
fixed at release 2.0's, and the east pins are spread over the span that 2.0's column took, so they stay
where 2.0 put them (settings ``outline_width``, ``outline_height``, ``east_pins_low``,
``east_pins_high``). From the floorplan report::

    die                      394.416 x 303.480 um, aspect 1.300
    utilization (counted)    0.623 against 0.62
    sram  u_fifo0.g_sram.u_sram.u_macro R0 at ( 384.480,   17.280)
    sram  u_fifo7.g_sram.u_sram.u_macro R0 at ( 384.480,  252.816)
    pins port 0 stream            66 on east, 0.384 um apart from 40.428 to 65.388

The first route did not close::

    [WARNING DRT-9910] 2560 violations are left after 7 rounds; this layout does not close.

2,504 of them lay on the SRAMs' pin edge, 313 on each SRAM (M4 spacing, shorts with VDD and VSS, and
end-of-line keep-out). The router dropped a via onto each 24 nm pin and put the via's M4 area patch
east of it, into the array::

    NEW M4 ( 384492 17340 ) RECT ( 11 -12 61 12 )      (net _08198_, rdata_out[0] of port 0's SRAM)

The 128x64's M4 supply rails start 0.048 µm from its west edge, against 0.096 µm in the 64x64, so the
patch lands on a rail (design review, row D1). The fix keeps M5 clear over each SRAM's pin edge, from
0.048 µm outside to 0.036 µm inside, the two M5 tracks nearest the pins (``sram_pin_keepout``). Each
pin then leaves on M4 and its via stands west of the array, as in release 2.0's routes. The same
placement then routed with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    stage=final setup_wns_ps=60.6 setup_tns_ps=0.0 hold_wns_ps=10.6 hold_tns_ps=0.0 cell_area_um2=108625.7

The column holds the eight SRAMs with timing met, so the split column and the arrays beside the feeders
were not built. The drop-in check on this build::

    1115 released pins compared (1113 signal, 2 supply, 1270 shapes) with 1115 built pins
    met    drop-in gvd_top: outline and every pin's direction, use, layers and shapes as released

The own checks on the same build: floorplan check 36 of 36 met (63.3% after routing, spare cells
1.28% with every register within 39.2 µm of a spare flop, limit 40), flow report 8 of 8, flat timing
88 of 88 (ACS loop +7.0 to +7.1 ps in all eight tiles, insertion 570.9 ps, skew across 40.7 ps), SLVT
4.4% of the top's own cells.

A sign-off run of the same build (``signoff run signoff/gvd_top.toml -j 10``, 52 minutes, not the
release's) passed 30 checks and failed only ``record``, whose rows were still release 2.0's: setup
+60.9 ps (``smp_data[162]`` into ``u_feeder5.input_data[2]``), hold +10.0 ps at FF
(``u_feeder7.line[499]`` into ``u_feeder7.aligned_data[17]`` on the scan path), IR 1.59% on VDD and
1.73% on VSS, 436.6 mW (estimates, with 2 mW for each SRAM), DRC and LVS clean. Its verdict lines
are in ``runs/release_2.1_top_trial_signoff.txt``, and ``runs/gvd_top_release_2.1.png`` is the flow's
picture of this build (``make top-pictures``).

Global route overflow
=====================

The issue asked for no gcell edge over the adjusted capacity after repair. The one-column top leaves
seven, each one track over, all with free tracks, and the router then ends with no violation::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

All seven lie in one gcell column of the north strip, x from 35.91 to 36.48 µm, y from 294.7 to
302.1 µm. That is above tile 4's sample pins (x 29.1 to 44.4 µm), where feeder 4's bus turns down
into its pins while the buses of ports 5 to 7 pass east, and it is the column of one of the strip's M5
straps (VDD at x = 36.396 µm), which drops a stack of vias onto every M2 rail and so takes M4 tracks at
each row. The edges' capacity there is 12 to 17 tracks against 22 beside it. The SRAMs have no part in
it: release 2.0 left seven edges at the strips' corners and beside the tiles' pins, and the first
route of this top, before the pin keep-out, left 14 in the west strip and at the south-west corner.
The overflow moves with small changes of the netlist.

Runs made on the routed placement's clock tree, each judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Change
     - Edges over
     - Result
   * - The one-column top (the build above)
     - 6 / 7
     - north strip above tile 4's sample pins
   * - 150 passes of the incremental route instead of 50
     - 14 / 14 (first route's placement)
     - the same edges; more passes do not help
   * - A further 10% cut of M4 and M6 in the outer strips
     - 68 / 130
     - worse: a region's cut adds to the layer's reserve, it does not replace it
   * - M2 and M3 at 15% with 25% kept in the west and east strips and the channel
     - 26 / 42
     - worse, for the same reason
   * - The strips' straps on M3 instead of M5 (no via stack through M4)
     - not routed
     - placement check failed: the feeders' fixed registers sit on the M3 straps
   * - The outer strips held to 50% density over the tiles' pin fields
     - not routed
     - placement check failed: the fixed tap cells lie under the blockage

None of these goes into the flow. The overflow stays an open item (README, Open items), and the top
starts detailed routing with seven edges one track over the adjusted capacity, as release 2.0 did.

Clock trees
===========

The derivative's trees, traced on the routed top (``make flat-timing-top`` and the buffer levels of
the final database), against release 2.0's, whose figures come from the same checks in its
fresh-clone ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``clk_core`` buffer levels to the top's registers
     - 12 to 15
     - 12 to 14
   * - ``clk_core`` buffer levels to a tile's clock pin
     - 7
     - 8
   * - ``clk_fabric`` buffer levels
     - 8 to 9
     - 6
   * - ``clk_core`` insertion, skew across the hierarchy
     - 591.0 ps, 59.6 ps
     - 570.9 ps, 40.7 ps
   * - Mean arrival at the tiles' registers, slow corner (0, 1, 2, 3 / 4, 5, 6, 7)
     - 550, 544, 557, 554 / 575, 575, 541, 537 ps
     - 553, 554, 545, 536 / 555, 555, 547, 537 ps
   * - Mean arrival at the top's own registers, slow corner
     - 575.6 ps
     - 559.3 ps
   * - ``clk_fabric`` arrival at its registers, slow corner (least, mean, most)
     - 339.4, 346.3, 350.9 ps
     - 324.4, 335.2, 354.6 ps

The two oddities of release 2.0's tree have gone in the tree built for the derivative's netlist:
tiles 4 and 5 arrive with tiles 0 and 1, and ``clk_fabric`` has six levels where it had eight or
nine. What is left is one gradient along the columns: the tiles of the east columns see the edge about
18 ps before those of the west. At the tree's own stage the eight tile pins were within 10 ps of each
other by the placement's wire estimates (313 to 323 ps); the long trunks to the east columns come out
faster on their routed upper-layer wires than estimated, and the gradient appears after routing.

We tried balancing it on the routed wires with ``repair_clock_tree -max_skew 25`` ahead of the
routed repair. The tile spread fell from 19 to 8 ps, the skew across the hierarchy from 40.7 to
33.0 ps and ``clk_fabric``'s skew from 30.2 to 15.1 ps, but the insertion rose from 570.9 to
603.0 ps, the top's own registers came 15 ps after the tiles', the flow's setup slack fell from
+60.6 to +47.6 ps, hold was unchanged at +10.0 ps, and the top's routed stage ran about two minutes
longer in a CI that is within three minutes of its budget. We kept the tree as built. Every figure
above is within its limit, and the top's hold at FF is +10.0 ps in sign-off against release 2.0's
+5.6 ps.

Not run
=======

- The split column and the arrays beside the feeders were not built, since the one column holds the
  SRAMs with timing met in the same outline.
- The congestion changes above were judged at global route, or failed before it; none was routed.
