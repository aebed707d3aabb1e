# FLOORPLAN
# Utilization counts the top's cells, every tile's cells and the SRAMs over the top's core. The
# growth from the scan netlist to the placed and repaired top, and the area of its taps and endcaps,
# are entered from the last placed run (the grade's: 4,529.5 um2 of cells from 4,077.7, and 142.9 um2).
# The taps were first estimated over whole rows at 321 um2, which made the grade's die one row pair too
# tall for its goal.
set floorplan_utilization 0.62
set floorplan_growth 1.11
set floorplan_taps 142.9
set floorplan_aspect 1.3

# Tiles and SRAMs are found by master; the port of each is the number in its instance name.
set tile_master gvd_tile
set sram_master fakeregfile_128x64
set feeder_pattern {u_feeder*}
set feeder_rows {2 1}                   ;# rows of registers, then free rows, in each feeder's band

# Every net between the west strip and the rest of the top runs along the north and south strips,
# since the tiles block M2 to M6. In the routed top with 11.34 um strips the worst cut across a strip
# (south, beside the feeders) held 220 wires on M4 and M6 against 413 tracks there, and the strips held
# 10% of cells. At 8.1 um the same cut holds 181 wires against 294 tracks.
# The feeders sit at 80% in their strip. With release 1.1's smaller tiles the strips' share of the die
# grew, and at 70% the feeders' strip set a die of 61.1%; at 80% the north strip is at its 8.1 um and the
# routed top reaches 62.2% with no router violation (run record Tile area and power recovery).
# The gap between the tile rows keeps tapped rows for repeaters of the nets that cross the array on M7:
# unrepeated, a 350 um crossing reached 561 ps of slew against the 320 ps limit. At 2.16 um its west end,
# where agents and repeaters meet the feeders' strip, and the corners where the feeders' buses turn
# into the outer strips left 46 gcell edges over capacity after repair. A channel of 3.24 um takes
# those of the channel away; outer strips of 8.64 um, the most that the die's goal leaves, keep a few
# edges one track over at the corners and beside the tiles' pins (run record The 1.25 GHz grade).
# The eight SRAMs stand in one column, 225 um tall in a die of about 296 um, with their pins facing
# the FIFO channel beside the tiles. Two columns side by side left 8.5 um more of east strip, which
# held the top at 58.5% utilization.
# The deep-FIFO derivative is a drop-in for release 2.0, so the outline is fixed at 2.0's and the east
# pins stay over the span that 2.0's eight 28 um SRAMs took, each port's 66 pins in its own 28.08 um.
# The 33.6 um SRAMs stand in one column of 269.2 um, centred on the tile rows as before.
set top_layout {
    columns 4 rows 2 column_gap 0.864 row_gap 3.24
    sram_columns 1 sram_gap 4.32 sram_channel 3.456 sram_row_gap 0.04
    feeder_density 0.80 strip_min 8.64
    outline_width 394.416 outline_height 303.480
    east_pins_low 38.880 east_pins_high 263.520
}
set core_margins {left 1.296 right 1.296 bottom 1.08 top 1.08}
set macro_halo {0.432 0.54}
# M5 kept clear over each SRAM's pin edge, in um outside and inside it: the two M5 tracks nearest the
# pins, so that the vias of the pins' wires stand west of the array.
set sram_pin_keepout {outside 0.048 inside 0.036}
set pin_layers {horizontal M4 vertical M5}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# M1 rails and M5/M6 straps serve the strips; M7 crosses the tiles onto their M6 pins; M8 and M9 are
# the mesh, whose M9 straps carry the bump sites. The SRAMs get a mesh of their own from M5 to M7.
# M8 and M9 carry no signals, so their straps take 56% of each layer. Straps of 1 um and wider need
# 1 um to the other rail's over a long run, so 1.4 um straps on a 5 um pitch leave 1.1 um.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_width {M5 0.12 M6 0.288 M7 0.544 M8 1.4 M9 1.4}
set strap_spacing {M5 0.072 M6 0.096}
set strap_pitch {M5 10.8 M6 10.8 M7 10.8 M8 5.0 M9 5.0}
set sram_straps {
    M5 {width 0.408 spacing 0.672 pitch 2.16}
    M6 {width 0.288 spacing 0.096 pitch 2.16}
    M7 {width 0.544 spacing 0.544 pitch 4.32}
}
set cut_pitch {M6 0.078 M7 0.078 M8 0.114}
# Each bump stands on a 16 um pad that lands on every M9 strap of its rail
# beneath it. With whole columns of one rail, the SRAM column (6.2 mW an SRAM: its Liberty power on the
# workload and the 2 mW that sign-off adds) stood 42 um east of the nearest VDD column and read 2.51%
# of VDD drop; with the rails alternating in every column and pads out to the edges, 1.91%.
# At 800 ps the top draws about 440 mW, which scales release 1.1's 1.97% of VDD drop to about 2.27%, over
# the top's share of 2.25%, so each rail gets one bump every 40 x 40 um, 1.56 times as many feed points.
set bump_pitch 40
set bump_pad 16
set bump_layer M9

# PLACEMENT
# Repair keeps the synthesis bar on cells; flops stay LVT scan flops and clock gates stay off SLVT.
# Repair may size into SLVT and buffer with it, since the top's long strip wires need the speed; the
# share is then held under the specification's 35%.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDFL*_ASAP7*
    SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_SL ICGx*_ASAP7_75t_SL
}
set slvt_share 0.33
set port_buffer BUFx2_ASAP7_75t_R
# The feeders' strip is wider than they need at 80%, so a lower target spreads them over it: at 0.85
# the port-0 feeder packed to 92% at the south-west corner, where the buses of the south row turn.
set place_density 0.70
set place_seed 1
set scan_chains 8
# Spare groups as in the tile, 1% of the top's own cell area, densest in the feeder strip, which holds
# most of the top's registers, then in the FIFO channel, along the bus strips and in the channel between
# the tile rows, where the placer puts some agent, reset and configuration registers. The channel's
# groups are held in place while the legalizer moves its other cells: left free in the narrower die of
# release 1.1, they were pushed up to 40 um along the channel, and a configuration register lay 55 um
# from the nearest spare flop. At 40 um and held they reach every register within 38 um; global routing
# then leaves gcell edges over capacity at the channel's west end, which the router clears. At 64 um
# and held, a tile's scan output took a 594 um detour round the north-west corner and missed the
# functional period by 250 ps.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
    INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2
}
set spare_pitch {west {14 20} east {4 40} south {64 6} north {64 6} channel {40 2}}
set spare_firm {channel}
set scan_hook $::env(LEVEL_DIR)/scan.tcl
# Seven core chains and one fabric chain, as the shift constraints time them.
set scan_chain_ports {clk_core {64 65 66 67 68 69 70} clk_fabric {71}}

# CLOCK TREE
# The clock crosses up to 800 um of strips from its corner, so the tree may use the largest LVT buffers.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
# Sign-off holds the registers on port paths within 40 ps of the mean arrival (5% of the 800 ps core
# period): with a skew goal of 40 ps the feeders' input registers came 55 ps late, and with 20 ps the
# whole tree grew past the 650 ps insertion limit.
set cts_max_skew 30
set cts_hook $::env(LEVEL_DIR)/cts.tcl

# REPAIR
# Sign-off's extraction found 12 pins over the 320 ps slew limit on long strip nets after repair with a
# 10% margin, so the top keeps a wider one.
set slew_margin 25
set cap_margin 20
set setup_margin 0
set hold_margin 10

# POWER RECOVERY
# The top's cells keep the Vt that repair gave them.

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# M2 and M3 keep a quarter of their tracks for the cells' pin access in the strips. Above them the strips
# and the channel carry only wires and vias, so a reserve of 15% serves; with 25% on every layer the
# strips' corners and the rows of registers beside the tiles' pins stayed one track over capacity.
set route_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64

# FINAL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
