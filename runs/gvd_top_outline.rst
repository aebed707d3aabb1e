====================
Top outline at 62%
====================

The top's die was 419.904 x 322.920 µm (135,595 µm²), 1.4% over the die-area goal of 133,700 µm²
that the specification's 62% gives at 1.3:1 from the areas measured at RTL freeze. Its utilization
was 61.1%. The floorplan script grows the core by whole double rows until each strip holds its
contents, so the strips set the outline: west 14.69 µm, east 12.96 µm, north and south 11.34 µm
each, the row gap 2.16 µm and die margins of 1.296 and 1.08 µm.

Cause
=====

We measured what each strip holds in the routed top of commit f9219a0. The west strip holds the
feeders at 69.5% of its area, the east strip the FIFO logic (39% of the area beside the SRAMs),
and the north and south strips 9.5% each. A vertical cut through each strip, counted from the
routed DEF, gives the wires that run along it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cut across the strip
     - M2
     - M4
     - M6
   * - South, x = 30 µm (beside the feeders)
     - 113
     - 134
     - 86
   * - South, x = 112 µm (between tiles 0 and 1)
     - 128
     - 93
     - 67
   * - North, x = 30 µm
     - 120
     - 102
     - 66

At 11.34 µm a strip offers 236 tracks on M4 and 177 on M6 (413), against 220 wires at the worst
cut. The north and south strips were therefore wider than their contents need, while the west
strip was held at its 70% density by the aspect: with the die at 1.3:1, the width that the feeder
strip needs fixed the height, and the north and south strips took what was left (11.34 µm against
their 10.8 µm minimum).

Fix
===

The strips' minimum is now 8.1 µm (294 tracks on M4 and M6). Since the tile's shape follows from
the top's strips (plan, section Sizes), the tile became taller and narrower (95.904 x 149.580 µm
for 96.768 x 147.960), so that four tiles across and two up still give 1.3:1. The feeder strip now
sets the outline. The same runs added the spare cells (plan, section Spare cells), which count in
no size figure.

The attempt was judged first in a scratch build at placement and global route (top setup +39.7 ps
at placement and +76.8 ps at global route, tile +11.2 and +10.0 ps), then routed. It met the goal
at the first attempt, so no second one was made.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (build of f9219a0)
     - After (build of 04126b9)
   * - Die
     - 419.904 x 322.920 µm = 135,595 µm²
     - 416.448 x 320.220 µm = 133,355 µm²
   * - Tile
     - 96.768 x 147.960 µm = 14,317.8 µm²
     - 95.904 x 149.580 µm = 14,345.3 µm²
   * - South and north strips
     - 11.34 and 11.34 µm
     - 8.10 and 8.64 µm
   * - Top utilization (floorplan check)
     - 61.1%
     - 62.3%, 62.9% with spare cells
   * - Tile utilization
     - 66.6%
     - 66.5%, 67.1% with spare cells
   * - Worst cut on M4 and M6
     - 220 wires, 413 tracks
     - 195 wires, 294 tracks (north: 211, 315)
   * - Global routing after repair
     - 5 gcell edges over by 5 tracks
     - 33 gcell edges over by 1 or 2 tracks, at the south-west corner
   * - Router violations
     - 0
     - 0
   * - Top setup and hold, final stage of the flow
     - +38.7 ps, +10.2 ps
     - +80.7 ps, +10.4 ps
   * - Tile setup and hold, final stage of the flow
     - +27.7 ps, +15.8 ps
     - +17.5 ps, +15.8 ps
   * - clk_core insertion, skew across (flat timing)
     - 545.2 ps, 21.2 ps
     - 577.8 ps, 38.3 ps

The congestion left after global routing lies where the feeder strip turns into the south strip,
at the south-west corner, one or two tracks over on a gcell edge, and the router resolves it. The
clock's insertion rose by 33 ps and its skew across the hierarchy by 17 ps. We did not trace the
cause, and both stay within their limits (650 ps, 120 ps).
