# FLOORPLAN
# Cells, taps and repair over the core. The routed one-tap tile grew by 1.084 from the scan netlist
# (9,220 um2 from 8,508 um2), so the core is sized with a growth of 1.08.
set floorplan_utilization 0.66
set floorplan_growth 1.08

# The top places two rows of four tiles in a 1.3:1 die. Its strips, core margins included, and the
# gaps between the tiles fix the tile's aspect: the feeders' strip in the west, one SRAM column and
# its FIFO channel in the east, and the bus strips of 9.18 um north and south.
set top_layout {
    aspect 1.3 columns 4 rows 2 column_gap 0.864 row_gap 2.16
    west 15.984 east 14.256 north 9.18 south 9.18
}
set core_margins {left 0.432 right 0.432 bottom 1.08 top 0.54}
set pin_layer M5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Straps a pair every 5.4 um. At 10.8 um, with M1 rails alone, sign-off read a static drop of 2.17% on
# VDD and 1.94% on VSS, against the tile's share of 0.75%, half of it along the rails between straps.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layers {M5 M6}
set strap_width {M5 0.12 M6 0.288}
set strap_spacing {M5 0.072 M6 0.096}
set strap_pitch {M5 5.4 M6 5.4}

# PLACEMENT
# Repair keeps the synthesis bar on cells; flops stay LVT scan flops and clock gates stay off SLVT.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDFL*_ASAP7*
    SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_SL ICGx*_ASAP7_75t_SL
}
# Repair may take SLVT where it gains; the cells with most slack then go back to LVT until the
# share is under the specification's 35%.
set slvt_share 0.33
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.72
set place_seed 1
set scan_chains 8
# Spare groups of about 1.5 um2 on a grid of 13.5 x 16.4 um, about 1% of the tile's cell area (6 x 8
# groups in release 1.1's tile). No register is more than 20 um (Manhattan) from a spare flop.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
    INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2
}
set spare_pitch {core {13.5 16.4}}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 40

# REPAIR
set effort high
set slew_margin 10
set cap_margin 10
set setup_margin 12
set hold_margin 15

# Placement and repair price the switching power of random inputs (power at TT on the workload 40.58 to
# 39.71 mW). Without a setup margin they spent the slack on it, and the routed tile kept only 6.5 ps
# (run record Tile area and power recovery). At 800 ps a margin of 20 ps left +27.7 ps in sign-off and
# 3,779 repair buffers drawing 5.2 mW; 12 ps leaves less of both (run record The 1.25 GHz grade).
set power_driven 1

# POWER RECOVERY
# On the routed tile, cells go to their slower Vt while the worst setup slack stays above this
# (recover_vt in flow/common/recover.tcl). At 12 ps the tile read 46.05 mW at TT on the workload against the
# goal of 46.0 mW, and sign-off's setup slack was 5.8 ps above the flow's.
set vt_recovery_keep 5

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25
set route_iterations 64

# FINAL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
