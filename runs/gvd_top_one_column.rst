==============================
Top with one SRAM column
==============================

The last top on two SRAM columns (run record Top on the one-tap tile) missed three targets that
its floorplan decided: utilization 58.5% against 62%, skew across the hierarchy 128.7 ps against
120 ps, and static IR drop of 68.3% (VDD) and 6.7% (VSS) against the top's share of 2.25%. These
runs changed the floorplan and the power grid, and ended with the top's whole sign-off. Each run
is ``make top-final`` on 8 threads with the tile's final views, which takes about four minutes.

Floorplan
=========

The two SRAM columns took 21.2 µm of east strip, and the outline's aspect then added 9.1 µm to the
west strip, which capped the top at 59.7% whatever the tiles did. The eight SRAMs now stand in
one column 225 µm tall, placed R0 with their pins facing a 4.32 µm FIFO channel beside the tiles,
and the tile was reshaped (growth 1.08) so that four tiles across and two up fill the rest. The
east strip is 12.96 µm and the west strip 14.69 µm. The floorplan check after routing::

    met    utilization: top cells 5190.3 + 8 tiles x 9345.1 + 8 SRAMs 1872.6 = 81823.7 um2 over a
        core of 133857.0 um2 is 61.1% after routing (60.7% at placement), target 62% +/- 2 points

The smaller die also shortened the clock tree's reach. The flat timing check gives 545.2 ps of
insertion and 21.2 ps of skew across the hierarchy at SS, and sign-off's port skew at SS fell from
61 ps to 11.4 ps.

Power grid
==========

The VDD drop of 68.3% lay in the channel between the tile rows. One strap of its M6 pair met the
upper tiles' halo and was cut to a sliver, which left the channel's rails fed only from the
strips at their ends, 384 µm apart. The pair is now centred in the channel. The VSS drop lay at
the SRAMs, whose M4 supply pins met only 0.12 µm M5 straps joined to the core's M6 straps 10.8 µm
apart. Each SRAM now has a mesh of its own from M5 to M7, under the core grid's M8 straps. The
bumps became 16 µm pads with feed points on every M9 strap of their rail beneath them.

With M8 and M9 straps of 2 µm on a 5 µm pitch the drop read 2.03% (VDD) and 1.71% (VSS), but the
rails stood 0.5 µm apart, and a rebuild of that top gave 293 wide-metal spacing violations in the
router (straps of 1 µm and wider need 1 µm to the other rail over a long run). At 1.4 µm they
stand 1.1 µm apart and the router reports none. The narrower straps raised the VDD drop to
2.51%, at the SRAM column on the east edge::

    FAIL  ir           1 of 2 items passed, 681 s
        fail drop/VDD: 2.5059 % (at most 2.25), 17.5 mV at clkbuf_leaf_28_clk_fabric (408.348, 159.57)

The bumps then stood in whole columns of one rail, 25 µm apart, with the array's outer sites a
quarter pitch inside the edge. The nearest VSS column lay 17 µm from the SRAM column and the
nearest VDD column 42 µm, so VSS read 1.22% and VDD 2.51%. The SRAMs draw most of the top's own
power (about 6.2 mW each, 50 of 66 mW), through M8 straps from the nearest column. The rails now
alternate along every column, and the array's outer pads reach 1 µm from the edge, so a column of
pads of both rails stands over the SRAMs and another over the feeders. Each rail keeps one bump
for every 50 x 50 µm. The layout is unchanged, since the floorplan's bump step only writes the
feed points that sign-off reads::

    PASS  ir           2 of 2 items passed, 642 s
    drop/VDD: 1.9139 % (at most 2.25), 13.4 mV at u_fifo6.write_gray[5]$_DFF_P_ (406.863, 281.07)
    drop/VSS: 1.7977 % (at most 2.25), 12.6 mV at u_tile0 (64.368, 85.05)

Results
=======

===========================================  ========  =========  ===  =====  ============  =========
Run                                          WNS (ps)  Hold (ps)  DRC  Util.  IR VDD, VSS   Port skew
===========================================  ========  =========  ===  =====  ============  =========
Two SRAM columns (commit a43dba9)            +60.3     +6.6       0    58.5%  68.3%, 6.7%   61 ps
One column, 2 µm M8/M9 straps (b9682da)      -         -          293  61.1%  2.03%, 1.71%  -
1.4 µm straps (bc4a497)                      +38.7     +10.2      0    61.1%  2.51%, 1.22%  11.4 ps
Rails alternating in every column (578e6a8)  +38.7     +10.2      0    61.1%  1.91%, 1.80%  11.4 ps
===========================================  ========  =========  ===  =====  ============  =========

Slack and DRC are the flow's own (setup at SS, hold at FF, the router's checker), utilization the
floorplan check's after routing, IR and port skew sign-off's at SS. The 2 µm row's DRC is that of
the rebuild, and its IR figures come from the run before it. Its slack was not kept. The last two
rows share one layout, so their flow figures are the same.

Sign-off
========

The top's whole sign-off on this layout gave SIGNOFF PASS, first at commit 578e6a8 and again at
commit f9219a0 after the top workload gained the carry sample (``gvd_top_signoff.txt``). The
figures were the same in both runs: setup +71.3 ps at SS, hold +9.9 ps at FF, port skew 11.4 ps,
IR 1.91% and 1.80%, 433.4 mW at TT with the tiles' own runs counted. The mutant check caught 26
and then 27 of 30 over all modules, and 19 of 20 in control logic. Its deck ran on 278 of the
die's 1,386 windows, which is sign-off's own sample, and found no marker that it judges.
