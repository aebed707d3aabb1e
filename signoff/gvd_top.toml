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
    ["M9", 10.046, 8.313], ["M9", 10.046, 10.730], ["M9", 10.046, 13.147], ["M9", 15.046, 3.173],
    ["M9", 15.046, 10.730], ["M9", 15.046, 18.287], ["M9", 20.046, 3.090], ["M9", 20.046, 10.730],
    ["M9", 20.046, 18.370], ["M9", 25.046, 7.628], ["M9", 25.046, 10.730], ["M9", 25.046, 13.832],
    ["M9", 10.046, 108.313], ["M9", 10.046, 110.730], ["M9", 10.046, 113.147], ["M9", 15.046, 103.173],
    ["M9", 15.046, 110.730], ["M9", 15.046, 118.287], ["M9", 20.046, 103.090], ["M9", 20.046, 110.730],
    ["M9", 20.046, 118.370], ["M9", 25.046, 107.628], ["M9", 25.046, 110.730], ["M9", 25.046, 113.832],
    ["M9", 10.046, 208.313], ["M9", 10.046, 210.730], ["M9", 10.046, 213.147], ["M9", 15.046, 203.173],
    ["M9", 15.046, 210.730], ["M9", 15.046, 218.287], ["M9", 20.046, 203.090], ["M9", 20.046, 210.730],
    ["M9", 20.046, 218.370], ["M9", 25.046, 207.628], ["M9", 25.046, 210.730], ["M9", 25.046, 213.832],
    ["M9", 35.046, 83.313], ["M9", 35.046, 85.730], ["M9", 35.046, 88.147], ["M9", 40.046, 78.173],
    ["M9", 40.046, 85.730], ["M9", 40.046, 93.287], ["M9", 45.046, 78.090], ["M9", 45.046, 85.730],
    ["M9", 45.046, 93.370], ["M9", 50.046, 82.628], ["M9", 50.046, 85.730], ["M9", 50.046, 88.832],
    ["M9", 35.046, 183.313], ["M9", 35.046, 185.730], ["M9", 35.046, 188.147], ["M9", 40.046, 178.173],
    ["M9", 40.046, 185.730], ["M9", 40.046, 193.287], ["M9", 45.046, 178.090], ["M9", 45.046, 185.730],
    ["M9", 45.046, 193.370], ["M9", 50.046, 182.628], ["M9", 50.046, 185.730], ["M9", 50.046, 188.832],
    ["M9", 35.046, 283.313], ["M9", 35.046, 285.730], ["M9", 35.046, 288.147], ["M9", 40.046, 278.173],
    ["M9", 40.046, 285.730], ["M9", 40.046, 293.287], ["M9", 45.046, 278.090], ["M9", 45.046, 285.730],
    ["M9", 45.046, 293.370], ["M9", 50.046, 282.628], ["M9", 50.046, 285.730], ["M9", 50.046, 288.832],
    ["M9", 60.046, 58.313], ["M9", 60.046, 60.730], ["M9", 60.046, 63.147], ["M9", 65.046, 53.173],
    ["M9", 65.046, 60.730], ["M9", 65.046, 68.287], ["M9", 70.046, 53.090], ["M9", 70.046, 60.730],
    ["M9", 70.046, 68.370], ["M9", 75.046, 57.628], ["M9", 75.046, 60.730], ["M9", 75.046, 63.832],
    ["M9", 60.046, 158.313], ["M9", 60.046, 160.730], ["M9", 60.046, 163.147], ["M9", 65.046, 153.173],
    ["M9", 65.046, 160.730], ["M9", 65.046, 168.287], ["M9", 70.046, 153.090], ["M9", 70.046, 160.730],
    ["M9", 70.046, 168.370], ["M9", 75.046, 157.628], ["M9", 75.046, 160.730], ["M9", 75.046, 163.832],
    ["M9", 60.046, 258.313], ["M9", 60.046, 260.730], ["M9", 60.046, 263.147], ["M9", 65.046, 253.173],
    ["M9", 65.046, 260.730], ["M9", 65.046, 268.287], ["M9", 70.046, 253.090], ["M9", 70.046, 260.730],
    ["M9", 70.046, 268.370], ["M9", 75.046, 257.628], ["M9", 75.046, 260.730], ["M9", 75.046, 263.832],
    ["M9", 85.046, 33.313], ["M9", 85.046, 35.730], ["M9", 85.046, 38.147], ["M9", 90.046, 28.173],
    ["M9", 90.046, 35.730], ["M9", 90.046, 43.287], ["M9", 95.046, 28.090], ["M9", 95.046, 35.730],
    ["M9", 95.046, 43.370], ["M9", 100.046, 32.628], ["M9", 100.046, 35.730], ["M9", 100.046, 38.832],
    ["M9", 85.046, 133.313], ["M9", 85.046, 135.730], ["M9", 85.046, 138.147], ["M9", 90.046, 128.173],
    ["M9", 90.046, 135.730], ["M9", 90.046, 143.287], ["M9", 95.046, 128.090], ["M9", 95.046, 135.730],
    ["M9", 95.046, 143.370], ["M9", 100.046, 132.628], ["M9", 100.046, 135.730], ["M9", 100.046, 138.832],
    ["M9", 85.046, 233.313], ["M9", 85.046, 235.730], ["M9", 85.046, 238.147], ["M9", 90.046, 228.173],
    ["M9", 90.046, 235.730], ["M9", 90.046, 243.287], ["M9", 95.046, 228.090], ["M9", 95.046, 235.730],
    ["M9", 95.046, 243.370], ["M9", 100.046, 232.628], ["M9", 100.046, 235.730], ["M9", 100.046, 238.832],
    ["M9", 110.046, 8.313], ["M9", 110.046, 10.730], ["M9", 110.046, 13.147], ["M9", 115.046, 3.173],
    ["M9", 115.046, 10.730], ["M9", 115.046, 18.287], ["M9", 120.046, 3.090], ["M9", 120.046, 10.730],
    ["M9", 120.046, 18.370], ["M9", 125.046, 7.628], ["M9", 125.046, 10.730], ["M9", 125.046, 13.832],
    ["M9", 110.046, 108.313], ["M9", 110.046, 110.730], ["M9", 110.046, 113.147], ["M9", 115.046, 103.173],
    ["M9", 115.046, 110.730], ["M9", 115.046, 118.287], ["M9", 120.046, 103.090], ["M9", 120.046, 110.730],
    ["M9", 120.046, 118.370], ["M9", 125.046, 107.628], ["M9", 125.046, 110.730], ["M9", 125.046, 113.832],
    ["M9", 110.046, 208.313], ["M9", 110.046, 210.730], ["M9", 110.046, 213.147], ["M9", 115.046, 203.173],
    ["M9", 115.046, 210.730], ["M9", 115.046, 218.287], ["M9", 120.046, 203.090], ["M9", 120.046, 210.730],
    ["M9", 120.046, 218.370], ["M9", 125.046, 207.628], ["M9", 125.046, 210.730], ["M9", 125.046, 213.832],
    ["M9", 135.046, 83.313], ["M9", 135.046, 85.730], ["M9", 135.046, 88.147], ["M9", 140.046, 78.173],
    ["M9", 140.046, 85.730], ["M9", 140.046, 93.287], ["M9", 145.046, 78.090], ["M9", 145.046, 85.730],
    ["M9", 145.046, 93.370], ["M9", 150.046, 82.628], ["M9", 150.046, 85.730], ["M9", 150.046, 88.832],
    ["M9", 135.046, 183.313], ["M9", 135.046, 185.730], ["M9", 135.046, 188.147], ["M9", 140.046, 178.173],
    ["M9", 140.046, 185.730], ["M9", 140.046, 193.287], ["M9", 145.046, 178.090], ["M9", 145.046, 185.730],
    ["M9", 145.046, 193.370], ["M9", 150.046, 182.628], ["M9", 150.046, 185.730], ["M9", 150.046, 188.832],
    ["M9", 135.046, 283.313], ["M9", 135.046, 285.730], ["M9", 135.046, 288.147], ["M9", 140.046, 278.173],
    ["M9", 140.046, 285.730], ["M9", 140.046, 293.287], ["M9", 145.046, 278.090], ["M9", 145.046, 285.730],
    ["M9", 145.046, 293.370], ["M9", 150.046, 282.628], ["M9", 150.046, 285.730], ["M9", 150.046, 288.832],
    ["M9", 160.046, 58.313], ["M9", 160.046, 60.730], ["M9", 160.046, 63.147], ["M9", 165.046, 53.173],
    ["M9", 165.046, 60.730], ["M9", 165.046, 68.287], ["M9", 170.046, 53.090], ["M9", 170.046, 60.730],
    ["M9", 170.046, 68.370], ["M9", 175.046, 57.628], ["M9", 175.046, 60.730], ["M9", 175.046, 63.832],
    ["M9", 160.046, 158.313], ["M9", 160.046, 160.730], ["M9", 160.046, 163.147], ["M9", 165.046, 153.173],
    ["M9", 165.046, 160.730], ["M9", 165.046, 168.287], ["M9", 170.046, 153.090], ["M9", 170.046, 160.730],
    ["M9", 170.046, 168.370], ["M9", 175.046, 157.628], ["M9", 175.046, 160.730], ["M9", 175.046, 163.832],
    ["M9", 160.046, 258.313], ["M9", 160.046, 260.730], ["M9", 160.046, 263.147], ["M9", 165.046, 253.173],
    ["M9", 165.046, 260.730], ["M9", 165.046, 268.287], ["M9", 170.046, 253.090], ["M9", 170.046, 260.730],
    ["M9", 170.046, 268.370], ["M9", 175.046, 257.628], ["M9", 175.046, 260.730], ["M9", 175.046, 263.832],
    ["M9", 185.046, 33.313], ["M9", 185.046, 35.730], ["M9", 185.046, 38.147], ["M9", 190.046, 28.173],
    ["M9", 190.046, 35.730], ["M9", 190.046, 43.287], ["M9", 195.046, 28.090], ["M9", 195.046, 35.730],
    ["M9", 195.046, 43.370], ["M9", 200.046, 32.628], ["M9", 200.046, 35.730], ["M9", 200.046, 38.832],
    ["M9", 185.046, 133.313], ["M9", 185.046, 135.730], ["M9", 185.046, 138.147], ["M9", 190.046, 128.173],
    ["M9", 190.046, 135.730], ["M9", 190.046, 143.287], ["M9", 195.046, 128.090], ["M9", 195.046, 135.730],
    ["M9", 195.046, 143.370], ["M9", 200.046, 132.628], ["M9", 200.046, 135.730], ["M9", 200.046, 138.832],
    ["M9", 185.046, 233.313], ["M9", 185.046, 235.730], ["M9", 185.046, 238.147], ["M9", 190.046, 228.173],
    ["M9", 190.046, 235.730], ["M9", 190.046, 243.287], ["M9", 195.046, 228.090], ["M9", 195.046, 235.730],
    ["M9", 195.046, 243.370], ["M9", 200.046, 232.628], ["M9", 200.046, 235.730], ["M9", 200.046, 238.832],
    ["M9", 210.046, 8.313], ["M9", 210.046, 10.730], ["M9", 210.046, 13.147], ["M9", 215.046, 3.173],
    ["M9", 215.046, 10.730], ["M9", 215.046, 18.287], ["M9", 220.046, 3.090], ["M9", 220.046, 10.730],
    ["M9", 220.046, 18.370], ["M9", 225.046, 7.628], ["M9", 225.046, 10.730], ["M9", 225.046, 13.832],
    ["M9", 210.046, 108.313], ["M9", 210.046, 110.730], ["M9", 210.046, 113.147], ["M9", 215.046, 103.173],
    ["M9", 215.046, 110.730], ["M9", 215.046, 118.287], ["M9", 220.046, 103.090], ["M9", 220.046, 110.730],
    ["M9", 220.046, 118.370], ["M9", 225.046, 107.628], ["M9", 225.046, 110.730], ["M9", 225.046, 113.832],
    ["M9", 210.046, 208.313], ["M9", 210.046, 210.730], ["M9", 210.046, 213.147], ["M9", 215.046, 203.173],
    ["M9", 215.046, 210.730], ["M9", 215.046, 218.287], ["M9", 220.046, 203.090], ["M9", 220.046, 210.730],
    ["M9", 220.046, 218.370], ["M9", 225.046, 207.628], ["M9", 225.046, 210.730], ["M9", 225.046, 213.832],
    ["M9", 235.046, 83.313], ["M9", 235.046, 85.730], ["M9", 235.046, 88.147], ["M9", 240.046, 78.173],
    ["M9", 240.046, 85.730], ["M9", 240.046, 93.287], ["M9", 245.046, 78.090], ["M9", 245.046, 85.730],
    ["M9", 245.046, 93.370], ["M9", 250.046, 82.628], ["M9", 250.046, 85.730], ["M9", 250.046, 88.832],
    ["M9", 235.046, 183.313], ["M9", 235.046, 185.730], ["M9", 235.046, 188.147], ["M9", 240.046, 178.173],
    ["M9", 240.046, 185.730], ["M9", 240.046, 193.287], ["M9", 245.046, 178.090], ["M9", 245.046, 185.730],
    ["M9", 245.046, 193.370], ["M9", 250.046, 182.628], ["M9", 250.046, 185.730], ["M9", 250.046, 188.832],
    ["M9", 235.046, 283.313], ["M9", 235.046, 285.730], ["M9", 235.046, 288.147], ["M9", 240.046, 278.173],
    ["M9", 240.046, 285.730], ["M9", 240.046, 293.287], ["M9", 245.046, 278.090], ["M9", 245.046, 285.730],
    ["M9", 245.046, 293.370], ["M9", 250.046, 282.628], ["M9", 250.046, 285.730], ["M9", 250.046, 288.832],
    ["M9", 260.046, 58.313], ["M9", 260.046, 60.730], ["M9", 260.046, 63.147], ["M9", 265.046, 53.173],
    ["M9", 265.046, 60.730], ["M9", 265.046, 68.287], ["M9", 270.046, 53.090], ["M9", 270.046, 60.730],
    ["M9", 270.046, 68.370], ["M9", 275.046, 57.628], ["M9", 275.046, 60.730], ["M9", 275.046, 63.832],
    ["M9", 260.046, 158.313], ["M9", 260.046, 160.730], ["M9", 260.046, 163.147], ["M9", 265.046, 153.173],
    ["M9", 265.046, 160.730], ["M9", 265.046, 168.287], ["M9", 270.046, 153.090], ["M9", 270.046, 160.730],
    ["M9", 270.046, 168.370], ["M9", 275.046, 157.628], ["M9", 275.046, 160.730], ["M9", 275.046, 163.832],
    ["M9", 260.046, 258.313], ["M9", 260.046, 260.730], ["M9", 260.046, 263.147], ["M9", 265.046, 253.173],
    ["M9", 265.046, 260.730], ["M9", 265.046, 268.287], ["M9", 270.046, 253.090], ["M9", 270.046, 260.730],
    ["M9", 270.046, 268.370], ["M9", 275.046, 257.628], ["M9", 275.046, 260.730], ["M9", 275.046, 263.832],
    ["M9", 285.046, 33.313], ["M9", 285.046, 35.730], ["M9", 285.046, 38.147], ["M9", 290.046, 28.173],
    ["M9", 290.046, 35.730], ["M9", 290.046, 43.287], ["M9", 295.046, 28.090], ["M9", 295.046, 35.730],
    ["M9", 295.046, 43.370], ["M9", 300.046, 32.628], ["M9", 300.046, 35.730], ["M9", 300.046, 38.832],
    ["M9", 285.046, 133.313], ["M9", 285.046, 135.730], ["M9", 285.046, 138.147], ["M9", 290.046, 128.173],
    ["M9", 290.046, 135.730], ["M9", 290.046, 143.287], ["M9", 295.046, 128.090], ["M9", 295.046, 135.730],
    ["M9", 295.046, 143.370], ["M9", 300.046, 132.628], ["M9", 300.046, 135.730], ["M9", 300.046, 138.832],
    ["M9", 285.046, 233.313], ["M9", 285.046, 235.730], ["M9", 285.046, 238.147], ["M9", 290.046, 228.173],
    ["M9", 290.046, 235.730], ["M9", 290.046, 243.287], ["M9", 295.046, 228.090], ["M9", 295.046, 235.730],
    ["M9", 295.046, 243.370], ["M9", 300.046, 232.628], ["M9", 300.046, 235.730], ["M9", 300.046, 238.832],
    ["M9", 310.046, 8.313], ["M9", 310.046, 10.730], ["M9", 310.046, 13.147], ["M9", 315.046, 3.173],
    ["M9", 315.046, 10.730], ["M9", 315.046, 18.287], ["M9", 320.046, 3.090], ["M9", 320.046, 10.730],
    ["M9", 320.046, 18.370], ["M9", 325.046, 7.628], ["M9", 325.046, 10.730], ["M9", 325.046, 13.832],
    ["M9", 310.046, 108.313], ["M9", 310.046, 110.730], ["M9", 310.046, 113.147], ["M9", 315.046, 103.173],
    ["M9", 315.046, 110.730], ["M9", 315.046, 118.287], ["M9", 320.046, 103.090], ["M9", 320.046, 110.730],
    ["M9", 320.046, 118.370], ["M9", 325.046, 107.628], ["M9", 325.046, 110.730], ["M9", 325.046, 113.832],
    ["M9", 310.046, 208.313], ["M9", 310.046, 210.730], ["M9", 310.046, 213.147], ["M9", 315.046, 203.173],
    ["M9", 315.046, 210.730], ["M9", 315.046, 218.287], ["M9", 320.046, 203.090], ["M9", 320.046, 210.730],
    ["M9", 320.046, 218.370], ["M9", 325.046, 207.628], ["M9", 325.046, 210.730], ["M9", 325.046, 213.832],
    ["M9", 335.046, 83.313], ["M9", 335.046, 85.730], ["M9", 335.046, 88.147], ["M9", 340.046, 78.173],
    ["M9", 340.046, 85.730], ["M9", 340.046, 93.287], ["M9", 345.046, 78.090], ["M9", 345.046, 85.730],
    ["M9", 345.046, 93.370], ["M9", 350.046, 82.628], ["M9", 350.046, 85.730], ["M9", 350.046, 88.832],
    ["M9", 335.046, 183.313], ["M9", 335.046, 185.730], ["M9", 335.046, 188.147], ["M9", 340.046, 178.173],
    ["M9", 340.046, 185.730], ["M9", 340.046, 193.287], ["M9", 345.046, 178.090], ["M9", 345.046, 185.730],
    ["M9", 345.046, 193.370], ["M9", 350.046, 182.628], ["M9", 350.046, 185.730], ["M9", 350.046, 188.832],
    ["M9", 335.046, 283.313], ["M9", 335.046, 285.730], ["M9", 335.046, 288.147], ["M9", 340.046, 278.173],
    ["M9", 340.046, 285.730], ["M9", 340.046, 293.287], ["M9", 345.046, 278.090], ["M9", 345.046, 285.730],
    ["M9", 345.046, 293.370], ["M9", 350.046, 282.628], ["M9", 350.046, 285.730], ["M9", 350.046, 288.832],
    ["M9", 360.046, 58.313], ["M9", 360.046, 60.730], ["M9", 360.046, 63.147], ["M9", 365.046, 53.173],
    ["M9", 365.046, 60.730], ["M9", 365.046, 68.287], ["M9", 370.046, 53.090], ["M9", 370.046, 60.730],
    ["M9", 370.046, 68.370], ["M9", 375.046, 57.628], ["M9", 375.046, 60.730], ["M9", 375.046, 63.832],
    ["M9", 360.046, 158.313], ["M9", 360.046, 160.730], ["M9", 360.046, 163.147], ["M9", 365.046, 153.173],
    ["M9", 365.046, 160.730], ["M9", 365.046, 168.287], ["M9", 370.046, 153.090], ["M9", 370.046, 160.730],
    ["M9", 370.046, 168.370], ["M9", 375.046, 157.628], ["M9", 375.046, 160.730], ["M9", 375.046, 163.832],
    ["M9", 360.046, 258.313], ["M9", 360.046, 260.730], ["M9", 360.046, 263.147], ["M9", 365.046, 253.173],
    ["M9", 365.046, 260.730], ["M9", 365.046, 268.287], ["M9", 370.046, 253.090], ["M9", 370.046, 260.730],
    ["M9", 370.046, 268.370], ["M9", 375.046, 257.628], ["M9", 375.046, 260.730], ["M9", 375.046, 263.832],
]
sources.VSS = [
    ["M9", 12.546, 54.588], ["M9", 12.546, 60.730], ["M9", 12.546, 66.872], ["M9", 17.546, 52.731],
    ["M9", 17.546, 60.730], ["M9", 17.546, 68.729], ["M9", 22.546, 54.386], ["M9", 22.546, 60.730],
    ["M9", 22.546, 67.074], ["M9", 12.546, 154.588], ["M9", 12.546, 160.730], ["M9", 12.546, 166.872],
    ["M9", 17.546, 152.731], ["M9", 17.546, 160.730], ["M9", 17.546, 168.729], ["M9", 22.546, 154.386],
    ["M9", 22.546, 160.730], ["M9", 22.546, 167.074], ["M9", 12.546, 254.588], ["M9", 12.546, 260.730],
    ["M9", 12.546, 266.872], ["M9", 17.546, 252.731], ["M9", 17.546, 260.730], ["M9", 17.546, 268.729],
    ["M9", 22.546, 254.386], ["M9", 22.546, 260.730], ["M9", 22.546, 267.074], ["M9", 37.546, 29.588],
    ["M9", 37.546, 35.730], ["M9", 37.546, 41.872], ["M9", 42.546, 27.731], ["M9", 42.546, 35.730],
    ["M9", 42.546, 43.729], ["M9", 47.546, 29.386], ["M9", 47.546, 35.730], ["M9", 47.546, 42.074],
    ["M9", 37.546, 129.588], ["M9", 37.546, 135.730], ["M9", 37.546, 141.872], ["M9", 42.546, 127.731],
    ["M9", 42.546, 135.730], ["M9", 42.546, 143.729], ["M9", 47.546, 129.386], ["M9", 47.546, 135.730],
    ["M9", 47.546, 142.074], ["M9", 37.546, 229.588], ["M9", 37.546, 235.730], ["M9", 37.546, 241.872],
    ["M9", 42.546, 227.731], ["M9", 42.546, 235.730], ["M9", 42.546, 243.729], ["M9", 47.546, 229.386],
    ["M9", 47.546, 235.730], ["M9", 47.546, 242.074], ["M9", 62.546, 4.588], ["M9", 62.546, 10.730],
    ["M9", 62.546, 16.872], ["M9", 67.546, 2.731], ["M9", 67.546, 10.730], ["M9", 67.546, 18.729],
    ["M9", 72.546, 4.386], ["M9", 72.546, 10.730], ["M9", 72.546, 17.074], ["M9", 62.546, 104.588],
    ["M9", 62.546, 110.730], ["M9", 62.546, 116.872], ["M9", 67.546, 102.731], ["M9", 67.546, 110.730],
    ["M9", 67.546, 118.729], ["M9", 72.546, 104.386], ["M9", 72.546, 110.730], ["M9", 72.546, 117.074],
    ["M9", 62.546, 204.588], ["M9", 62.546, 210.730], ["M9", 62.546, 216.872], ["M9", 67.546, 202.731],
    ["M9", 67.546, 210.730], ["M9", 67.546, 218.729], ["M9", 72.546, 204.386], ["M9", 72.546, 210.730],
    ["M9", 72.546, 217.074], ["M9", 87.546, 79.588], ["M9", 87.546, 85.730], ["M9", 87.546, 91.872],
    ["M9", 92.546, 77.731], ["M9", 92.546, 85.730], ["M9", 92.546, 93.729], ["M9", 97.546, 79.386],
    ["M9", 97.546, 85.730], ["M9", 97.546, 92.074], ["M9", 87.546, 179.588], ["M9", 87.546, 185.730],
    ["M9", 87.546, 191.872], ["M9", 92.546, 177.731], ["M9", 92.546, 185.730], ["M9", 92.546, 193.729],
    ["M9", 97.546, 179.386], ["M9", 97.546, 185.730], ["M9", 97.546, 192.074], ["M9", 87.546, 279.588],
    ["M9", 87.546, 285.730], ["M9", 87.546, 291.872], ["M9", 92.546, 277.731], ["M9", 92.546, 285.730],
    ["M9", 92.546, 293.729], ["M9", 97.546, 279.386], ["M9", 97.546, 285.730], ["M9", 97.546, 292.074],
    ["M9", 112.546, 54.588], ["M9", 112.546, 60.730], ["M9", 112.546, 66.872], ["M9", 117.546, 52.731],
    ["M9", 117.546, 60.730], ["M9", 117.546, 68.729], ["M9", 122.546, 54.386], ["M9", 122.546, 60.730],
    ["M9", 122.546, 67.074], ["M9", 112.546, 154.588], ["M9", 112.546, 160.730], ["M9", 112.546, 166.872],
    ["M9", 117.546, 152.731], ["M9", 117.546, 160.730], ["M9", 117.546, 168.729], ["M9", 122.546, 154.386],
    ["M9", 122.546, 160.730], ["M9", 122.546, 167.074], ["M9", 112.546, 254.588], ["M9", 112.546, 260.730],
    ["M9", 112.546, 266.872], ["M9", 117.546, 252.731], ["M9", 117.546, 260.730], ["M9", 117.546, 268.729],
    ["M9", 122.546, 254.386], ["M9", 122.546, 260.730], ["M9", 122.546, 267.074], ["M9", 137.546, 29.588],
    ["M9", 137.546, 35.730], ["M9", 137.546, 41.872], ["M9", 142.546, 27.731], ["M9", 142.546, 35.730],
    ["M9", 142.546, 43.729], ["M9", 147.546, 29.386], ["M9", 147.546, 35.730], ["M9", 147.546, 42.074],
    ["M9", 137.546, 129.588], ["M9", 137.546, 135.730], ["M9", 137.546, 141.872], ["M9", 142.546, 127.731],
    ["M9", 142.546, 135.730], ["M9", 142.546, 143.729], ["M9", 147.546, 129.386], ["M9", 147.546, 135.730],
    ["M9", 147.546, 142.074], ["M9", 137.546, 229.588], ["M9", 137.546, 235.730], ["M9", 137.546, 241.872],
    ["M9", 142.546, 227.731], ["M9", 142.546, 235.730], ["M9", 142.546, 243.729], ["M9", 147.546, 229.386],
    ["M9", 147.546, 235.730], ["M9", 147.546, 242.074], ["M9", 162.546, 4.588], ["M9", 162.546, 10.730],
    ["M9", 162.546, 16.872], ["M9", 167.546, 2.731], ["M9", 167.546, 10.730], ["M9", 167.546, 18.729],
    ["M9", 172.546, 4.386], ["M9", 172.546, 10.730], ["M9", 172.546, 17.074], ["M9", 162.546, 104.588],
    ["M9", 162.546, 110.730], ["M9", 162.546, 116.872], ["M9", 167.546, 102.731], ["M9", 167.546, 110.730],
    ["M9", 167.546, 118.729], ["M9", 172.546, 104.386], ["M9", 172.546, 110.730], ["M9", 172.546, 117.074],
    ["M9", 162.546, 204.588], ["M9", 162.546, 210.730], ["M9", 162.546, 216.872], ["M9", 167.546, 202.731],
    ["M9", 167.546, 210.730], ["M9", 167.546, 218.729], ["M9", 172.546, 204.386], ["M9", 172.546, 210.730],
    ["M9", 172.546, 217.074], ["M9", 187.546, 79.588], ["M9", 187.546, 85.730], ["M9", 187.546, 91.872],
    ["M9", 192.546, 77.731], ["M9", 192.546, 85.730], ["M9", 192.546, 93.729], ["M9", 197.546, 79.386],
    ["M9", 197.546, 85.730], ["M9", 197.546, 92.074], ["M9", 187.546, 179.588], ["M9", 187.546, 185.730],
    ["M9", 187.546, 191.872], ["M9", 192.546, 177.731], ["M9", 192.546, 185.730], ["M9", 192.546, 193.729],
    ["M9", 197.546, 179.386], ["M9", 197.546, 185.730], ["M9", 197.546, 192.074], ["M9", 187.546, 279.588],
    ["M9", 187.546, 285.730], ["M9", 187.546, 291.872], ["M9", 192.546, 277.731], ["M9", 192.546, 285.730],
    ["M9", 192.546, 293.729], ["M9", 197.546, 279.386], ["M9", 197.546, 285.730], ["M9", 197.546, 292.074],
    ["M9", 212.546, 54.588], ["M9", 212.546, 60.730], ["M9", 212.546, 66.872], ["M9", 217.546, 52.731],
    ["M9", 217.546, 60.730], ["M9", 217.546, 68.729], ["M9", 222.546, 54.386], ["M9", 222.546, 60.730],
    ["M9", 222.546, 67.074], ["M9", 212.546, 154.588], ["M9", 212.546, 160.730], ["M9", 212.546, 166.872],
    ["M9", 217.546, 152.731], ["M9", 217.546, 160.730], ["M9", 217.546, 168.729], ["M9", 222.546, 154.386],
    ["M9", 222.546, 160.730], ["M9", 222.546, 167.074], ["M9", 212.546, 254.588], ["M9", 212.546, 260.730],
    ["M9", 212.546, 266.872], ["M9", 217.546, 252.731], ["M9", 217.546, 260.730], ["M9", 217.546, 268.729],
    ["M9", 222.546, 254.386], ["M9", 222.546, 260.730], ["M9", 222.546, 267.074], ["M9", 237.546, 29.588],
    ["M9", 237.546, 35.730], ["M9", 237.546, 41.872], ["M9", 242.546, 27.731], ["M9", 242.546, 35.730],
    ["M9", 242.546, 43.729], ["M9", 247.546, 29.386], ["M9", 247.546, 35.730], ["M9", 247.546, 42.074],
    ["M9", 237.546, 129.588], ["M9", 237.546, 135.730], ["M9", 237.546, 141.872], ["M9", 242.546, 127.731],
    ["M9", 242.546, 135.730], ["M9", 242.546, 143.729], ["M9", 247.546, 129.386], ["M9", 247.546, 135.730],
    ["M9", 247.546, 142.074], ["M9", 237.546, 229.588], ["M9", 237.546, 235.730], ["M9", 237.546, 241.872],
    ["M9", 242.546, 227.731], ["M9", 242.546, 235.730], ["M9", 242.546, 243.729], ["M9", 247.546, 229.386],
    ["M9", 247.546, 235.730], ["M9", 247.546, 242.074], ["M9", 262.546, 4.588], ["M9", 262.546, 10.730],
    ["M9", 262.546, 16.872], ["M9", 267.546, 2.731], ["M9", 267.546, 10.730], ["M9", 267.546, 18.729],
    ["M9", 272.546, 4.386], ["M9", 272.546, 10.730], ["M9", 272.546, 17.074], ["M9", 262.546, 104.588],
    ["M9", 262.546, 110.730], ["M9", 262.546, 116.872], ["M9", 267.546, 102.731], ["M9", 267.546, 110.730],
    ["M9", 267.546, 118.729], ["M9", 272.546, 104.386], ["M9", 272.546, 110.730], ["M9", 272.546, 117.074],
    ["M9", 262.546, 204.588], ["M9", 262.546, 210.730], ["M9", 262.546, 216.872], ["M9", 267.546, 202.731],
    ["M9", 267.546, 210.730], ["M9", 267.546, 218.729], ["M9", 272.546, 204.386], ["M9", 272.546, 210.730],
    ["M9", 272.546, 217.074], ["M9", 287.546, 79.588], ["M9", 287.546, 85.730], ["M9", 287.546, 91.872],
    ["M9", 292.546, 77.731], ["M9", 292.546, 85.730], ["M9", 292.546, 93.729], ["M9", 297.546, 79.386],
    ["M9", 297.546, 85.730], ["M9", 297.546, 92.074], ["M9", 287.546, 179.588], ["M9", 287.546, 185.730],
    ["M9", 287.546, 191.872], ["M9", 292.546, 177.731], ["M9", 292.546, 185.730], ["M9", 292.546, 193.729],
    ["M9", 297.546, 179.386], ["M9", 297.546, 185.730], ["M9", 297.546, 192.074], ["M9", 287.546, 279.588],
    ["M9", 287.546, 285.730], ["M9", 287.546, 291.872], ["M9", 292.546, 277.731], ["M9", 292.546, 285.730],
    ["M9", 292.546, 293.729], ["M9", 297.546, 279.386], ["M9", 297.546, 285.730], ["M9", 297.546, 292.074],
    ["M9", 312.546, 54.588], ["M9", 312.546, 60.730], ["M9", 312.546, 66.872], ["M9", 317.546, 52.731],
    ["M9", 317.546, 60.730], ["M9", 317.546, 68.729], ["M9", 322.546, 54.386], ["M9", 322.546, 60.730],
    ["M9", 322.546, 67.074], ["M9", 312.546, 154.588], ["M9", 312.546, 160.730], ["M9", 312.546, 166.872],
    ["M9", 317.546, 152.731], ["M9", 317.546, 160.730], ["M9", 317.546, 168.729], ["M9", 322.546, 154.386],
    ["M9", 322.546, 160.730], ["M9", 322.546, 167.074], ["M9", 312.546, 254.588], ["M9", 312.546, 260.730],
    ["M9", 312.546, 266.872], ["M9", 317.546, 252.731], ["M9", 317.546, 260.730], ["M9", 317.546, 268.729],
    ["M9", 322.546, 254.386], ["M9", 322.546, 260.730], ["M9", 322.546, 267.074], ["M9", 337.546, 29.588],
    ["M9", 337.546, 35.730], ["M9", 337.546, 41.872], ["M9", 342.546, 27.731], ["M9", 342.546, 35.730],
    ["M9", 342.546, 43.729], ["M9", 347.546, 29.386], ["M9", 347.546, 35.730], ["M9", 347.546, 42.074],
    ["M9", 337.546, 129.588], ["M9", 337.546, 135.730], ["M9", 337.546, 141.872], ["M9", 342.546, 127.731],
    ["M9", 342.546, 135.730], ["M9", 342.546, 143.729], ["M9", 347.546, 129.386], ["M9", 347.546, 135.730],
    ["M9", 347.546, 142.074], ["M9", 337.546, 229.588], ["M9", 337.546, 235.730], ["M9", 337.546, 241.872],
    ["M9", 342.546, 227.731], ["M9", 342.546, 235.730], ["M9", 342.546, 243.729], ["M9", 347.546, 229.386],
    ["M9", 347.546, 235.730], ["M9", 347.546, 242.074], ["M9", 362.546, 4.588], ["M9", 362.546, 10.730],
    ["M9", 362.546, 16.872], ["M9", 367.546, 2.731], ["M9", 367.546, 10.730], ["M9", 367.546, 18.729],
    ["M9", 372.546, 4.386], ["M9", 372.546, 10.730], ["M9", 372.546, 17.074], ["M9", 362.546, 104.588],
    ["M9", 362.546, 110.730], ["M9", 362.546, 116.872], ["M9", 367.546, 102.731], ["M9", 367.546, 110.730],
    ["M9", 367.546, 118.729], ["M9", 372.546, 104.386], ["M9", 372.546, 110.730], ["M9", 372.546, 117.074],
    ["M9", 362.546, 204.588], ["M9", 362.546, 210.730], ["M9", 362.546, 216.872], ["M9", 367.546, 202.731],
    ["M9", 367.546, 210.730], ["M9", 367.546, 218.729], ["M9", 372.546, 204.386], ["M9", 372.546, 210.730],
    ["M9", 372.546, 217.074],
]

[files]
synth = "build/gvd_top/synth.v"
def = "build/gvd_top/final.def"
gds = "build/gvd_top/final.gds"

# The views of record under views/ are copies of make handoff's output (make views-of-record).
[[rebuilt]]
committed = "views/gvd_top.lef"
built = "build/handoff/gvd_top/gvd_top.lef"

[[rebuilt]]
committed = "views/gvd_top_ss.lib"
built = "build/handoff/gvd_top/gvd_top_ss.lib"

[[rebuilt]]
committed = "views/gvd_top_ff.lib"
built = "build/handoff/gvd_top/gvd_top_ff.lib"

# The 1.25 GHz grade of release 2.0: an outline at most 5% over release 1.1's 114,240 um2, inside the
# limit's 133,700, and the full rate of every port.
[[goal]]
figure = "die_area_um2"
max = 119950.0

[[goal]]
figure = "bench_port_bits_per_cycle"
min = 8.0
