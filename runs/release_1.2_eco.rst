=================
Release 1.2 ECO
=================

Release 1.2 adds STATUS bit 1, the clipped flag, to the tile by a metal-only
ECO on release 1.1's routed and filled tile (plan, section Release 1.2). The
ECO is ``make tile-eco`` (``flow/tile/clipped_eco.tcl``), which starts from
``build/gvd_tile/final.odb`` as make rebuilds it and saves
``build/eco/gvd_tile/final.odb``. Its taps come from
``flow/tile/clipped_taps.py``, and ``make tile-eco-final`` writes the views
and the GDS. All figures below come from the flow's reports of the build
that the sign-off run of this record read, unless they name the sign-off.

Taps
====

Both netlists were simulated on the same 4,096 random register states,
half of them with coefficients near full scale. Each pair's saturation test
was found as one net of the routed tile (saturated in 131 to 148 of the
states), the decode of address 0x01 as one net, and the advance, fill and
request registers were taken from their flops' QN.

The first ECO took the core reset from nets that equalled the reset pin on
all random states. Two of them were not the reset: one was the pin ORed
with a term that was 0 in every state drawn. Sign-off's ``equiv`` and
``rtl`` then found no partner for the edge and flag registers, and
``cfg_rdata[1]`` differed. The reset taps now come from the pin's buffer
tree, traced through buffers and inverters alone, and both checks pass. A
net of the tree's first three levels gave 6.8 ps of hold at the fast corner
into the edge flop, so the ECO takes nets from the fourth level on.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Setup (flow)
     - Hold (flow)
     - Outcome
   * - Release 1.1, before the ECO
     - +30.3 ps
     - +15.9 ps
     -
   * - 1: one event flop behind the OR of the four saturation tests (16
       gates, 2 flops)
     - -37.6 ps
     - +15.9 ps
     - missed setup
   * - 2: each test into a flop beside it, the OR behind the flops (15
       gates, 6 flops)
     - +9.6 ps
     - +15.9 ps
     - gates zig-zagged between groups; read data gate 25 um from its flop
   * - 2, the read data's gate taken first, beside its flop
     - +29.6 ps
     - +13.2 ps
     - kept

The first attempt's worst path ran from ``u_lms.history[13]`` through the
LMS sum to the saturation test of pair 0 at 969.4 ps, and then through
four spare gates 15 to 30 um apart to the event flop, arriving at 1,078.6
ps against 1,041.0 ps required. The saturation tests come behind the
tile's latest logic (the error-sign registers meet setup by 27 ps), so
each test now ends at a flop beside it, and the RTL patch registers them
(``saturated_seen``). The tests reach those flops with 81 to 126 ps to
spare. In the second attempt the gate nearest to each group was taken in
the order of the gate list, so the read data bit's AO22 went to a group 25
um from its flop, and the old data's path, already the register port's
latest, kept 10.6 ps. Taking that gate first put it 5 um from the flop.

Spares taken
============

Of the tile's 48 groups, four gave cells, all in the southern row beside
the LMS sums and the register port (``build/eco/gvd_tile/reports/clipped_eco.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group (x, y in um)
     - Cells taken
   * - core_1 (25.7, 9.6)
     - ``lms_edge`` flop
   * - core_2 (39, 9.5)
     - ``saturated_seen[0]``, ``[1]`` flops; NOR2 and INV of the advance
       and fill, NOR2 of the edge's data, NAND2 of tests 0 and 1, AO22 of
       the flag's data
   * - core_3 (54, 9.5)
     - ``clipped`` and ``saturated_seen[2]`` flops; INV, NOR2 and NAND2 of
       the read of STATUS, NOR2 and AO22 of read data bit 1, INV of the
       flag
   * - core_4 (68, 9.5)
     - ``saturated_seen[3]`` flop; NAND2 of tests 2 and 3, NOR2 of no test,
       NOR2 of the event, AO22 of the flag's next value

The flops take ``clknet_leaf_11_clk_core`` (five) and
``clknet_leaf_8_clk_core`` (one), the leaves of the register port's flops.
The six flops go into chain 5 between ``u_registers.request_addr[2]`` and
``u_output.output_valid``, so that chain grows from 491 to 497 flops.

Routing
=======

The ECO touched 43 nets: 21 new, and 22 existing (the taps, the reset and
scan-enable leaves, the two clock leaves, the scan link, the old read data
and the tie nets of the groups used). The router moved one more
(``net2303``), so 23 existing nets were rerouted, against the plan's bound
of 250 (``build/eco/gvd_tile/reports/clipped_moves.txt``). Detailed routing
of the touched nets took seconds and ended with no violation.

Not checked here
================

* The farthest register from a free spare flop is 30.3 um after the ECO
  (18.2 um in release 1.1), since groups core_2 and core_3 gave both their
  flops. The floorplan check holds the floorplan to 20 um, and the ECO
  tile's floorplan is release 1.1's.
* The project's own equivalence run (``make tile-eco-equiv``) ended with no
  answer from any power-up state (no relation found between the registers);
  started from a core reset of two cycles it proves the ECO netlist equal to
  the patched RTL. Sign-off's ``equiv`` and ``rtl`` prove it without that.
