==================
The 1.25 GHz grade
==================

Release 2.0 implements release 1.2's RTL, with the clipped flag written into ``rtl/``, against
``clk_core`` at 800 ps (plan, section The 1.25 GHz grade). This record gives the runs that decided
the grade's synthesis, floorplan, top routing and power, in order. Release 1.2's layout at 800 ps is
in run record Release 1.2's layout at 800 ps.

First pass: the same RTL and flow at 800 ps
===========================================

Synthesis against 800 ps, with the same script, effort and goal as release 1.1, met the clock by its
estimate (+1.5 ps, ``u_acs.point_decision`` into ``u_lookahead.corrected``) with 53,406 cells and
7,150.8 µm², against 50,317 cells for the same RTL at 889 ps. The floorplan sized the tile from that
area at 66% (89.856 x 139.860 µm, 12,567 µm²). The flow then met 800 ps at both levels without a
change of the RTL::

    tile  stage=final setup_wns_ps=23.2 hold_wns_ps=15.9 cell_area_um2=8236.0 utilization_pct=66.9 slvt_pct=28.7
    top   stage=final setup_wns_ps=45.8 hold_wns_ps=10.3 utilization_pct=92.9 slvt_pct=4.4

``make flat-timing-top`` on that build::

    met    ACS loop u_tile0: 30.1 ps over 112 loop registers, worst at u_tile0/u_acs.metric[83]$_SDFF_PP0_/D
    (the same in all eight)
    met    flat setup, register to register: worst 23.1 ps at the slow corner, at u_tile1/u_lms.error_sign[7]
    met    flat hold, register to register: worst 10.3 ps at the fast corner
    met    clk_core insertion: 564.5 ps; skew across the hierarchy (slow): 45.7 ps

The tile's sign-off (``--only slack,clocks,power``; the clocks check was stopped when the machine was
needed) read +27.7 ps of setup and +15.5 ps of hold, and 46.47 mW at TT on the workload, over the
grade's goal of 46.0 mW. The same build at 6 and at 8 threads gave the same DEF byte for byte.

The top's global route left 46 gcell edges over capacity after repair, at the west end of the channel
between the tile rows (agent 3's deskew registers and the repeaters of its nets, pulled between the
west strip and tile 3) and where the west strip meets the south strip (the port-0 feeder packed to
92% at that corner). The top's IR drop was not judged on this build: its bump feed points were still
those of release 1.1's outline (3.00% read on VDD at a feeder in the west strip).

Top channel and strips
======================

Each run below is the top's flow on the first pass's tile, judged at global route after repair
(gcell edges over the adjusted capacity; the first global route's count in brackets).

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 30

   * - Top floorplan and settings
     - Edges over
     - Die, µm²
     - Where
   * - Channel 2.16 µm, strips 8.1 µm, density 0.85 (first pass)
     - 46
     - 117,594
     - channel west end, south-west corner
   * - Channel 3.24 µm, strips 9.18 / 9.72 µm
     - 3
     - 120,173
     - west strip near the north-west corner
   * - Channel 3.24 µm, strips 8.64 / 9.18 µm
     - 58
     - 119,352
     - south-west corner
   * - Channel 3.24 µm, strips 9.18 / 9.18 µm
     - 14
     - 119,698
     - south-west corner, west strip
   * - The same, density 0.70
     - 5 (2)
     - 119,698
     - south strip beside tiles 1 and 2, the corners
   * - The same, strips 9.72 / 9.72 µm
     - 1
     - 120,650
     - over the die goal
   * - Density 0.70, strips 9.18 µm, a reserve of 15% above M3
     - 2 (1)
     - 119,698
     - south strip beside tile 1, north strip beside tile 4

The first row with strips of 9.18 / 9.72 µm came from the floorplan's comparison of the strip height
with its minimum, which missed by a rounding error and added a row pair; the script now allows for
it. A wider tile and a shorter die (strips 10.26 µm) left the west strip at the 13.4 µm that the
feeders need at 80%, and 67 edges at the south-west corner. A full global route of the last
database, with 200 rounds or with 20% kept on M2 and M3, left 2 and 1 edges.

The grade's top keeps a channel of 3.24 µm, a target density of 70% and a reserve of 25% on M2 and M3
and 15% above, which the cells' pin access explains. The released tile is 0.54 µm taller than the
first pass's (140.400 µm, from 7,167.7 µm² of synthesized cells against 7,150.8), so that strips of
9.18 µm made a die of 120,649 µm², over the goal of 119,950 µm². The top therefore has strips of
8.64 µm, and its floorplan takes the area of its taps and endcaps from the last placed run (142.9 µm²)
instead of an estimate over whole rows (321.2 µm²), since only the rows outside the macros hold taps;
the estimate had set the die one row pair taller at 62%. The released top's global route leaves
7 gcell edges one track over the adjusted capacity, all with free tracks, against none that
the plan asked for (listed under the README's open items).

Tile output budget
==================

The design review's row S3 showed that release 1.2's top needed more than the 500 ps that the tile
left it outside. ``make flat-timing-top`` on the first pass measured the top's part of every tile
output: up to 553.8 ps (tile 3's ``dec_symbol``), 530.3 ps (tile 0's ``dat_byte``) and 349.9 ps
(tile 2's ``cfg_rdata``). The tile's data outputs now have 565 ps outside and 208 ps inside. The
tile meets them with 25.6 to 36.6 ps to spare (register, inverter and output buffer, 148 ps).

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - Tile run
     - Power, mW
     - Cell area, µm²
     - Change against the first pass
   * - First pass
     - 46.47
     - 8,236
     -
   * - Power priced at twice the default, slack beyond the margin spent on power
     - 47.03
     - 8,387
     - +0.56 mW
   * - Power priced on the workload's own activity
     - 47.12
     - 8,348
     - +0.65 mW
   * - Output budget 550 ps, setup margin 12 ps, a wider tile
     - 46.79
     - 8,338
     - +0.32 mW
   * - Synthesis with a price on power
     - not run
     - 8,556
     - die 13,329 µm², over the goal
   * - Output budget 565 ps, setup margin 12 ps, Vt recovery to a worst slack of 12 ps (logic only)
     - 46.05
     - 8,451
     - -0.42 mW
   * - The same, recovery to 5 ps (logic only)
     - 45.91
     - 8,451
     - -0.56 mW
   * - Recovery to 5 ps in the functional mode with the scan flops, the scan_en tree held (release 2.0)
     - 45.77
     - 8,451
     - -0.70 mW

Where the power goes in the first pass (sign-off's power check, by instance): combinational logic
27.98 mW, flops 10.08 mW, repair buffers 5.17 mW (3,779 cells), clock tree 2.67 mW, hold buffers
0.36 mW, leakage 0.19 mW of the total. At TT an SLVT inverter draws about 8% more internal energy than
its LVT twin and its input is 4% larger, and LVT about 3% more than RVT, so the cells with slack to
spare are turned to their slower twin on the routed tile (``recover_vt`` in ``flow/common/vt.tcl``).

The recovery first ran on the flow's own timing, with ``scan_en`` free so that the shift paths stay
timed. It kept 5 ps there, and the project's flow-report and flat checks, which hold ``scan_en`` at 0
as sign-off does, then read -1.6 ps at ``u_metric.candidate_metric[287]``. The same database read
+5.0 ps with ``scan_en`` free and -1.6 ps with it held, so the functional mode's clock-gate timing
is the worse one. Timed in the functional mode, the recovery then slowed the buffers of the
``scan_en`` tree, which that mode does not time, and the flow's own timing read -58.6 ps on 215
scan-enable endpoints at the functional period (10 ns in shift). The recovery now times the
functional mode and leaves the ``scan_en`` tree as repair built it::

    vt recovery: 5490 of 16912 SL cells to L, worst setup slack 5.0 ps
    vt recovery: 4096 of 18857 L cells to R, worst setup slack 5.0 ps
    vt recovery: 1924 of 3396 L flops to R, worst setup slack 5.0 ps
    eco before: setup 14.5 ps (0 ends), hold 13.6 ps (0 ends)
    eco after:  setup 5.0 ps (0 ends), hold 16.1 ps (0 ends)

The tile's own checks on that database: flow report 8 of 8 items, flat timing 6 of 6 (ACS loop
+7.0 ps), SLVT 17.2% of the cells in the flow's count.

Reset stress at 800 ps
======================

CI at commit 9c0d1aa ran the design review's benches with the cores at 800 ps for the first time
(``tests/review/reset_stress_tb.sv`` follows the grade's period). The three reset-stress runs
failed; at the session's start the same benches had passed at 889 ps on the same RTL::

    ERROR 13661200: write pointer 26 to 00 while the read side runs
    ERROR 17618058: handler takes the response of port 4 0.058 ns after it changed
    seed 1: 30 resets, 1413 requests, 1396 responses (26 reset errors), 19828 words, 20 mismatches

Over the three seeds a FIFO's Gray write pointer jumped to 0 while its read side ran 81 times, 84
delivered words differed from the model, and the handler twice took a response within 0.8 ns of its
change. The locked top bench, whose core and fabric reset runs pass at 800 ps, does not reach these
phases. Taking the write side's reset return from the read side's own reset register, in a scratch
copy, did not clear the bench.

By the reset scheme's RTL, both directions of reset reach the write pointer first. The read side is
reset by a fabric register one edge after its synchronized reset falls (2.5 ns), and the write
pointer clears on the third core edge after the same reset is seen in the core domain (at least
2.4 ns at 800 ps, 2.67 ns at 889 ps): after a core reset through the core return path, after a
fabric reset through the fabric reset's forward path into the core. At 889 ps the write pointer
always cleared after the read side was held; at 800 ps it can clear 0.1 ns before. The same
``write_rst_n`` also resets the write side's synchronizer of the read pointer, which must be held
before the read pointer clears, so one reset may not serve both ends at every clock ratio. This
analysis points to splitting the write side's reset into its receiving end and its pointer, each
ordered by the other side's own reset register; it has not been tried, and a change of the reset
scheme goes to review first.
The miss is listed in ``signoff/pending`` and in the design review (row S6); release 2.0 waits for
the fix.

The fix (commit a312d30) follows that analysis. The core's return path now samples
``fabric_held_n``, a fabric register that falls on the same ``clk_fabric`` edge as the read sides'
resets and the handler's view of a core reset; the acknowledge toggles, the responses and a new
``write_clear_n`` come from that return path alone, without the fabric reset's forward path; each
FIFO's write side is held at once by ``write_rst_n`` (core reset, or the fabric reset as seen in the
core domain) and its pointer cleared later by ``write_clear_n`` (plan, section Reset structure). The
first scratch change had moved the return path but left the forward path in the write side's reset,
which is why it did not clear the bench. Runs on the fixed RTL (``make review-tests`` on lists of
the reset-stress rows, outside CI)::

    seed 1: 30 resets, 1413 requests, 1396 responses (26 reset errors), 19805 words, 0 mismatches
    seed 2: 30 resets, 1808 requests, 1791 responses (41 reset errors), 23427 words, 0 mismatches
    seed 3: 30 resets, 1684 requests, 1665 responses (36 reset errors), 21037 words, 0 mismatches

Seeds 4 to 11 at 800 ps and seeds 1 to 3 with the bench's period set to 889 ps passed too, and each
of the three listed runs fails with ``+bad``. The change is in the top only: the tile's RTL, netlist
and layout are unchanged, and the top was rebuilt from synthesis on the same tile. Its flow read
+48.6 ps of setup and +10.1 ps of hold after the repair stage (first build +73.4 / +10.4 ps), and its
global route left 6 gcell edges over capacity before repair and 7 after (first build 3 and 7).
