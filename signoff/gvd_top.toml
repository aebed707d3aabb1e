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
    ["M9", 15.046, 4.474], ["M9", 15.046, 10.110], ["M9", 15.046, 15.746], ["M9", 20.046, 2.139],
    ["M9", 20.046, 10.110], ["M9", 20.046, 18.081], ["M9", 25.046, 3.378], ["M9", 25.046, 10.110],
    ["M9", 25.046, 16.842], ["M9", 15.046, 104.474], ["M9", 15.046, 110.110], ["M9", 15.046, 115.746],
    ["M9", 20.046, 102.139], ["M9", 20.046, 110.110], ["M9", 20.046, 118.081], ["M9", 25.046, 103.378],
    ["M9", 25.046, 110.110], ["M9", 25.046, 116.842], ["M9", 15.046, 204.474], ["M9", 15.046, 210.110],
    ["M9", 15.046, 215.746], ["M9", 20.046, 202.139], ["M9", 20.046, 210.110], ["M9", 20.046, 218.081],
    ["M9", 25.046, 203.378], ["M9", 25.046, 210.110], ["M9", 25.046, 216.842], ["M9", 15.046, 304.474],
    ["M9", 15.046, 310.110], ["M9", 15.046, 315.746], ["M9", 20.046, 302.139], ["M9", 20.046, 310.110],
    ["M9", 20.046, 318.081], ["M9", 25.046, 303.378], ["M9", 25.046, 310.110], ["M9", 25.046, 316.842],
    ["M9", 40.046, 79.474], ["M9", 40.046, 85.110], ["M9", 40.046, 90.746], ["M9", 45.046, 77.139],
    ["M9", 45.046, 85.110], ["M9", 45.046, 93.081], ["M9", 50.046, 78.378], ["M9", 50.046, 85.110],
    ["M9", 50.046, 91.842], ["M9", 40.046, 179.474], ["M9", 40.046, 185.110], ["M9", 40.046, 190.746],
    ["M9", 45.046, 177.139], ["M9", 45.046, 185.110], ["M9", 45.046, 193.081], ["M9", 50.046, 178.378],
    ["M9", 50.046, 185.110], ["M9", 50.046, 191.842], ["M9", 40.046, 279.474], ["M9", 40.046, 285.110],
    ["M9", 40.046, 290.746], ["M9", 45.046, 277.139], ["M9", 45.046, 285.110], ["M9", 45.046, 293.081],
    ["M9", 50.046, 278.378], ["M9", 50.046, 285.110], ["M9", 50.046, 291.842], ["M9", 65.046, 54.474],
    ["M9", 65.046, 60.110], ["M9", 65.046, 65.746], ["M9", 70.046, 52.139], ["M9", 70.046, 60.110],
    ["M9", 70.046, 68.081], ["M9", 75.046, 53.378], ["M9", 75.046, 60.110], ["M9", 75.046, 66.842],
    ["M9", 65.046, 154.474], ["M9", 65.046, 160.110], ["M9", 65.046, 165.746], ["M9", 70.046, 152.139],
    ["M9", 70.046, 160.110], ["M9", 70.046, 168.081], ["M9", 75.046, 153.378], ["M9", 75.046, 160.110],
    ["M9", 75.046, 166.842], ["M9", 65.046, 254.474], ["M9", 65.046, 260.110], ["M9", 65.046, 265.746],
    ["M9", 70.046, 252.139], ["M9", 70.046, 260.110], ["M9", 70.046, 268.081], ["M9", 75.046, 253.378],
    ["M9", 75.046, 260.110], ["M9", 75.046, 266.842], ["M9", 90.046, 29.474], ["M9", 90.046, 35.110],
    ["M9", 90.046, 40.746], ["M9", 95.046, 27.139], ["M9", 95.046, 35.110], ["M9", 95.046, 43.081],
    ["M9", 100.046, 28.378], ["M9", 100.046, 35.110], ["M9", 100.046, 41.842], ["M9", 90.046, 129.474],
    ["M9", 90.046, 135.110], ["M9", 90.046, 140.746], ["M9", 95.046, 127.139], ["M9", 95.046, 135.110],
    ["M9", 95.046, 143.081], ["M9", 100.046, 128.378], ["M9", 100.046, 135.110], ["M9", 100.046, 141.842],
    ["M9", 90.046, 229.474], ["M9", 90.046, 235.110], ["M9", 90.046, 240.746], ["M9", 95.046, 227.139],
    ["M9", 95.046, 235.110], ["M9", 95.046, 243.081], ["M9", 100.046, 228.378], ["M9", 100.046, 235.110],
    ["M9", 100.046, 241.842], ["M9", 115.046, 4.474], ["M9", 115.046, 10.110], ["M9", 115.046, 15.746],
    ["M9", 120.046, 2.139], ["M9", 120.046, 10.110], ["M9", 120.046, 18.081], ["M9", 125.046, 3.378],
    ["M9", 125.046, 10.110], ["M9", 125.046, 16.842], ["M9", 115.046, 104.474], ["M9", 115.046, 110.110],
    ["M9", 115.046, 115.746], ["M9", 120.046, 102.139], ["M9", 120.046, 110.110], ["M9", 120.046, 118.081],
    ["M9", 125.046, 103.378], ["M9", 125.046, 110.110], ["M9", 125.046, 116.842], ["M9", 115.046, 204.474],
    ["M9", 115.046, 210.110], ["M9", 115.046, 215.746], ["M9", 120.046, 202.139], ["M9", 120.046, 210.110],
    ["M9", 120.046, 218.081], ["M9", 125.046, 203.378], ["M9", 125.046, 210.110], ["M9", 125.046, 216.842],
    ["M9", 115.046, 304.474], ["M9", 115.046, 310.110], ["M9", 115.046, 315.746], ["M9", 120.046, 302.139],
    ["M9", 120.046, 310.110], ["M9", 120.046, 318.081], ["M9", 125.046, 303.378], ["M9", 125.046, 310.110],
    ["M9", 125.046, 316.842], ["M9", 140.046, 79.474], ["M9", 140.046, 85.110], ["M9", 140.046, 90.746],
    ["M9", 145.046, 77.139], ["M9", 145.046, 85.110], ["M9", 145.046, 93.081], ["M9", 150.046, 78.378],
    ["M9", 150.046, 85.110], ["M9", 150.046, 91.842], ["M9", 140.046, 179.474], ["M9", 140.046, 185.110],
    ["M9", 140.046, 190.746], ["M9", 145.046, 177.139], ["M9", 145.046, 185.110], ["M9", 145.046, 193.081],
    ["M9", 150.046, 178.378], ["M9", 150.046, 185.110], ["M9", 150.046, 191.842], ["M9", 140.046, 279.474],
    ["M9", 140.046, 285.110], ["M9", 140.046, 290.746], ["M9", 145.046, 277.139], ["M9", 145.046, 285.110],
    ["M9", 145.046, 293.081], ["M9", 150.046, 278.378], ["M9", 150.046, 285.110], ["M9", 150.046, 291.842],
    ["M9", 165.046, 54.474], ["M9", 165.046, 60.110], ["M9", 165.046, 65.746], ["M9", 170.046, 52.139],
    ["M9", 170.046, 60.110], ["M9", 170.046, 68.081], ["M9", 175.046, 53.378], ["M9", 175.046, 60.110],
    ["M9", 175.046, 66.842], ["M9", 165.046, 154.474], ["M9", 165.046, 160.110], ["M9", 165.046, 165.746],
    ["M9", 170.046, 152.139], ["M9", 170.046, 160.110], ["M9", 170.046, 168.081], ["M9", 175.046, 153.378],
    ["M9", 175.046, 160.110], ["M9", 175.046, 166.842], ["M9", 165.046, 254.474], ["M9", 165.046, 260.110],
    ["M9", 165.046, 265.746], ["M9", 170.046, 252.139], ["M9", 170.046, 260.110], ["M9", 170.046, 268.081],
    ["M9", 175.046, 253.378], ["M9", 175.046, 260.110], ["M9", 175.046, 266.842], ["M9", 190.046, 29.474],
    ["M9", 190.046, 35.110], ["M9", 190.046, 40.746], ["M9", 195.046, 27.139], ["M9", 195.046, 35.110],
    ["M9", 195.046, 43.081], ["M9", 200.046, 28.378], ["M9", 200.046, 35.110], ["M9", 200.046, 41.842],
    ["M9", 190.046, 129.474], ["M9", 190.046, 135.110], ["M9", 190.046, 140.746], ["M9", 195.046, 127.139],
    ["M9", 195.046, 135.110], ["M9", 195.046, 143.081], ["M9", 200.046, 128.378], ["M9", 200.046, 135.110],
    ["M9", 200.046, 141.842], ["M9", 190.046, 229.474], ["M9", 190.046, 235.110], ["M9", 190.046, 240.746],
    ["M9", 195.046, 227.139], ["M9", 195.046, 235.110], ["M9", 195.046, 243.081], ["M9", 200.046, 228.378],
    ["M9", 200.046, 235.110], ["M9", 200.046, 241.842], ["M9", 215.046, 4.474], ["M9", 215.046, 10.110],
    ["M9", 215.046, 15.746], ["M9", 220.046, 2.139], ["M9", 220.046, 10.110], ["M9", 220.046, 18.081],
    ["M9", 225.046, 3.378], ["M9", 225.046, 10.110], ["M9", 225.046, 16.842], ["M9", 215.046, 104.474],
    ["M9", 215.046, 110.110], ["M9", 215.046, 115.746], ["M9", 220.046, 102.139], ["M9", 220.046, 110.110],
    ["M9", 220.046, 118.081], ["M9", 225.046, 103.378], ["M9", 225.046, 110.110], ["M9", 225.046, 116.842],
    ["M9", 215.046, 204.474], ["M9", 215.046, 210.110], ["M9", 215.046, 215.746], ["M9", 220.046, 202.139],
    ["M9", 220.046, 210.110], ["M9", 220.046, 218.081], ["M9", 225.046, 203.378], ["M9", 225.046, 210.110],
    ["M9", 225.046, 216.842], ["M9", 215.046, 304.474], ["M9", 215.046, 310.110], ["M9", 215.046, 315.746],
    ["M9", 220.046, 302.139], ["M9", 220.046, 310.110], ["M9", 220.046, 318.081], ["M9", 225.046, 303.378],
    ["M9", 225.046, 310.110], ["M9", 225.046, 316.842], ["M9", 240.046, 79.474], ["M9", 240.046, 85.110],
    ["M9", 240.046, 90.746], ["M9", 245.046, 77.139], ["M9", 245.046, 85.110], ["M9", 245.046, 93.081],
    ["M9", 250.046, 78.378], ["M9", 250.046, 85.110], ["M9", 250.046, 91.842], ["M9", 240.046, 179.474],
    ["M9", 240.046, 185.110], ["M9", 240.046, 190.746], ["M9", 245.046, 177.139], ["M9", 245.046, 185.110],
    ["M9", 245.046, 193.081], ["M9", 250.046, 178.378], ["M9", 250.046, 185.110], ["M9", 250.046, 191.842],
    ["M9", 240.046, 279.474], ["M9", 240.046, 285.110], ["M9", 240.046, 290.746], ["M9", 245.046, 277.139],
    ["M9", 245.046, 285.110], ["M9", 245.046, 293.081], ["M9", 250.046, 278.378], ["M9", 250.046, 285.110],
    ["M9", 250.046, 291.842], ["M9", 265.046, 54.474], ["M9", 265.046, 60.110], ["M9", 265.046, 65.746],
    ["M9", 270.046, 52.139], ["M9", 270.046, 60.110], ["M9", 270.046, 68.081], ["M9", 275.046, 53.378],
    ["M9", 275.046, 60.110], ["M9", 275.046, 66.842], ["M9", 265.046, 154.474], ["M9", 265.046, 160.110],
    ["M9", 265.046, 165.746], ["M9", 270.046, 152.139], ["M9", 270.046, 160.110], ["M9", 270.046, 168.081],
    ["M9", 275.046, 153.378], ["M9", 275.046, 160.110], ["M9", 275.046, 166.842], ["M9", 265.046, 254.474],
    ["M9", 265.046, 260.110], ["M9", 265.046, 265.746], ["M9", 270.046, 252.139], ["M9", 270.046, 260.110],
    ["M9", 270.046, 268.081], ["M9", 275.046, 253.378], ["M9", 275.046, 260.110], ["M9", 275.046, 266.842],
    ["M9", 290.046, 29.474], ["M9", 290.046, 35.110], ["M9", 290.046, 40.746], ["M9", 295.046, 27.139],
    ["M9", 295.046, 35.110], ["M9", 295.046, 43.081], ["M9", 300.046, 28.378], ["M9", 300.046, 35.110],
    ["M9", 300.046, 41.842], ["M9", 290.046, 129.474], ["M9", 290.046, 135.110], ["M9", 290.046, 140.746],
    ["M9", 295.046, 127.139], ["M9", 295.046, 135.110], ["M9", 295.046, 143.081], ["M9", 300.046, 128.378],
    ["M9", 300.046, 135.110], ["M9", 300.046, 141.842], ["M9", 290.046, 229.474], ["M9", 290.046, 235.110],
    ["M9", 290.046, 240.746], ["M9", 295.046, 227.139], ["M9", 295.046, 235.110], ["M9", 295.046, 243.081],
    ["M9", 300.046, 228.378], ["M9", 300.046, 235.110], ["M9", 300.046, 241.842], ["M9", 315.046, 4.474],
    ["M9", 315.046, 10.110], ["M9", 315.046, 15.746], ["M9", 320.046, 2.139], ["M9", 320.046, 10.110],
    ["M9", 320.046, 18.081], ["M9", 325.046, 3.378], ["M9", 325.046, 10.110], ["M9", 325.046, 16.842],
    ["M9", 315.046, 104.474], ["M9", 315.046, 110.110], ["M9", 315.046, 115.746], ["M9", 320.046, 102.139],
    ["M9", 320.046, 110.110], ["M9", 320.046, 118.081], ["M9", 325.046, 103.378], ["M9", 325.046, 110.110],
    ["M9", 325.046, 116.842], ["M9", 315.046, 204.474], ["M9", 315.046, 210.110], ["M9", 315.046, 215.746],
    ["M9", 320.046, 202.139], ["M9", 320.046, 210.110], ["M9", 320.046, 218.081], ["M9", 325.046, 203.378],
    ["M9", 325.046, 210.110], ["M9", 325.046, 216.842], ["M9", 315.046, 304.474], ["M9", 315.046, 310.110],
    ["M9", 315.046, 315.746], ["M9", 320.046, 302.139], ["M9", 320.046, 310.110], ["M9", 320.046, 318.081],
    ["M9", 325.046, 303.378], ["M9", 325.046, 310.110], ["M9", 325.046, 316.842], ["M9", 340.046, 79.474],
    ["M9", 340.046, 85.110], ["M9", 340.046, 90.746], ["M9", 345.046, 77.139], ["M9", 345.046, 85.110],
    ["M9", 345.046, 93.081], ["M9", 350.046, 78.378], ["M9", 350.046, 85.110], ["M9", 350.046, 91.842],
    ["M9", 340.046, 179.474], ["M9", 340.046, 185.110], ["M9", 340.046, 190.746], ["M9", 345.046, 177.139],
    ["M9", 345.046, 185.110], ["M9", 345.046, 193.081], ["M9", 350.046, 178.378], ["M9", 350.046, 185.110],
    ["M9", 350.046, 191.842], ["M9", 340.046, 279.474], ["M9", 340.046, 285.110], ["M9", 340.046, 290.746],
    ["M9", 345.046, 277.139], ["M9", 345.046, 285.110], ["M9", 345.046, 293.081], ["M9", 350.046, 278.378],
    ["M9", 350.046, 285.110], ["M9", 350.046, 291.842], ["M9", 365.046, 54.474], ["M9", 365.046, 60.110],
    ["M9", 365.046, 65.746], ["M9", 370.046, 52.139], ["M9", 370.046, 60.110], ["M9", 370.046, 68.081],
    ["M9", 375.046, 53.378], ["M9", 375.046, 60.110], ["M9", 375.046, 66.842], ["M9", 365.046, 154.474],
    ["M9", 365.046, 160.110], ["M9", 365.046, 165.746], ["M9", 370.046, 152.139], ["M9", 370.046, 160.110],
    ["M9", 370.046, 168.081], ["M9", 375.046, 153.378], ["M9", 375.046, 160.110], ["M9", 375.046, 166.842],
    ["M9", 365.046, 254.474], ["M9", 365.046, 260.110], ["M9", 365.046, 265.746], ["M9", 370.046, 252.139],
    ["M9", 370.046, 260.110], ["M9", 370.046, 268.081], ["M9", 375.046, 253.378], ["M9", 375.046, 260.110],
    ["M9", 375.046, 266.842], ["M9", 390.046, 29.474], ["M9", 390.046, 35.110], ["M9", 390.046, 40.746],
    ["M9", 395.046, 27.139], ["M9", 395.046, 35.110], ["M9", 395.046, 43.081], ["M9", 400.046, 28.378],
    ["M9", 400.046, 35.110], ["M9", 400.046, 41.842], ["M9", 390.046, 129.474], ["M9", 390.046, 135.110],
    ["M9", 390.046, 140.746], ["M9", 395.046, 127.139], ["M9", 395.046, 135.110], ["M9", 395.046, 143.081],
    ["M9", 400.046, 128.378], ["M9", 400.046, 135.110], ["M9", 400.046, 141.842], ["M9", 390.046, 229.474],
    ["M9", 390.046, 235.110], ["M9", 390.046, 240.746], ["M9", 395.046, 227.139], ["M9", 395.046, 235.110],
    ["M9", 395.046, 243.081], ["M9", 400.046, 228.378], ["M9", 400.046, 235.110], ["M9", 400.046, 241.842],
]
sources.VSS = [
    ["M9", 17.546, 52.768], ["M9", 17.546, 60.110], ["M9", 17.546, 67.452], ["M9", 22.546, 52.320],
    ["M9", 22.546, 60.110], ["M9", 22.546, 67.900], ["M9", 27.546, 55.931], ["M9", 27.546, 60.110],
    ["M9", 27.546, 64.289], ["M9", 17.546, 152.768], ["M9", 17.546, 160.110], ["M9", 17.546, 167.452],
    ["M9", 22.546, 152.320], ["M9", 22.546, 160.110], ["M9", 22.546, 167.900], ["M9", 27.546, 155.931],
    ["M9", 27.546, 160.110], ["M9", 27.546, 164.289], ["M9", 17.546, 252.768], ["M9", 17.546, 260.110],
    ["M9", 17.546, 267.452], ["M9", 22.546, 252.320], ["M9", 22.546, 260.110], ["M9", 22.546, 267.900],
    ["M9", 27.546, 255.931], ["M9", 27.546, 260.110], ["M9", 27.546, 264.289], ["M9", 42.546, 27.768],
    ["M9", 42.546, 35.110], ["M9", 42.546, 42.452], ["M9", 47.546, 27.320], ["M9", 47.546, 35.110],
    ["M9", 47.546, 42.900], ["M9", 52.546, 30.931], ["M9", 52.546, 35.110], ["M9", 52.546, 39.289],
    ["M9", 42.546, 127.768], ["M9", 42.546, 135.110], ["M9", 42.546, 142.452], ["M9", 47.546, 127.320],
    ["M9", 47.546, 135.110], ["M9", 47.546, 142.900], ["M9", 52.546, 130.931], ["M9", 52.546, 135.110],
    ["M9", 52.546, 139.289], ["M9", 42.546, 227.768], ["M9", 42.546, 235.110], ["M9", 42.546, 242.452],
    ["M9", 47.546, 227.320], ["M9", 47.546, 235.110], ["M9", 47.546, 242.900], ["M9", 52.546, 230.931],
    ["M9", 52.546, 235.110], ["M9", 52.546, 239.289], ["M9", 67.546, 2.768], ["M9", 67.546, 10.110],
    ["M9", 67.546, 17.452], ["M9", 72.546, 2.320], ["M9", 72.546, 10.110], ["M9", 72.546, 17.900],
    ["M9", 77.546, 5.931], ["M9", 77.546, 10.110], ["M9", 77.546, 14.289], ["M9", 67.546, 102.768],
    ["M9", 67.546, 110.110], ["M9", 67.546, 117.452], ["M9", 72.546, 102.320], ["M9", 72.546, 110.110],
    ["M9", 72.546, 117.900], ["M9", 77.546, 105.931], ["M9", 77.546, 110.110], ["M9", 77.546, 114.289],
    ["M9", 67.546, 202.768], ["M9", 67.546, 210.110], ["M9", 67.546, 217.452], ["M9", 72.546, 202.320],
    ["M9", 72.546, 210.110], ["M9", 72.546, 217.900], ["M9", 77.546, 205.931], ["M9", 77.546, 210.110],
    ["M9", 77.546, 214.289], ["M9", 67.546, 302.768], ["M9", 67.546, 310.110], ["M9", 67.546, 317.452],
    ["M9", 72.546, 302.320], ["M9", 72.546, 310.110], ["M9", 72.546, 317.900], ["M9", 77.546, 305.931],
    ["M9", 77.546, 310.110], ["M9", 77.546, 314.289], ["M9", 92.546, 77.768], ["M9", 92.546, 85.110],
    ["M9", 92.546, 92.452], ["M9", 97.546, 77.320], ["M9", 97.546, 85.110], ["M9", 97.546, 92.900],
    ["M9", 102.546, 80.931], ["M9", 102.546, 85.110], ["M9", 102.546, 89.289], ["M9", 92.546, 177.768],
    ["M9", 92.546, 185.110], ["M9", 92.546, 192.452], ["M9", 97.546, 177.320], ["M9", 97.546, 185.110],
    ["M9", 97.546, 192.900], ["M9", 102.546, 180.931], ["M9", 102.546, 185.110], ["M9", 102.546, 189.289],
    ["M9", 92.546, 277.768], ["M9", 92.546, 285.110], ["M9", 92.546, 292.452], ["M9", 97.546, 277.320],
    ["M9", 97.546, 285.110], ["M9", 97.546, 292.900], ["M9", 102.546, 280.931], ["M9", 102.546, 285.110],
    ["M9", 102.546, 289.289], ["M9", 117.546, 52.768], ["M9", 117.546, 60.110], ["M9", 117.546, 67.452],
    ["M9", 122.546, 52.320], ["M9", 122.546, 60.110], ["M9", 122.546, 67.900], ["M9", 127.546, 55.931],
    ["M9", 127.546, 60.110], ["M9", 127.546, 64.289], ["M9", 117.546, 152.768], ["M9", 117.546, 160.110],
    ["M9", 117.546, 167.452], ["M9", 122.546, 152.320], ["M9", 122.546, 160.110], ["M9", 122.546, 167.900],
    ["M9", 127.546, 155.931], ["M9", 127.546, 160.110], ["M9", 127.546, 164.289], ["M9", 117.546, 252.768],
    ["M9", 117.546, 260.110], ["M9", 117.546, 267.452], ["M9", 122.546, 252.320], ["M9", 122.546, 260.110],
    ["M9", 122.546, 267.900], ["M9", 127.546, 255.931], ["M9", 127.546, 260.110], ["M9", 127.546, 264.289],
    ["M9", 142.546, 27.768], ["M9", 142.546, 35.110], ["M9", 142.546, 42.452], ["M9", 147.546, 27.320],
    ["M9", 147.546, 35.110], ["M9", 147.546, 42.900], ["M9", 152.546, 30.931], ["M9", 152.546, 35.110],
    ["M9", 152.546, 39.289], ["M9", 142.546, 127.768], ["M9", 142.546, 135.110], ["M9", 142.546, 142.452],
    ["M9", 147.546, 127.320], ["M9", 147.546, 135.110], ["M9", 147.546, 142.900], ["M9", 152.546, 130.931],
    ["M9", 152.546, 135.110], ["M9", 152.546, 139.289], ["M9", 142.546, 227.768], ["M9", 142.546, 235.110],
    ["M9", 142.546, 242.452], ["M9", 147.546, 227.320], ["M9", 147.546, 235.110], ["M9", 147.546, 242.900],
    ["M9", 152.546, 230.931], ["M9", 152.546, 235.110], ["M9", 152.546, 239.289], ["M9", 167.546, 2.768],
    ["M9", 167.546, 10.110], ["M9", 167.546, 17.452], ["M9", 172.546, 2.320], ["M9", 172.546, 10.110],
    ["M9", 172.546, 17.900], ["M9", 177.546, 5.931], ["M9", 177.546, 10.110], ["M9", 177.546, 14.289],
    ["M9", 167.546, 102.768], ["M9", 167.546, 110.110], ["M9", 167.546, 117.452], ["M9", 172.546, 102.320],
    ["M9", 172.546, 110.110], ["M9", 172.546, 117.900], ["M9", 177.546, 105.931], ["M9", 177.546, 110.110],
    ["M9", 177.546, 114.289], ["M9", 167.546, 202.768], ["M9", 167.546, 210.110], ["M9", 167.546, 217.452],
    ["M9", 172.546, 202.320], ["M9", 172.546, 210.110], ["M9", 172.546, 217.900], ["M9", 177.546, 205.931],
    ["M9", 177.546, 210.110], ["M9", 177.546, 214.289], ["M9", 167.546, 302.768], ["M9", 167.546, 310.110],
    ["M9", 167.546, 317.452], ["M9", 172.546, 302.320], ["M9", 172.546, 310.110], ["M9", 172.546, 317.900],
    ["M9", 177.546, 305.931], ["M9", 177.546, 310.110], ["M9", 177.546, 314.289], ["M9", 192.546, 77.768],
    ["M9", 192.546, 85.110], ["M9", 192.546, 92.452], ["M9", 197.546, 77.320], ["M9", 197.546, 85.110],
    ["M9", 197.546, 92.900], ["M9", 202.546, 80.931], ["M9", 202.546, 85.110], ["M9", 202.546, 89.289],
    ["M9", 192.546, 177.768], ["M9", 192.546, 185.110], ["M9", 192.546, 192.452], ["M9", 197.546, 177.320],
    ["M9", 197.546, 185.110], ["M9", 197.546, 192.900], ["M9", 202.546, 180.931], ["M9", 202.546, 185.110],
    ["M9", 202.546, 189.289], ["M9", 192.546, 277.768], ["M9", 192.546, 285.110], ["M9", 192.546, 292.452],
    ["M9", 197.546, 277.320], ["M9", 197.546, 285.110], ["M9", 197.546, 292.900], ["M9", 202.546, 280.931],
    ["M9", 202.546, 285.110], ["M9", 202.546, 289.289], ["M9", 217.546, 52.768], ["M9", 217.546, 60.110],
    ["M9", 217.546, 67.452], ["M9", 222.546, 52.320], ["M9", 222.546, 60.110], ["M9", 222.546, 67.900],
    ["M9", 227.546, 55.931], ["M9", 227.546, 60.110], ["M9", 227.546, 64.289], ["M9", 217.546, 152.768],
    ["M9", 217.546, 160.110], ["M9", 217.546, 167.452], ["M9", 222.546, 152.320], ["M9", 222.546, 160.110],
    ["M9", 222.546, 167.900], ["M9", 227.546, 155.931], ["M9", 227.546, 160.110], ["M9", 227.546, 164.289],
    ["M9", 217.546, 252.768], ["M9", 217.546, 260.110], ["M9", 217.546, 267.452], ["M9", 222.546, 252.320],
    ["M9", 222.546, 260.110], ["M9", 222.546, 267.900], ["M9", 227.546, 255.931], ["M9", 227.546, 260.110],
    ["M9", 227.546, 264.289], ["M9", 242.546, 27.768], ["M9", 242.546, 35.110], ["M9", 242.546, 42.452],
    ["M9", 247.546, 27.320], ["M9", 247.546, 35.110], ["M9", 247.546, 42.900], ["M9", 252.546, 30.931],
    ["M9", 252.546, 35.110], ["M9", 252.546, 39.289], ["M9", 242.546, 127.768], ["M9", 242.546, 135.110],
    ["M9", 242.546, 142.452], ["M9", 247.546, 127.320], ["M9", 247.546, 135.110], ["M9", 247.546, 142.900],
    ["M9", 252.546, 130.931], ["M9", 252.546, 135.110], ["M9", 252.546, 139.289], ["M9", 242.546, 227.768],
    ["M9", 242.546, 235.110], ["M9", 242.546, 242.452], ["M9", 247.546, 227.320], ["M9", 247.546, 235.110],
    ["M9", 247.546, 242.900], ["M9", 252.546, 230.931], ["M9", 252.546, 235.110], ["M9", 252.546, 239.289],
    ["M9", 267.546, 2.768], ["M9", 267.546, 10.110], ["M9", 267.546, 17.452], ["M9", 272.546, 2.320],
    ["M9", 272.546, 10.110], ["M9", 272.546, 17.900], ["M9", 277.546, 5.931], ["M9", 277.546, 10.110],
    ["M9", 277.546, 14.289], ["M9", 267.546, 102.768], ["M9", 267.546, 110.110], ["M9", 267.546, 117.452],
    ["M9", 272.546, 102.320], ["M9", 272.546, 110.110], ["M9", 272.546, 117.900], ["M9", 277.546, 105.931],
    ["M9", 277.546, 110.110], ["M9", 277.546, 114.289], ["M9", 267.546, 202.768], ["M9", 267.546, 210.110],
    ["M9", 267.546, 217.452], ["M9", 272.546, 202.320], ["M9", 272.546, 210.110], ["M9", 272.546, 217.900],
    ["M9", 277.546, 205.931], ["M9", 277.546, 210.110], ["M9", 277.546, 214.289], ["M9", 267.546, 302.768],
    ["M9", 267.546, 310.110], ["M9", 267.546, 317.452], ["M9", 272.546, 302.320], ["M9", 272.546, 310.110],
    ["M9", 272.546, 317.900], ["M9", 277.546, 305.931], ["M9", 277.546, 310.110], ["M9", 277.546, 314.289],
    ["M9", 292.546, 77.768], ["M9", 292.546, 85.110], ["M9", 292.546, 92.452], ["M9", 297.546, 77.320],
    ["M9", 297.546, 85.110], ["M9", 297.546, 92.900], ["M9", 302.546, 80.931], ["M9", 302.546, 85.110],
    ["M9", 302.546, 89.289], ["M9", 292.546, 177.768], ["M9", 292.546, 185.110], ["M9", 292.546, 192.452],
    ["M9", 297.546, 177.320], ["M9", 297.546, 185.110], ["M9", 297.546, 192.900], ["M9", 302.546, 180.931],
    ["M9", 302.546, 185.110], ["M9", 302.546, 189.289], ["M9", 292.546, 277.768], ["M9", 292.546, 285.110],
    ["M9", 292.546, 292.452], ["M9", 297.546, 277.320], ["M9", 297.546, 285.110], ["M9", 297.546, 292.900],
    ["M9", 302.546, 280.931], ["M9", 302.546, 285.110], ["M9", 302.546, 289.289], ["M9", 317.546, 52.768],
    ["M9", 317.546, 60.110], ["M9", 317.546, 67.452], ["M9", 322.546, 52.320], ["M9", 322.546, 60.110],
    ["M9", 322.546, 67.900], ["M9", 327.546, 55.931], ["M9", 327.546, 60.110], ["M9", 327.546, 64.289],
    ["M9", 317.546, 152.768], ["M9", 317.546, 160.110], ["M9", 317.546, 167.452], ["M9", 322.546, 152.320],
    ["M9", 322.546, 160.110], ["M9", 322.546, 167.900], ["M9", 327.546, 155.931], ["M9", 327.546, 160.110],
    ["M9", 327.546, 164.289], ["M9", 317.546, 252.768], ["M9", 317.546, 260.110], ["M9", 317.546, 267.452],
    ["M9", 322.546, 252.320], ["M9", 322.546, 260.110], ["M9", 322.546, 267.900], ["M9", 327.546, 255.931],
    ["M9", 327.546, 260.110], ["M9", 327.546, 264.289], ["M9", 342.546, 27.768], ["M9", 342.546, 35.110],
    ["M9", 342.546, 42.452], ["M9", 347.546, 27.320], ["M9", 347.546, 35.110], ["M9", 347.546, 42.900],
    ["M9", 352.546, 30.931], ["M9", 352.546, 35.110], ["M9", 352.546, 39.289], ["M9", 342.546, 127.768],
    ["M9", 342.546, 135.110], ["M9", 342.546, 142.452], ["M9", 347.546, 127.320], ["M9", 347.546, 135.110],
    ["M9", 347.546, 142.900], ["M9", 352.546, 130.931], ["M9", 352.546, 135.110], ["M9", 352.546, 139.289],
    ["M9", 342.546, 227.768], ["M9", 342.546, 235.110], ["M9", 342.546, 242.452], ["M9", 347.546, 227.320],
    ["M9", 347.546, 235.110], ["M9", 347.546, 242.900], ["M9", 352.546, 230.931], ["M9", 352.546, 235.110],
    ["M9", 352.546, 239.289], ["M9", 367.546, 2.768], ["M9", 367.546, 10.110], ["M9", 367.546, 17.452],
    ["M9", 372.546, 2.320], ["M9", 372.546, 10.110], ["M9", 372.546, 17.900], ["M9", 377.546, 5.931],
    ["M9", 377.546, 10.110], ["M9", 377.546, 14.289], ["M9", 367.546, 102.768], ["M9", 367.546, 110.110],
    ["M9", 367.546, 117.452], ["M9", 372.546, 102.320], ["M9", 372.546, 110.110], ["M9", 372.546, 117.900],
    ["M9", 377.546, 105.931], ["M9", 377.546, 110.110], ["M9", 377.546, 114.289], ["M9", 367.546, 202.768],
    ["M9", 367.546, 210.110], ["M9", 367.546, 217.452], ["M9", 372.546, 202.320], ["M9", 372.546, 210.110],
    ["M9", 372.546, 217.900], ["M9", 377.546, 205.931], ["M9", 377.546, 210.110], ["M9", 377.546, 214.289],
    ["M9", 367.546, 302.768], ["M9", 367.546, 310.110], ["M9", 367.546, 317.452], ["M9", 372.546, 302.320],
    ["M9", 372.546, 310.110], ["M9", 372.546, 317.900], ["M9", 377.546, 305.931], ["M9", 377.546, 310.110],
    ["M9", 377.546, 314.289], ["M9", 392.546, 77.768], ["M9", 392.546, 85.110], ["M9", 392.546, 92.452],
    ["M9", 397.546, 77.320], ["M9", 397.546, 85.110], ["M9", 397.546, 92.900], ["M9", 402.546, 80.931],
    ["M9", 402.546, 85.110], ["M9", 402.546, 89.289], ["M9", 392.546, 177.768], ["M9", 392.546, 185.110],
    ["M9", 392.546, 192.452], ["M9", 397.546, 177.320], ["M9", 397.546, 185.110], ["M9", 397.546, 192.900],
    ["M9", 402.546, 180.931], ["M9", 402.546, 185.110], ["M9", 402.546, 189.289], ["M9", 392.546, 277.768],
    ["M9", 392.546, 285.110], ["M9", 392.546, 292.452], ["M9", 397.546, 277.320], ["M9", 397.546, 285.110],
    ["M9", 397.546, 292.900], ["M9", 402.546, 280.931], ["M9", 402.546, 285.110], ["M9", 402.546, 289.289],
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

# The outline of release 1.1 at 62% and 1.3:1 from the areas of its tiles, SRAMs and own cells
# (385.344 x 296.460 um), below the limit's 133,700.
[[goal]]
figure = "die_area_um2"
max = 114240.0
