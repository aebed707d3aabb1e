==============================
Tile area and power recovery
==============================

Release 1.0's tile was 63,784 synthesized cells (8,220.8 µm²) and drew 46.41 mW at TT on the
workload. The eight tiles hold 96% of the block's cells. Release 1.1 aims at 51,000 cells and 40.0 mW
at the same function, ports and 889 ps, with SLVT at most 35% and every target of 1.0 met.

Cause
=====

We synthesized the 1.0 tile with every module kept (``make tile-breakdown`` at 1.0's settings) and
charged each cell of the flat 1.0 netlist to the units whose registers it feeds
(``scripts/breakdown.py``). Power by unit comes from the instance powers of the sign-off power check on
the routed 1.0 tile (TT, workload activity), charged the same way.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit (1.0)
     - Cells, kept
     - Cells, flat
     - Registers
     - mW
   * - Look-ahead (L)
     - 42,416
     - 33,000
     - 544
     - 20.40
   * - Branch metric (B)
     - 15,939
     - 15,975
     - 832
     - 9.71
   * - Survivor memory
     - 6,048
     - 7,783
     - 1,504
     - 8.22
   * - LMS
     - 3,034
     - 3,124
     - 660
     - 2.80
   * - ACS
     - 1,061
     - 2,080
     - 128
     - 1.43
   * - Clock tree buffers
     -
     -
     -
     - 2.43

The 32 branch estimators of L were 1,265 cells each in the kept run (40,480 in all). Per branch and
victim pair that is about 316 cells against some 130 that its operators need: four 11-bit term
selects, five rows of 3:2 compressors on 15 bits, a 16-bit parallel-prefix adder, and the code
decoding repeated in every branch (plan, section Size and the sizing parameter). The differences were
the repeated term decoding, two compressor rows more than the operands need, the prefix adders on
paths that did not need them, and one inverter after each full adder and after each flop read.

Changes, judged at synthesis
============================

Each change was synthesized alone on top of the ones before (slow corner, 889 ps, 4 threads) and run
on the tile bench and the review benches. Cells and area are synthesis's, and every row met the
clock by synthesis's estimate with 0 to 3 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Cells
     - Area (µm²)
     - Registers
   * - 1.0 (commit 3df968d)
     - 63,784
     - 8,220.8
     - 3,939
   * - Offset 16y+15-P and negated levels, widths from the ranges (10-bit corrected sample)
     - 61,546
     - 7,964.1
     - 3,907
   * - Terms once a survivor for A and for B, selected per branch
     - 58,110
     - 7,598.6
     - 3,907
   * - Prefix adders only in the ACS, all others left to synthesis
     - 56,310
     - 7,388.6
     - 3,907
   * - Sign bits inverted, bias in the offset
     - 55,190
     - 7,188.5
     - 3,907
   * - Synthesis for the goal of area
     - 53,924
     - 7,117.1
     - 3,907
   * - Odd survivor entries stored complemented
     - 53,117
     - 7,139.3
     - 3,907
   * - Stage B saturates the corrected sample before the 1D results
     - 51,670
     - 6,928.7
     - 3,907
   * - One LMS sum tree
     - 51,353
     - 6,913.9
     - 3,907
   * - Longest synthesis effort
     - 50,655
     - 6,864.6
     - 3,907
   * - LMS sample ring of clock-gated rows (release 1.1)
     - 50,954
     - 6,889.3
     - 3,926

Tried and not taken, each on the design of its row: stage B adding after the coset choice (+650,
+614 and +1,192 cells in three contexts), the lean sums shared across subsets (+27, +601), the
survivor memory reading the ACS's decision register (+11, +1,413), the ISI term added into the offset
once a survivor (+1,746), the LMS terms with inverted sign bits (+41), the corrected samples stored
complemented (+1,062), synthesis's power weight (+4,055), and parallel-prefix adders left to synthesis
in the ACS too (the ACS loop became the latest path). Changes of a few hundred cells either way are
within what synthesis moves between two structures of equal function.

Power
=====

Three attempts were made on the routed tile, each measured by the sign-off power check.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Attempt
     - mW
     - Setup (ps)
     - Cell area (µm²)
   * - 1.0
     - 46.41
     - +23.9
     - 9,382.5
   * - RTL of the table above without the ring
     - 41.47
     - +31.2
     - 7,823.9
   * - Power recovery by downsizing on global routes
     - no cell sized
     -
     -
   * - LMS sample ring
     - 40.58
     - +33.2
     - 7,931.9
   * - Ring, placement and repair pricing switching power
     - 39.38
     - +6.5
     - 7,725.4
   * - The same with a setup margin of 20 ps in repair (release 1.1)
     - 39.71
     - +30.3
     - 7,966.7

Slack and cell area are the flow's, after the ECO stage. The downsizing found no cell to size, since
synthesis for area had left nearly every cell at its smallest size. The ring cut the sample line from
1.89 to 0.40 mW: a shift line clocks all 608 flops an advance, and the ring one row. Pricing switching
power with random inputs in placement and repair took 1.2 mW more, from shorter nets, but repair then
spent the slack on it, and the routed tile kept 6.5 ps. With a setup margin of 20 ps in every repair it
keeps 30.3 ps and most of the gain. The power goal is met by 0.29 mW, which is little: the look-ahead
(17.8 mW) and the register exchange (7.0 mW) switch at every advance by what they compute.

The smaller tile in the block
=============================

The floorplan scripts derive the outlines again from the new areas. The tile comes out at 88.128 x
137.700 µm (12,135 µm², 1.0: 95.904 x 149.580 µm) and measures 66.5% after routing. At the top the
strips keep their widths, since their contents did not shrink: the feeders (about 5,150 flops), the
FIFO channel and the SRAM column, and the bus strips' tracks. Their share of a smaller die grows, and
with the feeders at 70% of their strip, as in 1.0, the die came out at 386.208 x 297.000 µm and the
routed top measured 61.1%. At 80% the feeders need 13.6 µm of their 14.69 µm strip, the north strip
sets the outline at its minimum of 8.1 µm, and the top measures 62.4% on 385.344 x 296.460 µm
(114,239 µm², 1.0: 133,355).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top run
     - Setup (ps)
     - Gcell edges over
     - Utilization
   * - Feeders at 70%, spare groups free
     - +83.3
     - not counted
     - 61.1%
   * - Feeders at 80%, spare groups free
     - +70.3
     - 32
     - 62.2%
   * - 80%, channel groups held, 64 um pitch (8 threads)
     - -249.7
     - 188
     - 62.4%
   * - 80%, channel groups held, 40 um pitch (release 1.1)
     - +91.3
     - 254
     - 62.4%

With the groups free, the legalizer pushed the channel's spare groups up to 40 µm along the channel
between the tile rows, and a configuration register there lay 52 to 55 µm from the nearest spare flop
(limit 40 µm). Counts of gcell edges over capacity are after the repair on global routes. Held in place at a 40 µm pitch, every register is within 37.8 µm. The gcell edges over
capacity after repair sit at the west end of that channel, over by up to 8 tracks, and the router
finishes with no violation. At a 64 µm pitch the congestion moved to the north-west corner, and the
scan output of tile 4 was routed 594 µm for a distance of 296 µm and missed the functional period by
250 ps, so that pitch was not taken.

Clock insertion, skew and the ACS loop
======================================

Narrowing release 1.0's outline had raised the insertion from 545.2 to 577.8 ps and the skew across
the hierarchy from 21.2 to 38.3 ps, and lowered the ACS loop's slack from +43.0 to +30.3 ps, with the
cause not traced. We traced 1.0's final layout and release 1.1's with the flat timing of both
netlists (slow corner, the constraints' derates); the layout before 1.0's narrowing is gone, so its
figures were not traced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Insertion (latest register)
     - 577.8 ps (a feeder)
     - 537.9 ps (a tile 4 register)
   * - Skew across the hierarchy, slow / fast
     - 38.3 / 27.7 ps
     - 39.1 / 22.6 ps
   * - ACS loop, worst of eight
     - +30.3 ps
     - +51.9 ps
   * - Top tree: mean levels, cell and wire delay
     - 14.15, 453.2 and 109.1 ps
     - 11.60, 407.0 and 113.5 ps
   * - Tile pins: depth, arrival
     - 9, 344 to 365 ps
     - 6, 311 to 324 ps
   * - Tile's own tree
     - 213 to 227 ps
     - 221 to 233 ps

* Insertion. The top's tree has 2.5 fewer buffer levels on the smaller die, 46 ps less cell delay.
  Each level is about 3 ps slower and the wire the same, so the latest register arrives 40 ps
  earlier. In 1.0 the latest top register (a feeder on the west edge, reached by a run out to x =
  120 µm and back) and the latest tile register tied at 577.8 ps; in 1.1 the tiles' registers are the
  latest.
* Skew. In 1.0 the trunk split at the second level on the west edge and both halves spanned about the
  same range; its 38 ps lay within one branch, between the south strip near the root and the west
  strip's feeders reached by the run to x = 120 µm. In 1.1 the trunk climbs the west edge, runs 155 µm
  east along the channel between the tile rows and splits there, and each half runs back west. The
  earliest register, a south-strip feeder 46 µm from the clock pin, is reached over 797 µm of tree and
  arrives at 498.8 ps; the north half is 6.7 ps later on average. The spread, 39.1 ps, is tile 4's
  latest register against that feeder. The tree builder's skew limit at the top is 30 ps between its
  sinks, which counts the tiles' clock pins, not their registers.
* ACS loop. The loop's RTL is the same in both releases. In 1.1 the worst path is 19 cells against
  22: the predecessor select lost an inverter and a repair buffer (38 ps), the final select is 31 ps
  faster and the wire delay halved in a tighter placement, against a carry chain 61 ps slower. We
  take these to follow from synthesis for area and from the tile's setup margin of 20 ps in repair,
  but did not show it by a run without them. The earlier change, from +43.0 to +30.3 ps in 1.0, was
  not traced, since that layout is gone. In 1.0's final layout the worst loop paths run the candidate
  select into a full-adder ripple of 8 to 9 stages, and the clock's share of the path (launch 222.2 ps,
  capture 188.3 ps plus 23.7 ps of common path) is within 4 ps of 1.1's, so the clock does not explain
  that slack.
