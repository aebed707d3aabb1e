include = "signoff/gvd_tile.limits.toml"
design = "designs/gvd_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/gvd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvd_tile.shift.sdc"]

# Port budgets of the tile, taken from the top's strips: each input leaves a top register beside the
# tile's pins (240 ps outside the tile), each data output crosses up to four tile widths to its next
# register (565 ps outside), and the scan outputs feed the top's chains beside the pins (500 ps). Scan is
# timed with 2.5 ns in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.565]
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

# The 1.25 GHz grade of release 2.0 (plan, section The 1.25 GHz grade): 4.6 pJ a decoded bit at TT on
# the workload, and an outline at most 5% over release 1.1's 12,136 um2, inside the limit's 14,444.
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "die_area_um2"
max = 12740.0

[[goal]]
figure = "bench_port_bits_per_cycle"
min = 8.0
