include = "signoff/gvd_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/gvd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvd_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/cells/fakeregfile_64x64.sv"]

[[macro]]
name = "gvd_tile"
lef = "build/gvd_tile/final/gvd_tile.lef"
gds = "build/gvd_tile/final/gvd_tile.gds"
lib = { slow = "build/gvd_tile/final/gvd_tile_ss.lib", typical = "build/gvd_tile/final/gvd_tile_tt.lib", fast = "build/gvd_tile/final/gvd_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, in the tiles and at the top"

# Ports outside the modes in which the specification budgets them. In the functional mode the scan
# ports carry no data and keep a token delay of 50 ps, and in shift the functional ports keep their
# budgets. Clocks and resets take the specification's driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dat_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# Crossings between clk_core and clk_fabric. In shift the pin resets' first stages are scan flops
# with a live scan mux, so the reset scheme is judged in the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each pin reset enters its own domain through the first stage of a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are stages of the scan chains; the functional mode judges them"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en is timed from clk_core and changes only between shift and capture, while both clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_fifo*.write_gray*",
    "u_fifo*.read_gray*",
    "u_cfg_handler.request_toggle*",
    "u_agent*.acknowledge_toggle*",
    "u_reset_ctrl.u_core_sync.rst_out_n*",
    "u_reset_ctrl.u_fabric_sync.rst_out_n*",
    "u_reset_ctrl.u_core_to_fabric.rst_out_n*",
    "u_reset_ctrl.u_fabric_to_core.rst_out_n*",
]
reason = "Gray-coded FIFO word pointers, the configuration request and acknowledge toggles, and each domain's synchronized reset into the other domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_handler.request_word*", "u_agent*.response_status*", "u_agent*.response_data*"]
reason = "the broadcast request word and each agent's response word are held across their handshake and loaded only after the synchronized toggle"

# The top's drop is analysed from its bumps, one a rail every 50 um, VDD and VSS half a pitch apart, each
# a 16 um pad on the M9 straps of its rail beneath it (make top-bumps, for the present outline).
[power]
# Feed points below are written by scripts/bump_sources.py from the floorplan's bump step.
sources.VDD = [
    ["M9", 15.046, 20.935], ["M9", 15.046, 23.960], ["M9", 15.046, 26.985], ["M9", 20.046, 16.330],
    ["M9", 20.046, 23.960], ["M9", 20.046, 31.590], ["M9", 25.046, 16.392], ["M9", 25.046, 23.960],
    ["M9", 25.046, 31.528], ["M9", 30.046, 21.444], ["M9", 30.046, 23.960], ["M9", 30.046, 26.476],
    ["M9", 15.046, 70.935], ["M9", 15.046, 73.960], ["M9", 15.046, 76.985], ["M9", 20.046, 66.330],
    ["M9", 20.046, 73.960], ["M9", 20.046, 81.590], ["M9", 25.046, 66.392], ["M9", 25.046, 73.960],
    ["M9", 25.046, 81.528], ["M9", 30.046, 71.444], ["M9", 30.046, 73.960], ["M9", 30.046, 76.476],
    ["M9", 15.046, 120.935], ["M9", 15.046, 123.960], ["M9", 15.046, 126.985], ["M9", 20.046, 116.330],
    ["M9", 20.046, 123.960], ["M9", 20.046, 131.590], ["M9", 25.046, 116.392], ["M9", 25.046, 123.960],
    ["M9", 25.046, 131.528], ["M9", 30.046, 121.444], ["M9", 30.046, 123.960], ["M9", 30.046, 126.476],
    ["M9", 15.046, 170.935], ["M9", 15.046, 173.960], ["M9", 15.046, 176.985], ["M9", 20.046, 166.330],
    ["M9", 20.046, 173.960], ["M9", 20.046, 181.590], ["M9", 25.046, 166.392], ["M9", 25.046, 173.960],
    ["M9", 25.046, 181.528], ["M9", 30.046, 171.444], ["M9", 30.046, 173.960], ["M9", 30.046, 176.476],
    ["M9", 15.046, 220.935], ["M9", 15.046, 223.960], ["M9", 15.046, 226.985], ["M9", 20.046, 216.330],
    ["M9", 20.046, 223.960], ["M9", 20.046, 231.590], ["M9", 25.046, 216.392], ["M9", 25.046, 223.960],
    ["M9", 25.046, 231.528], ["M9", 30.046, 221.444], ["M9", 30.046, 223.960], ["M9", 30.046, 226.476],
    ["M9", 15.046, 270.935], ["M9", 15.046, 273.960], ["M9", 15.046, 276.985], ["M9", 20.046, 266.330],
    ["M9", 20.046, 273.960], ["M9", 20.046, 281.590], ["M9", 25.046, 266.392], ["M9", 25.046, 273.960],
    ["M9", 25.046, 281.528], ["M9", 30.046, 271.444], ["M9", 30.046, 273.960], ["M9", 30.046, 276.476],
    ["M9", 65.046, 20.935], ["M9", 65.046, 23.960], ["M9", 65.046, 26.985], ["M9", 70.046, 16.330],
    ["M9", 70.046, 23.960], ["M9", 70.046, 31.590], ["M9", 75.046, 16.392], ["M9", 75.046, 23.960],
    ["M9", 75.046, 31.528], ["M9", 80.046, 21.444], ["M9", 80.046, 23.960], ["M9", 80.046, 26.476],
    ["M9", 65.046, 70.935], ["M9", 65.046, 73.960], ["M9", 65.046, 76.985], ["M9", 70.046, 66.330],
    ["M9", 70.046, 73.960], ["M9", 70.046, 81.590], ["M9", 75.046, 66.392], ["M9", 75.046, 73.960],
    ["M9", 75.046, 81.528], ["M9", 80.046, 71.444], ["M9", 80.046, 73.960], ["M9", 80.046, 76.476],
    ["M9", 65.046, 120.935], ["M9", 65.046, 123.960], ["M9", 65.046, 126.985], ["M9", 70.046, 116.330],
    ["M9", 70.046, 123.960], ["M9", 70.046, 131.590], ["M9", 75.046, 116.392], ["M9", 75.046, 123.960],
    ["M9", 75.046, 131.528], ["M9", 80.046, 121.444], ["M9", 80.046, 123.960], ["M9", 80.046, 126.476],
    ["M9", 65.046, 170.935], ["M9", 65.046, 173.960], ["M9", 65.046, 176.985], ["M9", 70.046, 166.330],
    ["M9", 70.046, 173.960], ["M9", 70.046, 181.590], ["M9", 75.046, 166.392], ["M9", 75.046, 173.960],
    ["M9", 75.046, 181.528], ["M9", 80.046, 171.444], ["M9", 80.046, 173.960], ["M9", 80.046, 176.476],
    ["M9", 65.046, 220.935], ["M9", 65.046, 223.960], ["M9", 65.046, 226.985], ["M9", 70.046, 216.330],
    ["M9", 70.046, 223.960], ["M9", 70.046, 231.590], ["M9", 75.046, 216.392], ["M9", 75.046, 223.960],
    ["M9", 75.046, 231.528], ["M9", 80.046, 221.444], ["M9", 80.046, 223.960], ["M9", 80.046, 226.476],
    ["M9", 65.046, 270.935], ["M9", 65.046, 273.960], ["M9", 65.046, 276.985], ["M9", 70.046, 266.330],
    ["M9", 70.046, 273.960], ["M9", 70.046, 281.590], ["M9", 75.046, 266.392], ["M9", 75.046, 273.960],
    ["M9", 75.046, 281.528], ["M9", 80.046, 271.444], ["M9", 80.046, 273.960], ["M9", 80.046, 276.476],
    ["M9", 115.046, 20.935], ["M9", 115.046, 23.960], ["M9", 115.046, 26.985], ["M9", 120.046, 16.330],
    ["M9", 120.046, 23.960], ["M9", 120.046, 31.590], ["M9", 125.046, 16.392], ["M9", 125.046, 23.960],
    ["M9", 125.046, 31.528], ["M9", 130.046, 21.444], ["M9", 130.046, 23.960], ["M9", 130.046, 26.476],
    ["M9", 115.046, 70.935], ["M9", 115.046, 73.960], ["M9", 115.046, 76.985], ["M9", 120.046, 66.330],
    ["M9", 120.046, 73.960], ["M9", 120.046, 81.590], ["M9", 125.046, 66.392], ["M9", 125.046, 73.960],
    ["M9", 125.046, 81.528], ["M9", 130.046, 71.444], ["M9", 130.046, 73.960], ["M9", 130.046, 76.476],
    ["M9", 115.046, 120.935], ["M9", 115.046, 123.960], ["M9", 115.046, 126.985], ["M9", 120.046, 116.330],
    ["M9", 120.046, 123.960], ["M9", 120.046, 131.590], ["M9", 125.046, 116.392], ["M9", 125.046, 123.960],
    ["M9", 125.046, 131.528], ["M9", 130.046, 121.444], ["M9", 130.046, 123.960], ["M9", 130.046, 126.476],
    ["M9", 115.046, 170.935], ["M9", 115.046, 173.960], ["M9", 115.046, 176.985], ["M9", 120.046, 166.330],
    ["M9", 120.046, 173.960], ["M9", 120.046, 181.590], ["M9", 125.046, 166.392], ["M9", 125.046, 173.960],
    ["M9", 125.046, 181.528], ["M9", 130.046, 171.444], ["M9", 130.046, 173.960], ["M9", 130.046, 176.476],
    ["M9", 115.046, 220.935], ["M9", 115.046, 223.960], ["M9", 115.046, 226.985], ["M9", 120.046, 216.330],
    ["M9", 120.046, 223.960], ["M9", 120.046, 231.590], ["M9", 125.046, 216.392], ["M9", 125.046, 223.960],
    ["M9", 125.046, 231.528], ["M9", 130.046, 221.444], ["M9", 130.046, 223.960], ["M9", 130.046, 226.476],
    ["M9", 115.046, 270.935], ["M9", 115.046, 273.960], ["M9", 115.046, 276.985], ["M9", 120.046, 266.330],
    ["M9", 120.046, 273.960], ["M9", 120.046, 281.590], ["M9", 125.046, 266.392], ["M9", 125.046, 273.960],
    ["M9", 125.046, 281.528], ["M9", 130.046, 271.444], ["M9", 130.046, 273.960], ["M9", 130.046, 276.476],
    ["M9", 165.046, 20.935], ["M9", 165.046, 23.960], ["M9", 165.046, 26.985], ["M9", 170.046, 16.330],
    ["M9", 170.046, 23.960], ["M9", 170.046, 31.590], ["M9", 175.046, 16.392], ["M9", 175.046, 23.960],
    ["M9", 175.046, 31.528], ["M9", 180.046, 21.444], ["M9", 180.046, 23.960], ["M9", 180.046, 26.476],
    ["M9", 165.046, 70.935], ["M9", 165.046, 73.960], ["M9", 165.046, 76.985], ["M9", 170.046, 66.330],
    ["M9", 170.046, 73.960], ["M9", 170.046, 81.590], ["M9", 175.046, 66.392], ["M9", 175.046, 73.960],
    ["M9", 175.046, 81.528], ["M9", 180.046, 71.444], ["M9", 180.046, 73.960], ["M9", 180.046, 76.476],
    ["M9", 165.046, 120.935], ["M9", 165.046, 123.960], ["M9", 165.046, 126.985], ["M9", 170.046, 116.330],
    ["M9", 170.046, 123.960], ["M9", 170.046, 131.590], ["M9", 175.046, 116.392], ["M9", 175.046, 123.960],
    ["M9", 175.046, 131.528], ["M9", 180.046, 121.444], ["M9", 180.046, 123.960], ["M9", 180.046, 126.476],
    ["M9", 165.046, 170.935], ["M9", 165.046, 173.960], ["M9", 165.046, 176.985], ["M9", 170.046, 166.330],
    ["M9", 170.046, 173.960], ["M9", 170.046, 181.590], ["M9", 175.046, 166.392], ["M9", 175.046, 173.960],
    ["M9", 175.046, 181.528], ["M9", 180.046, 171.444], ["M9", 180.046, 173.960], ["M9", 180.046, 176.476],
    ["M9", 165.046, 220.935], ["M9", 165.046, 223.960], ["M9", 165.046, 226.985], ["M9", 170.046, 216.330],
    ["M9", 170.046, 223.960], ["M9", 170.046, 231.590], ["M9", 175.046, 216.392], ["M9", 175.046, 223.960],
    ["M9", 175.046, 231.528], ["M9", 180.046, 221.444], ["M9", 180.046, 223.960], ["M9", 180.046, 226.476],
    ["M9", 165.046, 270.935], ["M9", 165.046, 273.960], ["M9", 165.046, 276.985], ["M9", 170.046, 266.330],
    ["M9", 170.046, 273.960], ["M9", 170.046, 281.590], ["M9", 175.046, 266.392], ["M9", 175.046, 273.960],
    ["M9", 175.046, 281.528], ["M9", 180.046, 271.444], ["M9", 180.046, 273.960], ["M9", 180.046, 276.476],
    ["M9", 215.046, 20.935], ["M9", 215.046, 23.960], ["M9", 215.046, 26.985], ["M9", 220.046, 16.330],
    ["M9", 220.046, 23.960], ["M9", 220.046, 31.590], ["M9", 225.046, 16.392], ["M9", 225.046, 23.960],
    ["M9", 225.046, 31.528], ["M9", 230.046, 21.444], ["M9", 230.046, 23.960], ["M9", 230.046, 26.476],
    ["M9", 215.046, 70.935], ["M9", 215.046, 73.960], ["M9", 215.046, 76.985], ["M9", 220.046, 66.330],
    ["M9", 220.046, 73.960], ["M9", 220.046, 81.590], ["M9", 225.046, 66.392], ["M9", 225.046, 73.960],
    ["M9", 225.046, 81.528], ["M9", 230.046, 71.444], ["M9", 230.046, 73.960], ["M9", 230.046, 76.476],
    ["M9", 215.046, 120.935], ["M9", 215.046, 123.960], ["M9", 215.046, 126.985], ["M9", 220.046, 116.330],
    ["M9", 220.046, 123.960], ["M9", 220.046, 131.590], ["M9", 225.046, 116.392], ["M9", 225.046, 123.960],
    ["M9", 225.046, 131.528], ["M9", 230.046, 121.444], ["M9", 230.046, 123.960], ["M9", 230.046, 126.476],
    ["M9", 215.046, 170.935], ["M9", 215.046, 173.960], ["M9", 215.046, 176.985], ["M9", 220.046, 166.330],
    ["M9", 220.046, 173.960], ["M9", 220.046, 181.590], ["M9", 225.046, 166.392], ["M9", 225.046, 173.960],
    ["M9", 225.046, 181.528], ["M9", 230.046, 171.444], ["M9", 230.046, 173.960], ["M9", 230.046, 176.476],
    ["M9", 215.046, 220.935], ["M9", 215.046, 223.960], ["M9", 215.046, 226.985], ["M9", 220.046, 216.330],
    ["M9", 220.046, 223.960], ["M9", 220.046, 231.590], ["M9", 225.046, 216.392], ["M9", 225.046, 223.960],
    ["M9", 225.046, 231.528], ["M9", 230.046, 221.444], ["M9", 230.046, 223.960], ["M9", 230.046, 226.476],
    ["M9", 215.046, 270.935], ["M9", 215.046, 273.960], ["M9", 215.046, 276.985], ["M9", 220.046, 266.330],
    ["M9", 220.046, 273.960], ["M9", 220.046, 281.590], ["M9", 225.046, 266.392], ["M9", 225.046, 273.960],
    ["M9", 225.046, 281.528], ["M9", 230.046, 271.444], ["M9", 230.046, 273.960], ["M9", 230.046, 276.476],
    ["M9", 265.046, 20.935], ["M9", 265.046, 23.960], ["M9", 265.046, 26.985], ["M9", 270.046, 16.330],
    ["M9", 270.046, 23.960], ["M9", 270.046, 31.590], ["M9", 275.046, 16.392], ["M9", 275.046, 23.960],
    ["M9", 275.046, 31.528], ["M9", 280.046, 21.444], ["M9", 280.046, 23.960], ["M9", 280.046, 26.476],
    ["M9", 265.046, 70.935], ["M9", 265.046, 73.960], ["M9", 265.046, 76.985], ["M9", 270.046, 66.330],
    ["M9", 270.046, 73.960], ["M9", 270.046, 81.590], ["M9", 275.046, 66.392], ["M9", 275.046, 73.960],
    ["M9", 275.046, 81.528], ["M9", 280.046, 71.444], ["M9", 280.046, 73.960], ["M9", 280.046, 76.476],
    ["M9", 265.046, 120.935], ["M9", 265.046, 123.960], ["M9", 265.046, 126.985], ["M9", 270.046, 116.330],
    ["M9", 270.046, 123.960], ["M9", 270.046, 131.590], ["M9", 275.046, 116.392], ["M9", 275.046, 123.960],
    ["M9", 275.046, 131.528], ["M9", 280.046, 121.444], ["M9", 280.046, 123.960], ["M9", 280.046, 126.476],
    ["M9", 265.046, 170.935], ["M9", 265.046, 173.960], ["M9", 265.046, 176.985], ["M9", 270.046, 166.330],
    ["M9", 270.046, 173.960], ["M9", 270.046, 181.590], ["M9", 275.046, 166.392], ["M9", 275.046, 173.960],
    ["M9", 275.046, 181.528], ["M9", 280.046, 171.444], ["M9", 280.046, 173.960], ["M9", 280.046, 176.476],
    ["M9", 265.046, 220.935], ["M9", 265.046, 223.960], ["M9", 265.046, 226.985], ["M9", 270.046, 216.330],
    ["M9", 270.046, 223.960], ["M9", 270.046, 231.590], ["M9", 275.046, 216.392], ["M9", 275.046, 223.960],
    ["M9", 275.046, 231.528], ["M9", 280.046, 221.444], ["M9", 280.046, 223.960], ["M9", 280.046, 226.476],
    ["M9", 265.046, 270.935], ["M9", 265.046, 273.960], ["M9", 265.046, 276.985], ["M9", 270.046, 266.330],
    ["M9", 270.046, 273.960], ["M9", 270.046, 281.590], ["M9", 275.046, 266.392], ["M9", 275.046, 273.960],
    ["M9", 275.046, 281.528], ["M9", 280.046, 271.444], ["M9", 280.046, 273.960], ["M9", 280.046, 276.476],
    ["M9", 315.046, 20.935], ["M9", 315.046, 23.960], ["M9", 315.046, 26.985], ["M9", 320.046, 16.330],
    ["M9", 320.046, 23.960], ["M9", 320.046, 31.590], ["M9", 325.046, 16.392], ["M9", 325.046, 23.960],
    ["M9", 325.046, 31.528], ["M9", 330.046, 21.444], ["M9", 330.046, 23.960], ["M9", 330.046, 26.476],
    ["M9", 315.046, 70.935], ["M9", 315.046, 73.960], ["M9", 315.046, 76.985], ["M9", 320.046, 66.330],
    ["M9", 320.046, 73.960], ["M9", 320.046, 81.590], ["M9", 325.046, 66.392], ["M9", 325.046, 73.960],
    ["M9", 325.046, 81.528], ["M9", 330.046, 71.444], ["M9", 330.046, 73.960], ["M9", 330.046, 76.476],
    ["M9", 315.046, 120.935], ["M9", 315.046, 123.960], ["M9", 315.046, 126.985], ["M9", 320.046, 116.330],
    ["M9", 320.046, 123.960], ["M9", 320.046, 131.590], ["M9", 325.046, 116.392], ["M9", 325.046, 123.960],
    ["M9", 325.046, 131.528], ["M9", 330.046, 121.444], ["M9", 330.046, 123.960], ["M9", 330.046, 126.476],
    ["M9", 315.046, 170.935], ["M9", 315.046, 173.960], ["M9", 315.046, 176.985], ["M9", 320.046, 166.330],
    ["M9", 320.046, 173.960], ["M9", 320.046, 181.590], ["M9", 325.046, 166.392], ["M9", 325.046, 173.960],
    ["M9", 325.046, 181.528], ["M9", 330.046, 171.444], ["M9", 330.046, 173.960], ["M9", 330.046, 176.476],
    ["M9", 315.046, 220.935], ["M9", 315.046, 223.960], ["M9", 315.046, 226.985], ["M9", 320.046, 216.330],
    ["M9", 320.046, 223.960], ["M9", 320.046, 231.590], ["M9", 325.046, 216.392], ["M9", 325.046, 223.960],
    ["M9", 325.046, 231.528], ["M9", 330.046, 221.444], ["M9", 330.046, 223.960], ["M9", 330.046, 226.476],
    ["M9", 315.046, 270.935], ["M9", 315.046, 273.960], ["M9", 315.046, 276.985], ["M9", 320.046, 266.330],
    ["M9", 320.046, 273.960], ["M9", 320.046, 281.590], ["M9", 325.046, 266.392], ["M9", 325.046, 273.960],
    ["M9", 325.046, 281.528], ["M9", 330.046, 271.444], ["M9", 330.046, 273.960], ["M9", 330.046, 276.476],
    ["M9", 365.046, 20.935], ["M9", 365.046, 23.960], ["M9", 365.046, 26.985], ["M9", 370.046, 16.330],
    ["M9", 370.046, 23.960], ["M9", 370.046, 31.590], ["M9", 375.046, 16.392], ["M9", 375.046, 23.960],
    ["M9", 375.046, 31.528], ["M9", 380.046, 21.444], ["M9", 380.046, 23.960], ["M9", 380.046, 26.476],
    ["M9", 365.046, 70.935], ["M9", 365.046, 73.960], ["M9", 365.046, 76.985], ["M9", 370.046, 66.330],
    ["M9", 370.046, 73.960], ["M9", 370.046, 81.590], ["M9", 375.046, 66.392], ["M9", 375.046, 73.960],
    ["M9", 375.046, 81.528], ["M9", 380.046, 71.444], ["M9", 380.046, 73.960], ["M9", 380.046, 76.476],
    ["M9", 365.046, 120.935], ["M9", 365.046, 123.960], ["M9", 365.046, 126.985], ["M9", 370.046, 116.330],
    ["M9", 370.046, 123.960], ["M9", 370.046, 131.590], ["M9", 375.046, 116.392], ["M9", 375.046, 123.960],
    ["M9", 375.046, 131.528], ["M9", 380.046, 121.444], ["M9", 380.046, 123.960], ["M9", 380.046, 126.476],
    ["M9", 365.046, 170.935], ["M9", 365.046, 173.960], ["M9", 365.046, 176.985], ["M9", 370.046, 166.330],
    ["M9", 370.046, 173.960], ["M9", 370.046, 181.590], ["M9", 375.046, 166.392], ["M9", 375.046, 173.960],
    ["M9", 375.046, 181.528], ["M9", 380.046, 171.444], ["M9", 380.046, 173.960], ["M9", 380.046, 176.476],
    ["M9", 365.046, 220.935], ["M9", 365.046, 223.960], ["M9", 365.046, 226.985], ["M9", 370.046, 216.330],
    ["M9", 370.046, 223.960], ["M9", 370.046, 231.590], ["M9", 375.046, 216.392], ["M9", 375.046, 223.960],
    ["M9", 375.046, 231.528], ["M9", 380.046, 221.444], ["M9", 380.046, 223.960], ["M9", 380.046, 226.476],
    ["M9", 365.046, 270.935], ["M9", 365.046, 273.960], ["M9", 365.046, 276.985], ["M9", 370.046, 266.330],
    ["M9", 370.046, 273.960], ["M9", 370.046, 281.590], ["M9", 375.046, 266.392], ["M9", 375.046, 273.960],
    ["M9", 375.046, 281.528], ["M9", 380.046, 271.444], ["M9", 380.046, 273.960], ["M9", 380.046, 276.476],
]
sources.VSS = [
    ["M9", 42.546, 42.641], ["M9", 42.546, 48.960], ["M9", 42.546, 55.279], ["M9", 47.546, 40.961],
    ["M9", 47.546, 48.960], ["M9", 47.546, 56.959], ["M9", 52.546, 42.791], ["M9", 52.546, 48.960],
    ["M9", 52.546, 55.129], ["M9", 42.546, 92.641], ["M9", 42.546, 98.960], ["M9", 42.546, 105.279],
    ["M9", 47.546, 90.961], ["M9", 47.546, 98.960], ["M9", 47.546, 106.959], ["M9", 52.546, 92.791],
    ["M9", 52.546, 98.960], ["M9", 52.546, 105.129], ["M9", 42.546, 142.641], ["M9", 42.546, 148.960],
    ["M9", 42.546, 155.279], ["M9", 47.546, 140.961], ["M9", 47.546, 148.960], ["M9", 47.546, 156.959],
    ["M9", 52.546, 142.791], ["M9", 52.546, 148.960], ["M9", 52.546, 155.129], ["M9", 42.546, 192.641],
    ["M9", 42.546, 198.960], ["M9", 42.546, 205.279], ["M9", 47.546, 190.961], ["M9", 47.546, 198.960],
    ["M9", 47.546, 206.959], ["M9", 52.546, 192.791], ["M9", 52.546, 198.960], ["M9", 52.546, 205.129],
    ["M9", 42.546, 242.641], ["M9", 42.546, 248.960], ["M9", 42.546, 255.279], ["M9", 47.546, 240.961],
    ["M9", 47.546, 248.960], ["M9", 47.546, 256.959], ["M9", 52.546, 242.791], ["M9", 52.546, 248.960],
    ["M9", 52.546, 255.129], ["M9", 42.546, 292.641], ["M9", 42.546, 298.960], ["M9", 42.546, 305.279],
    ["M9", 47.546, 290.961], ["M9", 47.546, 298.960], ["M9", 47.546, 306.959], ["M9", 52.546, 292.791],
    ["M9", 52.546, 298.960], ["M9", 52.546, 305.129], ["M9", 92.546, 42.641], ["M9", 92.546, 48.960],
    ["M9", 92.546, 55.279], ["M9", 97.546, 40.961], ["M9", 97.546, 48.960], ["M9", 97.546, 56.959],
    ["M9", 102.546, 42.791], ["M9", 102.546, 48.960], ["M9", 102.546, 55.129], ["M9", 92.546, 92.641],
    ["M9", 92.546, 98.960], ["M9", 92.546, 105.279], ["M9", 97.546, 90.961], ["M9", 97.546, 98.960],
    ["M9", 97.546, 106.959], ["M9", 102.546, 92.791], ["M9", 102.546, 98.960], ["M9", 102.546, 105.129],
    ["M9", 92.546, 142.641], ["M9", 92.546, 148.960], ["M9", 92.546, 155.279], ["M9", 97.546, 140.961],
    ["M9", 97.546, 148.960], ["M9", 97.546, 156.959], ["M9", 102.546, 142.791], ["M9", 102.546, 148.960],
    ["M9", 102.546, 155.129], ["M9", 92.546, 192.641], ["M9", 92.546, 198.960], ["M9", 92.546, 205.279],
    ["M9", 97.546, 190.961], ["M9", 97.546, 198.960], ["M9", 97.546, 206.959], ["M9", 102.546, 192.791],
    ["M9", 102.546, 198.960], ["M9", 102.546, 205.129], ["M9", 92.546, 242.641], ["M9", 92.546, 248.960],
    ["M9", 92.546, 255.279], ["M9", 97.546, 240.961], ["M9", 97.546, 248.960], ["M9", 97.546, 256.959],
    ["M9", 102.546, 242.791], ["M9", 102.546, 248.960], ["M9", 102.546, 255.129], ["M9", 92.546, 292.641],
    ["M9", 92.546, 298.960], ["M9", 92.546, 305.279], ["M9", 97.546, 290.961], ["M9", 97.546, 298.960],
    ["M9", 97.546, 306.959], ["M9", 102.546, 292.791], ["M9", 102.546, 298.960], ["M9", 102.546, 305.129],
    ["M9", 142.546, 42.641], ["M9", 142.546, 48.960], ["M9", 142.546, 55.279], ["M9", 147.546, 40.961],
    ["M9", 147.546, 48.960], ["M9", 147.546, 56.959], ["M9", 152.546, 42.791], ["M9", 152.546, 48.960],
    ["M9", 152.546, 55.129], ["M9", 142.546, 92.641], ["M9", 142.546, 98.960], ["M9", 142.546, 105.279],
    ["M9", 147.546, 90.961], ["M9", 147.546, 98.960], ["M9", 147.546, 106.959], ["M9", 152.546, 92.791],
    ["M9", 152.546, 98.960], ["M9", 152.546, 105.129], ["M9", 142.546, 142.641], ["M9", 142.546, 148.960],
    ["M9", 142.546, 155.279], ["M9", 147.546, 140.961], ["M9", 147.546, 148.960], ["M9", 147.546, 156.959],
    ["M9", 152.546, 142.791], ["M9", 152.546, 148.960], ["M9", 152.546, 155.129], ["M9", 142.546, 192.641],
    ["M9", 142.546, 198.960], ["M9", 142.546, 205.279], ["M9", 147.546, 190.961], ["M9", 147.546, 198.960],
    ["M9", 147.546, 206.959], ["M9", 152.546, 192.791], ["M9", 152.546, 198.960], ["M9", 152.546, 205.129],
    ["M9", 142.546, 242.641], ["M9", 142.546, 248.960], ["M9", 142.546, 255.279], ["M9", 147.546, 240.961],
    ["M9", 147.546, 248.960], ["M9", 147.546, 256.959], ["M9", 152.546, 242.791], ["M9", 152.546, 248.960],
    ["M9", 152.546, 255.129], ["M9", 142.546, 292.641], ["M9", 142.546, 298.960], ["M9", 142.546, 305.279],
    ["M9", 147.546, 290.961], ["M9", 147.546, 298.960], ["M9", 147.546, 306.959], ["M9", 152.546, 292.791],
    ["M9", 152.546, 298.960], ["M9", 152.546, 305.129], ["M9", 192.546, 42.641], ["M9", 192.546, 48.960],
    ["M9", 192.546, 55.279], ["M9", 197.546, 40.961], ["M9", 197.546, 48.960], ["M9", 197.546, 56.959],
    ["M9", 202.546, 42.791], ["M9", 202.546, 48.960], ["M9", 202.546, 55.129], ["M9", 192.546, 92.641],
    ["M9", 192.546, 98.960], ["M9", 192.546, 105.279], ["M9", 197.546, 90.961], ["M9", 197.546, 98.960],
    ["M9", 197.546, 106.959], ["M9", 202.546, 92.791], ["M9", 202.546, 98.960], ["M9", 202.546, 105.129],
    ["M9", 192.546, 142.641], ["M9", 192.546, 148.960], ["M9", 192.546, 155.279], ["M9", 197.546, 140.961],
    ["M9", 197.546, 148.960], ["M9", 197.546, 156.959], ["M9", 202.546, 142.791], ["M9", 202.546, 148.960],
    ["M9", 202.546, 155.129], ["M9", 192.546, 192.641], ["M9", 192.546, 198.960], ["M9", 192.546, 205.279],
    ["M9", 197.546, 190.961], ["M9", 197.546, 198.960], ["M9", 197.546, 206.959], ["M9", 202.546, 192.791],
    ["M9", 202.546, 198.960], ["M9", 202.546, 205.129], ["M9", 192.546, 242.641], ["M9", 192.546, 248.960],
    ["M9", 192.546, 255.279], ["M9", 197.546, 240.961], ["M9", 197.546, 248.960], ["M9", 197.546, 256.959],
    ["M9", 202.546, 242.791], ["M9", 202.546, 248.960], ["M9", 202.546, 255.129], ["M9", 192.546, 292.641],
    ["M9", 192.546, 298.960], ["M9", 192.546, 305.279], ["M9", 197.546, 290.961], ["M9", 197.546, 298.960],
    ["M9", 197.546, 306.959], ["M9", 202.546, 292.791], ["M9", 202.546, 298.960], ["M9", 202.546, 305.129],
    ["M9", 242.546, 42.641], ["M9", 242.546, 48.960], ["M9", 242.546, 55.279], ["M9", 247.546, 40.961],
    ["M9", 247.546, 48.960], ["M9", 247.546, 56.959], ["M9", 252.546, 42.791], ["M9", 252.546, 48.960],
    ["M9", 252.546, 55.129], ["M9", 242.546, 92.641], ["M9", 242.546, 98.960], ["M9", 242.546, 105.279],
    ["M9", 247.546, 90.961], ["M9", 247.546, 98.960], ["M9", 247.546, 106.959], ["M9", 252.546, 92.791],
    ["M9", 252.546, 98.960], ["M9", 252.546, 105.129], ["M9", 242.546, 142.641], ["M9", 242.546, 148.960],
    ["M9", 242.546, 155.279], ["M9", 247.546, 140.961], ["M9", 247.546, 148.960], ["M9", 247.546, 156.959],
    ["M9", 252.546, 142.791], ["M9", 252.546, 148.960], ["M9", 252.546, 155.129], ["M9", 242.546, 192.641],
    ["M9", 242.546, 198.960], ["M9", 242.546, 205.279], ["M9", 247.546, 190.961], ["M9", 247.546, 198.960],
    ["M9", 247.546, 206.959], ["M9", 252.546, 192.791], ["M9", 252.546, 198.960], ["M9", 252.546, 205.129],
    ["M9", 242.546, 242.641], ["M9", 242.546, 248.960], ["M9", 242.546, 255.279], ["M9", 247.546, 240.961],
    ["M9", 247.546, 248.960], ["M9", 247.546, 256.959], ["M9", 252.546, 242.791], ["M9", 252.546, 248.960],
    ["M9", 252.546, 255.129], ["M9", 242.546, 292.641], ["M9", 242.546, 298.960], ["M9", 242.546, 305.279],
    ["M9", 247.546, 290.961], ["M9", 247.546, 298.960], ["M9", 247.546, 306.959], ["M9", 252.546, 292.791],
    ["M9", 252.546, 298.960], ["M9", 252.546, 305.129], ["M9", 292.546, 42.641], ["M9", 292.546, 48.960],
    ["M9", 292.546, 55.279], ["M9", 297.546, 40.961], ["M9", 297.546, 48.960], ["M9", 297.546, 56.959],
    ["M9", 302.546, 42.791], ["M9", 302.546, 48.960], ["M9", 302.546, 55.129], ["M9", 292.546, 92.641],
    ["M9", 292.546, 98.960], ["M9", 292.546, 105.279], ["M9", 297.546, 90.961], ["M9", 297.546, 98.960],
    ["M9", 297.546, 106.959], ["M9", 302.546, 92.791], ["M9", 302.546, 98.960], ["M9", 302.546, 105.129],
    ["M9", 292.546, 142.641], ["M9", 292.546, 148.960], ["M9", 292.546, 155.279], ["M9", 297.546, 140.961],
    ["M9", 297.546, 148.960], ["M9", 297.546, 156.959], ["M9", 302.546, 142.791], ["M9", 302.546, 148.960],
    ["M9", 302.546, 155.129], ["M9", 292.546, 192.641], ["M9", 292.546, 198.960], ["M9", 292.546, 205.279],
    ["M9", 297.546, 190.961], ["M9", 297.546, 198.960], ["M9", 297.546, 206.959], ["M9", 302.546, 192.791],
    ["M9", 302.546, 198.960], ["M9", 302.546, 205.129], ["M9", 292.546, 242.641], ["M9", 292.546, 248.960],
    ["M9", 292.546, 255.279], ["M9", 297.546, 240.961], ["M9", 297.546, 248.960], ["M9", 297.546, 256.959],
    ["M9", 302.546, 242.791], ["M9", 302.546, 248.960], ["M9", 302.546, 255.129], ["M9", 292.546, 292.641],
    ["M9", 292.546, 298.960], ["M9", 292.546, 305.279], ["M9", 297.546, 290.961], ["M9", 297.546, 298.960],
    ["M9", 297.546, 306.959], ["M9", 302.546, 292.791], ["M9", 302.546, 298.960], ["M9", 302.546, 305.129],
    ["M9", 342.546, 42.641], ["M9", 342.546, 48.960], ["M9", 342.546, 55.279], ["M9", 347.546, 40.961],
    ["M9", 347.546, 48.960], ["M9", 347.546, 56.959], ["M9", 352.546, 42.791], ["M9", 352.546, 48.960],
    ["M9", 352.546, 55.129], ["M9", 342.546, 92.641], ["M9", 342.546, 98.960], ["M9", 342.546, 105.279],
    ["M9", 347.546, 90.961], ["M9", 347.546, 98.960], ["M9", 347.546, 106.959], ["M9", 352.546, 92.791],
    ["M9", 352.546, 98.960], ["M9", 352.546, 105.129], ["M9", 342.546, 142.641], ["M9", 342.546, 148.960],
    ["M9", 342.546, 155.279], ["M9", 347.546, 140.961], ["M9", 347.546, 148.960], ["M9", 347.546, 156.959],
    ["M9", 352.546, 142.791], ["M9", 352.546, 148.960], ["M9", 352.546, 155.129], ["M9", 342.546, 192.641],
    ["M9", 342.546, 198.960], ["M9", 342.546, 205.279], ["M9", 347.546, 190.961], ["M9", 347.546, 198.960],
    ["M9", 347.546, 206.959], ["M9", 352.546, 192.791], ["M9", 352.546, 198.960], ["M9", 352.546, 205.129],
    ["M9", 342.546, 242.641], ["M9", 342.546, 248.960], ["M9", 342.546, 255.279], ["M9", 347.546, 240.961],
    ["M9", 347.546, 248.960], ["M9", 347.546, 256.959], ["M9", 352.546, 242.791], ["M9", 352.546, 248.960],
    ["M9", 352.546, 255.129], ["M9", 342.546, 292.641], ["M9", 342.546, 298.960], ["M9", 342.546, 305.279],
    ["M9", 347.546, 290.961], ["M9", 347.546, 298.960], ["M9", 347.546, 306.959], ["M9", 352.546, 292.791],
    ["M9", 352.546, 298.960], ["M9", 352.546, 305.129], ["M9", 392.546, 42.641], ["M9", 392.546, 48.960],
    ["M9", 392.546, 55.279], ["M9", 397.546, 40.961], ["M9", 397.546, 48.960], ["M9", 397.546, 56.959],
    ["M9", 402.546, 42.791], ["M9", 402.546, 48.960], ["M9", 402.546, 55.129], ["M9", 392.546, 92.641],
    ["M9", 392.546, 98.960], ["M9", 392.546, 105.279], ["M9", 397.546, 90.961], ["M9", 397.546, 98.960],
    ["M9", 397.546, 106.959], ["M9", 402.546, 92.791], ["M9", 402.546, 98.960], ["M9", 402.546, 105.129],
    ["M9", 392.546, 142.641], ["M9", 392.546, 148.960], ["M9", 392.546, 155.279], ["M9", 397.546, 140.961],
    ["M9", 397.546, 148.960], ["M9", 397.546, 156.959], ["M9", 402.546, 142.791], ["M9", 402.546, 148.960],
    ["M9", 402.546, 155.129], ["M9", 392.546, 192.641], ["M9", 392.546, 198.960], ["M9", 392.546, 205.279],
    ["M9", 397.546, 190.961], ["M9", 397.546, 198.960], ["M9", 397.546, 206.959], ["M9", 402.546, 192.791],
    ["M9", 402.546, 198.960], ["M9", 402.546, 205.129], ["M9", 392.546, 242.641], ["M9", 392.546, 248.960],
    ["M9", 392.546, 255.279], ["M9", 397.546, 240.961], ["M9", 397.546, 248.960], ["M9", 397.546, 256.959],
    ["M9", 402.546, 242.791], ["M9", 402.546, 248.960], ["M9", 402.546, 255.129], ["M9", 392.546, 292.641],
    ["M9", 392.546, 298.960], ["M9", 392.546, 305.279], ["M9", 397.546, 290.961], ["M9", 397.546, 298.960],
    ["M9", 397.546, 306.959], ["M9", 402.546, 292.791], ["M9", 402.546, 298.960], ["M9", 402.546, 305.129],
]

[files]
synth = "build/gvd_top/synth.v"
def = "build/gvd_top/final.def"
gds = "build/gvd_top/final.gds"
