=============================
Guangxi-VD integration notes
=============================

Guangxi-VD is delivered as one ASAP7 hard macro, ``gvd_top``, which decodes
the eight receive ports of the PHY at 1.25 GBd per pair. It contains eight
hardened tiles (``gvd_tile``, instances ``u_tile0`` to ``u_tile7``) and eight
``fakeregfile_64x64`` SRAMs, and it stands beside the front end, whose
samples enter on its west edge. The ports, registers and protocols are
specified in the Guangxi-VD interface document, and the derivations of the
sizes and margins below are in the Guangxi-VD plan.

Release 2.1, the deep-FIFO derivative, is built but not yet released
(section Release 2.1). The rest of these notes describe release 2.0, the
1.25 GHz grade. Unless a figure names
another source, it comes from release 2.0's ``make signoff`` run or its
hand-off views. Figures that rest on the SRAM's typical-only model or on
the 2 mW assumed for each SRAM are marked as estimates. Releases 1.0 to 1.2
stay buildable from their commits.

Release 2.1
===========

Release 2.1 is release 2.0 with a receive FIFO of 128 words a port on the
kit's ``fakeregfile_128x64`` (8.36 x 33.6 µm, 7-bit addresses, the same
pins and arcs otherwise). With ``dat_ready`` held low from an empty FIFO,
129 words are kept, and a word whose byte 0 finds 128 unread words is
dropped whole and sets the overflow flag. At 1.25 GHz a port rides out a
stall of ``dat_ready`` of about 820 ns. Everything else at the ports,
the registers and the resets is release 2.0's.

The outline, every pin and the bump map are release 2.0's: the top's
abstract of the working build is byte-identical to release 2.0's view of
record, and ``make dropin-check-top`` holds every built abstract to it.
The tile is release 2.0's. Chip integration therefore takes again only the
top's timing views (SS, TT and FF Liberty, SPEF and netlist from ``make
handoff``) and the FIFO's depth. The SRAM model section below applies to
the 128x64 as it does to the 64x64, and the top's paths through the SRAMs,
its power and its IR drop stay estimates. Until the release runs are made,
the figures of these notes remain release 2.0's.

Release 2.0
===========

Every port behaves in the functional mode as in release 1.2, cycle for
cycle, with ``clk_core`` at 800 ps. The layout of both levels is new, so
chip integration takes every view again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What changed
   * - Clock
     - ``clk_core`` at 800 ps (1.25 GHz) with the same uncertainty and
       OCV; ``clk_fabric`` and scan shift as before. The chip's tree must
       balance the macro's clock pins by the new insertion figures
       (section Clocks)
   * - Timing views
     - New SS, TT and FF Liberty of both levels. The tile's data outputs
       now leave 565 ps outside the tile (the scan outputs 500 ps)
   * - Outline and pins
     - A new outline (section Outline and pins); the pins keep their
       edges, layers and order, at new positions
   * - Bumps
     - One bump a rail every 40 x 40 µm on a 20 µm site array, against 50
       x 50 µm on 25 µm, for the higher current (section Layers and power)
   * - Scan
     - Chains placed and stitched again: each tile has four chains of 492
       flops and four of 491 (release 1.2: 491, 497 in chain 5). The
       chains belong to this netlist, and scan patterns are made again
   * - GDS, LEF, netlists, SPEF
     - All new, from the new layouts

Hand-off views
==============

``make handoff`` collects the views from the final databases of both levels
into ``build/handoff``, one folder a level. It runs no stage of the flow, so
on a clean checkout ``make all`` comes first. The Liberty models and the
SPEF are written again from each final database, with one corner loaded in
each session, because a model written with several corners loaded takes the
slow corner's delays into the fast model. ``build/handoff/manifest.txt``
lists the files with their sizes and SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``gvd_top.gds``, the layout of the top with the tile's layout merged
       into all eight placements. The step checks that each placement holds
       the tile's own final layout (the same outline, number of shapes on
       each layer and placed cells) and that the top was built on that
       tile's views. The SRAM cells are empty (section The SRAM model)
   * - LEF
     - ``gvd_top.lef`` and ``gvd_tile.lef``: outline, signal pins, supply pins
       and obstructions
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) models of
       both levels, written from the functional constraints without the
       input driver
   * - Netlist
     - ``gvd_top.v``, in which the tiles are instances of ``gvd_tile``, and
       ``gvd_tile.v``
   * - SPEF
     - One file a corner and a level. ASAP7 has one set of extraction rules
       and no RC corners, so the three files of a level are one extraction.
       They hold the same nets with the same total capacitance (within
       0.0002% on one net of the tile), and differ only in how a few nets
       are divided into nodes
   * - SDC
     - ``*.func.sdc`` and ``*.shift.sdc`` of both levels, copies of the
       project's constraints (section Port budgets and constraints)

The top's LEF and its SS and FF models are also committed under ``views/``
as the views of record (``make views-of-record`` copies them from the final
build). Each carries a first line that names ``make handoff`` as its
generator, and sign-off checks that the committed copies equal the ones just
built, with Liberty figures within 1% or 0.5 ps.

Outline and pins
================

The macro is a rectangle of 394.416 x 303.480 µm (119,698 µm², 1.300:1),
with its core at 1.296 µm from the west and east edges and 1.080 µm from the
south and north edges. The origin is the south-west corner. The 1,113 signal
pins are shapes of 0.024 x 0.400 µm at the edge, and the positions below
are pin centres. The LEF of the hand-off is the reference for each position.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``smp_*`` and ``dec_*``, 46 pins a port on a 0.768 µm pitch (0.720
       µm for port 3), port 0 at the south, from y = 10.380 to 296.316 µm.
       Each port's group
       stands beside the tile that it feeds, ports 0 to 3 in the southern
       half
   * - East
     - M4
     - ``dat_*``, 66 pins a port on a 0.384 µm pitch, port 0 at the south,
       from y = 40.428 to 261.948 µm, beside the SRAM column
   * - North
     - M5
     - ``cfg_in_*`` and ``cfg_out_*`` (68 pins), then ``rst_fabric_n`` and
       ``clk_fabric`` at the east end, on a 0.816 µm pitch from x = 335.916
       to 392.220 µm
   * - South
     - M5
     - ``clk_core`` (x = 1.020 µm), ``rst_core_n`` and ``scan_en`` at the
       west end. ``scan_in`` and ``scan_out`` of the tile chains in four
       groups of 32 below the tile columns, 2.784 µm apart, and the top's own
       chains (bits 64 to 71) at the east end, 0.768 µm apart from
       x = 381.516 to 393.036 µm

The front end should stand against the west edge, because the sample and
decision budgets assume 4 fF loads and short wires.

Layers and power
================

The top routes its signals on M1 to M7 and its supply mesh on M8 and M9,
and each tile uses M1 to M6. The LEF obstructs M1 to M9 over the whole
outline, so the chip routes no signal over the macro and reaches the pins
from outside the outline.

The supply nets are ``VDD`` and ``VSS``. Their pins are the M9 straps of the
macro's mesh, 1.4 µm wide and running north to south from y = 1.071 µm to
302.409 µm (VDD) and 303.030 µm (VSS). Each rail has a strap every 5 µm, and
the two rails stand 2.5 µm apart (78 VDD and 79 VSS straps).

The IR analysis feeds each rail only at bump sites on its M9 straps, and the
chip must supply both rails at those sites. The sites lie on a 19 x 15
array at 20 µm, centred on the die, and every other site carries a 16 µm
pad. The outer pads stand 9.2 µm inside the west and east edges and 3.7 µm
inside the south and north edges. The rails alternate along each column, so
each rail has one bump for each 40 x 40 µm (71 VDD and 72 VSS). Release 1.2
had one for each 50 x 50 µm on a 25 µm array. The analysis feeds each pad
at three points under it on every M9 strap of its rail that it covers,
852 VDD and 648 VSS feed points. Their coordinates stand in the top's sign-off
configuration (``signoff/gvd_top.toml``, ``power.sources``), which ``make
top-bumps`` writes from the floorplan.

The specification allows a static drop of 3% of the supply per rail inside
the macro. Because the drops of the two levels add, it is shared out as
0.75% in each tile and 2.25% in the top's grid, from the feed points to the
tiles' pins and the top's cells. The analysis is at TT (0.70 V) with ideal
supplies at the feed points, so the drop in the package, the bumps and the
chip's grid up to the pads belongs to the chip's budget.

=====  ==============  ===================  ==========
Rail   Tile (0.75%)    Top (2.25%)          Sum (3%)
=====  ==============  ===================  ==========
VDD    0.422%          1.59% (11.1 mV)      2.01%
VSS    0.425%          1.73% (12.1 mV)      2.16%
=====  ==============  ===================  ==========

Both top figures are estimates, because the SRAMs' current comes from their
typical-only model and the assumed 2 mW each. Release 1.2's top read 1.97%
and 1.84% with one bump a rail every 50 µm; the grade draws more current
and feeds each rail at 1.56 times as many points.

Clocks
======

``clk_core`` enters at the south-west corner, where the PLL output lands,
and ``clk_fabric`` at the north-east corner, beside the configuration handler
and the FIFO read sides. The two clocks are asynchronous.

The models give each clock pin its insertion as the path from the pin to the
registers (``max_clock_tree_path`` and ``min_clock_tree_path``, tabled
against the input transition). The chip's tree should balance the macro's
clock pins by these figures, so that the macro's port registers see the edge
together with the chip's registers that talk to them. The table gives the
rising edge at an input transition of 20 ps, and the mean arrival at the
port registers, which the port budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Pin to registers, min to max (model)
     - Arrival at the port register nearest the mean (sign-off)
     - Port registers off the mean, worst (sign-off's clocks check)
   * - clk_core
     - SS
     - 479.7 to 556.0 ps
     - 550.3 ps
     - 18.5 ps, 0 of 380 over 40 ps
   * - clk_core
     - TT
     - 368.9 to 437.7 ps
     - 428.0 ps
     - 16.0 ps, 0 of 380 over 40 ps
   * - clk_core
     - FF
     - 304.4 to 368.7 ps
     - 357.7 ps
     - 14.6 ps, 0 of 380 over 40 ps
   * - clk_fabric
     - SS
     - 307.5 to 327.6 ps
     - 329.6 ps
     - 5.2 ps, 0 of 710 over 125 ps
   * - clk_fabric
     - TT
     - 242.5 to 265.0 ps
     - 261.2 ps
     - 7.2 ps, 0 of 710 over 125 ps
   * - clk_fabric
     - FF
     - 203.4 to 227.7 ps
     - 221.9 ps
     - 10.2 ps, 0 of 710 over 125 ps

Across the hierarchy, the flat timing check (``make flat-timing-top``) of
the same layout gives 591.0 ps of insertion from ``clk_core`` to the latest
register and 59.6 ps of skew, late at SS with the constraints' 5% derates,
against the specification's 650 ps and 120 ps. At SS the minimum period of
``clk_core`` is 797.2 ps inside a tile (the tile's model) and 751.4 ps over
the top's own registers (the top's model), against 800 ps. The top's model
does not carry the tile's figure, so a chip timed with it alone does not
see the tiles' limit, which leaves 2.8 ps. The SS model's minimum period of
``clk_fabric`` is 1,603.8 ps against 2.5 ns. In the shift mode both clocks
run at 10 ns.

Port budgets and constraints
============================

The budgets are the delays outside the macro, counted from the mean clock
arrival at the macro's port registers. Minimum delays are 0, and each input
is driven by a ``BUFx4_ASAP7_75t_R``.

==========  ==========  ========  ========  ======
Ports       Clock       Input     Output    Load
==========  ==========  ========  ========  ======
``smp_*``   clk_core    355 ps              4 fF
``dec_*``   clk_core              400 ps    4 fF
``dat_*``   clk_fabric  1.25 ns   1.25 ns   10 fF
``cfg_*``   clk_fabric  1.375 ns  1.375 ns  10 fF
``scan_*``  shift       2.0 ns    2.0 ns    10 fF
==========  ==========  ========  ========  ======

The scan budgets hold in the shift mode only. In the functional mode
``scan_en`` must be held at 0.

At the chip, the macro is timed by its Liberty models: SS for setup and FF
for hold, as sign-off did, with the chip's SDC. The macro's constraints,
``gvd_top.func.sdc`` for the functional mode and ``gvd_top.shift.sdc`` for
scan shift, are for timing the macro alone from the hand-off netlists
and SPEF. They source the sign-off command's helper (``sdc.tcl``), which
finds the port register nearest the mean clock arrival and passes it to the
port delays as the reference pin. Where that helper is not at hand, the
budgets can be applied against the mean arrivals in the clock table.

The models leave out the constraints' path exceptions that name end points.
The reset pins therefore carry setup and hold arcs to their clocks as if
they were synchronous (at SS, with 20 ps transitions on both pins,
``rst_core_n`` asks for 479 ps of hold at ``clk_core`` when it rises and
491 ps when it falls). Both resets are asynchronous at the pins and enter
through two-flop synchronizers. The chip should bound the wire from each
reset pin to one core period, as the macro's constraints do, and drop the
hold check on it.

Resets
======

Each reset pin is active low and asynchronous, and is synchronized into its
own domain and from there into the other. Each reset must be held low for at
least 8 ``clk_fabric`` cycles (20 ns), and the two may be applied in any
order or overlap. No port takes a transfer while the logic behind it is in
reset, and an access in the first cycle after a reset ends is held off. The
exact edges at which each side takes its first transfer are given in the
Guangxi-VD interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - ``rst_core_n`` alone
     - ``rst_fabric_n`` alone
   * - Tiles, feeders, ``dec_*``
     - Reset. Samples are dropped, the first one taken is at the fourth core
       edge after release, and the tiles refill (18 samples)
     - Keep running, and decisions keep flowing
   * - Coefficients, CTRL, deskew
     - Return to their reset values
     - Keep their values
   * - FIFO and ``dat_*``
     - Both pointers held at 0, so the FIFO empties. A word already offered
       on ``dat_*`` stays until it is taken
     - Both pointers held at 0 and the output register cleared. Writing
       restarts at byte 0 with the first byte decoded after the reset
   * - Overflow flag
     - Cleared
     - Cleared
   * - Configuration
     - A request that needs the core domain during the reset is answered
       with a reset error. A request in flight when the reset starts is
       answered either ok, if its access was made before the reset reached
       the core logic (the reset then undoes a write), or with a reset
       error and no effect. No request is executed after the reset
     - ``cfg_in_ready`` is low from Y4 up to and including F5 and high at
       F6, with Y1 and F1 the first ``clk_fabric`` edges at which the pin
       is sampled low and high (Guangxi-VD interface document, section
       Resets). Outstanding requests and responses are discarded without
       an answer

After either reset the next word offered on ``dat_*`` is one decoded after
both resets have ended. Leaving the shift mode, all registers hold shifted
data, so both resets must be applied before functional use.

Power
=====

Power at TT (0.70 V, 25 C) on the workload of the top's testbench, which
runs all eight ports at full rate, as the top's sign-off reports it:

=========================  ======================  ===================================
Part                       Power                   Basis
=========================  ======================  ===================================
Tiles                      8 x 39.71 = 317.7 mW    The tile's sign-off run on the
                                                   tile workload
SRAMs                      8 x 6.2 = 49.8 mW       Estimate: each SRAM's Liberty power
                                                   on the workload (4.2 mW) plus 2 mW
Top's own cells            15.8 mW                 Clock 4.0, registers 8.2, logic
                                                   3.6 mW
Total                      383.3 mW                Estimate, through the SRAMs' share
=========================  ======================  ===================================

That is about 3.4 W/mm² over the die (estimate). The activity comes from a
simulation without cell delays, so glitch power is left out.

The SRAM model
==============

The SRAM is the kit's ``fakeregfile_64x64`` placeholder. It has a LEF
outline (8.36 x 28.0 µm) and a typical timing view, but no layout and no
slow or fast view. The chip must put a memory with the same footprint, pins
and timing in its place. These results rest on the placeholder:

* Timing through the SRAMs (the FIFO write side on ``clk_core`` and the read
  side on ``clk_fabric``). The constraints derate its typical arcs by 10% for
  the slow and fast corners, so these paths are estimates at SS and FF, and
  so are the corresponding arcs of the macro's models.
* Power and IR drop, which take each SRAM's Liberty power plus the
  specification's 2 mW.
* The GDS, whose SRAM cells are empty, and DRC and LVS, which take the SRAMs
  as black boxes at their LEF pins.

Scan
====

Scan is full, with 72 chains, each within one clock domain. Port bits
``scan_in[8t+c]`` and ``scan_out[8t+c]`` carry chain *c* of tile *t*, bits
64 to 70 the top's ``clk_core`` flops and bit 71 its ``clk_fabric``
flops. In the built netlists a tile chain holds 490 or 491 flops, the top's
core chains 987 or 988 and its fabric chain 870. The scan flop has only an
inverted output, so every stage inverts the shifted data. During shift
``scan_en`` also opens all clock gates through their test enables.

Spare cells
===========

Each tile and the top carry spare cells for metal-only changes, in groups
of eleven placed with the rest of the logic:

* ``TIELOx1``, which drives the group's tie net
* two ``INVx2``, two ``NAND2x1`` and two ``NOR2x1``
* one ``BUFx4``
* one ``AO22x1``, which makes a 2:1 mux with one of the group's inverters
  on its select
* two ``SDFHx1`` scan flops (LVT)

Every input of a group, the flops' clock, data, scan input and scan enable
included, is held low by the group's tie net, and every other output is
open. A change takes a cell by cutting its inputs off the tie net and
wiring them and its output in metal. The spare flops are on no scan chain
and their clock pins are tied low, so a flop brought into use must be
wired to a clock, and scan does not reach it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Level
     - Placement
     - Groups, cells, area
     - Farthest register
   * - Tile
     - a grid of 6 x 8 groups over the core, about 14.5 x 17.0 µm apart
     - 48, 528, 70.7 µm²
     - 18.2 µm
   * - Top
     - 14 groups about 21 µm apart along the feeder strip, 7 in the FIFO
       channel about 42 µm apart, 5 along each of the south and north strips
       about 71 µm apart, and 8 in the channel between the tile rows, about
       44 µm apart and held in place there
     - 39, 429, 57.4 µm²
     - 37.8 µm

The macro therefore holds 8 x 528 + 429 = 4,653 spare cells. The farthest
register is the Manhattan distance from any register of the level to the
nearest spare flop, as the floorplan check measures it on the placed level.
The cells are named by group, region and type: in the top, for example,
``spare_west_0_nand2x1_0`` is the first ``NAND2x1`` of group 0 in the feeder
strip, and ``spare_west_0_tie`` is that group's tie net. The tile's groups
are in region ``core`` (``u_tile3/spare_core_12_bufx4_0``), and the top's
in ``west``, ``east``, ``south``, ``north`` and ``channel``. The netlists and
the GDS of the hand-off hold them.

Known limitations
=================

* The data bytes use the project's own labeling of the points within each
  subset. They do not match the bytes of a Clause 40 transmitter, so the link
  partner must encode with the same labeling.
* The first decisions after a reset are made from all-zero metrics,
  histories and coefficients. They can be wrong until the survivors merge
  and, with adaptation, until the coefficients converge, and they are not
  marked.
* A deskew change while samples flow makes that pair skip or repeat samples
  once, and the decisions around it are not defined. Program deskew with the
  port's samples stopped.
* Samples have no back-pressure. If ``dat_ready`` is held low, decoded words
  are dropped whole once the FIFO is full, and only the sticky overflow flag
  reports it.
* After a core reset each FIFO's write side leaves reset about three
  ``clk_fabric`` and three ``clk_core`` edges after the core logic. At the
  specified clocks the first decoded byte comes later than that, but a much
  slower ``clk_fabric`` would lose the first bytes after a core reset.
* The handler serves one configuration request at a time.
* The SRAM is a placeholder (section The SRAM model).
* The reset pins appear as synchronous inputs in the models (section Port
  budgets and constraints).
* Sign-off's DRC deck ran on its own sample of windows, 234 of the top's
  1,170 and 36 of the tile's 126, and it does not judge the markers in the
  rules that stock blocks also break (15 rules at the top, 11 in the
  tile). ASAP7 has no LVS deck, so LVS traced the metal and vias
  to the cells' pins and extracted no device.
