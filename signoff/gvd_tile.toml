include = "signoff/gvd_tile.limits.toml"
design = "designs/gvd_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/gvd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvd_tile.shift.sdc"]

# Port budgets of the tile, taken from the top's strips: each input leaves a top register beside the
# tile's pins (240 ps outside the tile), each output crosses up to four tile widths to its next
# register (500 ps outside). Scan is timed in shift only.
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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[files]
synth = "build/gvd_tile/synth.v"
def = "build/gvd_tile/final.def"
gds = "build/gvd_tile/final.gds"

# Release 1.1 recovers cells and power at the same function and clock (plan, section Size and the
# sizing parameter): a fifth fewer synthesized cells than release 1.0's 63,784, and the power at TT on
# the workload from 46.41 mW to 40 mW.
[[goal]]
figure = "synth_cells"
max = 51000

[[goal]]
figure = "power_mw"
max = 40.0

# The outline of release 1.1 at 66% from its cell area (88.128 x 137.700 um), below the limit's 14,444.
[[goal]]
figure = "die_area_um2"
max = 12136.0
