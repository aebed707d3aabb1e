# Release 1.2: the clipped flag, made by a metal-only ECO on release 1.1's routed tile (plan, section
# Release 1.2). Limits, modes and budgets are the tile's own; design, bench and layout are the ECO's.
include = "signoff/gvd_tile.limits.toml"
design = "designs/gvd_tile_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/gvd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvd_tile.shift.sdc"]

# Port budgets as in the tile's configuration.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the ECO's flops join a chain"

[files]
synth = "build/eco/gvd_tile/synth.v"
def = "build/eco/gvd_tile/final.def"
gds = "build/eco/gvd_tile/final.gds"

# The start is release 1.1's routed and filled tile as make rebuilds it. Every cell keeps its master and
# place; the spares taken change only their connections.
[frozen]
start = "build/gvd_tile/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
# Taken: the spare gates and flops that the ECO wires in (their inputs leave the tie nets, and the flops
# join a clock leaf and chain 5), the read data flop of bit 1, whose data now comes through a spare
# AO22, and the flop after the new flops in chain 5, whose scan input now comes from them.
except = [
    "spare_core_1_sdfhx1_1",
    "spare_core_2_ao22x1_0",
    "spare_core_2_invx2_0",
    "spare_core_2_nand2x1_1",
    "spare_core_2_nor2x1_0",
    "spare_core_2_nor2x1_1",
    "spare_core_2_sdfhx1_0",
    "spare_core_2_sdfhx1_1",
    "spare_core_3_ao22x1_0",
    "spare_core_3_invx2_0",
    "spare_core_3_invx2_1",
    "spare_core_3_nand2x1_1",
    "spare_core_3_nor2x1_0",
    "spare_core_3_nor2x1_1",
    "spare_core_3_sdfhx1_0",
    "spare_core_3_sdfhx1_1",
    "spare_core_4_ao22x1_0",
    "spare_core_4_nand2x1_0",
    "spare_core_4_nor2x1_0",
    "spare_core_4_nor2x1_1",
    "spare_core_4_sdfhx1_1",
    "u_registers.cfg_rdata[1]*",
    "u_output.output_valid*",
]
reason = "release 1.2 is a metal-only ECO on release 1.1's tile; the cells under except are the ECO's own"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO plan allows 250 (plan, section Release 1.2).
[[goal]]
figure = "nets_rerouted"
max = 250

# Release 1.1's goals stand.
[[goal]]
figure = "synth_cells"
max = 51000

[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "die_area_um2"
max = 12136.0
