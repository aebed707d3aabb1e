include = "signoff/gvd_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/gvd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvd_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/cells/fakeregfile_128x64.sv"]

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
    "u_reset_ctrl.fabric_held_n*",
    "u_reset_ctrl.u_fabric_to_core.rst_out_n*",
]
reason = "Gray-coded FIFO word pointers, the configuration request and acknowledge toggles, each domain's synchronized reset into the other domain, and the fabric's held-reset register returned to the core domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_handler.request_word*", "u_agent*.response_status*", "u_agent*.response_data*"]
reason = "the broadcast request word and each agent's response word are held across their handshake and loaded only after the synchronized toggle"

# The top's drop is analysed from its bumps, one a rail every 40 um, VDD and VSS half a pitch apart, each
# a 16 um pad on the M9 straps of its rail beneath it (make top-bumps, for the present outline).
[power]
# Feed points below are written by scripts/bump_sources.py from the floorplan's bump step.
sources.VDD = [
    ["M9", 10.046, 8.175], ["M9", 10.046, 11.740], ["M9", 10.046, 15.305], ["M9", 15.046, 4.038],
    ["M9", 15.046, 11.740], ["M9", 15.046, 19.442], ["M9", 20.046, 4.260], ["M9", 20.046, 11.740],
    ["M9", 20.046, 19.220], ["M9", 25.046, 10.138], ["M9", 25.046, 11.740], ["M9", 25.046, 13.342],
    ["M9", 10.046, 88.175], ["M9", 10.046, 91.740], ["M9", 10.046, 95.305], ["M9", 15.046, 84.038],
    ["M9", 15.046, 91.740], ["M9", 15.046, 99.442], ["M9", 20.046, 84.260], ["M9", 20.046, 91.740],
    ["M9", 20.046, 99.220], ["M9", 25.046, 90.138], ["M9", 25.046, 91.740], ["M9", 25.046, 93.342],
    ["M9", 10.046, 168.175], ["M9", 10.046, 171.740], ["M9", 10.046, 175.305], ["M9", 15.046, 164.038],
    ["M9", 15.046, 171.740], ["M9", 15.046, 179.442], ["M9", 20.046, 164.260], ["M9", 20.046, 171.740],
    ["M9", 20.046, 179.220], ["M9", 25.046, 170.138], ["M9", 25.046, 171.740], ["M9", 25.046, 173.342],
    ["M9", 10.046, 248.175], ["M9", 10.046, 251.740], ["M9", 10.046, 255.305], ["M9", 15.046, 244.038],
    ["M9", 15.046, 251.740], ["M9", 15.046, 259.442], ["M9", 20.046, 244.260], ["M9", 20.046, 251.740],
    ["M9", 20.046, 259.220], ["M9", 25.046, 250.138], ["M9", 25.046, 251.740], ["M9", 25.046, 253.342],
    ["M9", 30.046, 68.175], ["M9", 30.046, 71.740], ["M9", 30.046, 75.305], ["M9", 35.046, 64.038],
    ["M9", 35.046, 71.740], ["M9", 35.046, 79.442], ["M9", 40.046, 64.260], ["M9", 40.046, 71.740],
    ["M9", 40.046, 79.220], ["M9", 45.046, 70.138], ["M9", 45.046, 71.740], ["M9", 45.046, 73.342],
    ["M9", 30.046, 148.175], ["M9", 30.046, 151.740], ["M9", 30.046, 155.305], ["M9", 35.046, 144.038],
    ["M9", 35.046, 151.740], ["M9", 35.046, 159.442], ["M9", 40.046, 144.260], ["M9", 40.046, 151.740],
    ["M9", 40.046, 159.220], ["M9", 45.046, 150.138], ["M9", 45.046, 151.740], ["M9", 45.046, 153.342],
    ["M9", 30.046, 228.175], ["M9", 30.046, 231.740], ["M9", 30.046, 235.305], ["M9", 35.046, 224.038],
    ["M9", 35.046, 231.740], ["M9", 35.046, 239.442], ["M9", 40.046, 224.260], ["M9", 40.046, 231.740],
    ["M9", 40.046, 239.220], ["M9", 45.046, 230.138], ["M9", 45.046, 231.740], ["M9", 45.046, 233.342],
    ["M9", 50.046, 48.175], ["M9", 50.046, 51.740], ["M9", 50.046, 55.305], ["M9", 55.046, 44.038],
    ["M9", 55.046, 51.740], ["M9", 55.046, 59.442], ["M9", 60.046, 44.260], ["M9", 60.046, 51.740],
    ["M9", 60.046, 59.220], ["M9", 65.046, 50.138], ["M9", 65.046, 51.740], ["M9", 65.046, 53.342],
    ["M9", 50.046, 128.175], ["M9", 50.046, 131.740], ["M9", 50.046, 135.305], ["M9", 55.046, 124.038],
    ["M9", 55.046, 131.740], ["M9", 55.046, 139.442], ["M9", 60.046, 124.260], ["M9", 60.046, 131.740],
    ["M9", 60.046, 139.220], ["M9", 65.046, 130.138], ["M9", 65.046, 131.740], ["M9", 65.046, 133.342],
    ["M9", 50.046, 208.175], ["M9", 50.046, 211.740], ["M9", 50.046, 215.305], ["M9", 55.046, 204.038],
    ["M9", 55.046, 211.740], ["M9", 55.046, 219.442], ["M9", 60.046, 204.260], ["M9", 60.046, 211.740],
    ["M9", 60.046, 219.220], ["M9", 65.046, 210.138], ["M9", 65.046, 211.740], ["M9", 65.046, 213.342],
    ["M9", 50.046, 288.175], ["M9", 50.046, 291.740], ["M9", 50.046, 295.305], ["M9", 55.046, 284.038],
    ["M9", 55.046, 291.740], ["M9", 55.046, 299.442], ["M9", 60.046, 284.260], ["M9", 60.046, 291.740],
    ["M9", 60.046, 299.220], ["M9", 65.046, 290.138], ["M9", 65.046, 291.740], ["M9", 65.046, 293.342],
    ["M9", 70.046, 28.175], ["M9", 70.046, 31.740], ["M9", 70.046, 35.305], ["M9", 75.046, 24.038],
    ["M9", 75.046, 31.740], ["M9", 75.046, 39.442], ["M9", 80.046, 24.260], ["M9", 80.046, 31.740],
    ["M9", 80.046, 39.220], ["M9", 85.046, 30.138], ["M9", 85.046, 31.740], ["M9", 85.046, 33.342],
    ["M9", 70.046, 108.175], ["M9", 70.046, 111.740], ["M9", 70.046, 115.305], ["M9", 75.046, 104.038],
    ["M9", 75.046, 111.740], ["M9", 75.046, 119.442], ["M9", 80.046, 104.260], ["M9", 80.046, 111.740],
    ["M9", 80.046, 119.220], ["M9", 85.046, 110.138], ["M9", 85.046, 111.740], ["M9", 85.046, 113.342],
    ["M9", 70.046, 188.175], ["M9", 70.046, 191.740], ["M9", 70.046, 195.305], ["M9", 75.046, 184.038],
    ["M9", 75.046, 191.740], ["M9", 75.046, 199.442], ["M9", 80.046, 184.260], ["M9", 80.046, 191.740],
    ["M9", 80.046, 199.220], ["M9", 85.046, 190.138], ["M9", 85.046, 191.740], ["M9", 85.046, 193.342],
    ["M9", 70.046, 268.175], ["M9", 70.046, 271.740], ["M9", 70.046, 275.305], ["M9", 75.046, 264.038],
    ["M9", 75.046, 271.740], ["M9", 75.046, 279.442], ["M9", 80.046, 264.260], ["M9", 80.046, 271.740],
    ["M9", 80.046, 279.220], ["M9", 85.046, 270.138], ["M9", 85.046, 271.740], ["M9", 85.046, 273.342],
    ["M9", 90.046, 8.175], ["M9", 90.046, 11.740], ["M9", 90.046, 15.305], ["M9", 95.046, 4.038],
    ["M9", 95.046, 11.740], ["M9", 95.046, 19.442], ["M9", 100.046, 4.260], ["M9", 100.046, 11.740],
    ["M9", 100.046, 19.220], ["M9", 105.046, 10.138], ["M9", 105.046, 11.740], ["M9", 105.046, 13.342],
    ["M9", 90.046, 88.175], ["M9", 90.046, 91.740], ["M9", 90.046, 95.305], ["M9", 95.046, 84.038],
    ["M9", 95.046, 91.740], ["M9", 95.046, 99.442], ["M9", 100.046, 84.260], ["M9", 100.046, 91.740],
    ["M9", 100.046, 99.220], ["M9", 105.046, 90.138], ["M9", 105.046, 91.740], ["M9", 105.046, 93.342],
    ["M9", 90.046, 168.175], ["M9", 90.046, 171.740], ["M9", 90.046, 175.305], ["M9", 95.046, 164.038],
    ["M9", 95.046, 171.740], ["M9", 95.046, 179.442], ["M9", 100.046, 164.260], ["M9", 100.046, 171.740],
    ["M9", 100.046, 179.220], ["M9", 105.046, 170.138], ["M9", 105.046, 171.740], ["M9", 105.046, 173.342],
    ["M9", 90.046, 248.175], ["M9", 90.046, 251.740], ["M9", 90.046, 255.305], ["M9", 95.046, 244.038],
    ["M9", 95.046, 251.740], ["M9", 95.046, 259.442], ["M9", 100.046, 244.260], ["M9", 100.046, 251.740],
    ["M9", 100.046, 259.220], ["M9", 105.046, 250.138], ["M9", 105.046, 251.740], ["M9", 105.046, 253.342],
    ["M9", 110.046, 68.175], ["M9", 110.046, 71.740], ["M9", 110.046, 75.305], ["M9", 115.046, 64.038],
    ["M9", 115.046, 71.740], ["M9", 115.046, 79.442], ["M9", 120.046, 64.260], ["M9", 120.046, 71.740],
    ["M9", 120.046, 79.220], ["M9", 125.046, 70.138], ["M9", 125.046, 71.740], ["M9", 125.046, 73.342],
    ["M9", 110.046, 148.175], ["M9", 110.046, 151.740], ["M9", 110.046, 155.305], ["M9", 115.046, 144.038],
    ["M9", 115.046, 151.740], ["M9", 115.046, 159.442], ["M9", 120.046, 144.260], ["M9", 120.046, 151.740],
    ["M9", 120.046, 159.220], ["M9", 125.046, 150.138], ["M9", 125.046, 151.740], ["M9", 125.046, 153.342],
    ["M9", 110.046, 228.175], ["M9", 110.046, 231.740], ["M9", 110.046, 235.305], ["M9", 115.046, 224.038],
    ["M9", 115.046, 231.740], ["M9", 115.046, 239.442], ["M9", 120.046, 224.260], ["M9", 120.046, 231.740],
    ["M9", 120.046, 239.220], ["M9", 125.046, 230.138], ["M9", 125.046, 231.740], ["M9", 125.046, 233.342],
    ["M9", 130.046, 48.175], ["M9", 130.046, 51.740], ["M9", 130.046, 55.305], ["M9", 135.046, 44.038],
    ["M9", 135.046, 51.740], ["M9", 135.046, 59.442], ["M9", 140.046, 44.260], ["M9", 140.046, 51.740],
    ["M9", 140.046, 59.220], ["M9", 145.046, 50.138], ["M9", 145.046, 51.740], ["M9", 145.046, 53.342],
    ["M9", 130.046, 128.175], ["M9", 130.046, 131.740], ["M9", 130.046, 135.305], ["M9", 135.046, 124.038],
    ["M9", 135.046, 131.740], ["M9", 135.046, 139.442], ["M9", 140.046, 124.260], ["M9", 140.046, 131.740],
    ["M9", 140.046, 139.220], ["M9", 145.046, 130.138], ["M9", 145.046, 131.740], ["M9", 145.046, 133.342],
    ["M9", 130.046, 208.175], ["M9", 130.046, 211.740], ["M9", 130.046, 215.305], ["M9", 135.046, 204.038],
    ["M9", 135.046, 211.740], ["M9", 135.046, 219.442], ["M9", 140.046, 204.260], ["M9", 140.046, 211.740],
    ["M9", 140.046, 219.220], ["M9", 145.046, 210.138], ["M9", 145.046, 211.740], ["M9", 145.046, 213.342],
    ["M9", 130.046, 288.175], ["M9", 130.046, 291.740], ["M9", 130.046, 295.305], ["M9", 135.046, 284.038],
    ["M9", 135.046, 291.740], ["M9", 135.046, 299.442], ["M9", 140.046, 284.260], ["M9", 140.046, 291.740],
    ["M9", 140.046, 299.220], ["M9", 145.046, 290.138], ["M9", 145.046, 291.740], ["M9", 145.046, 293.342],
    ["M9", 150.046, 28.175], ["M9", 150.046, 31.740], ["M9", 150.046, 35.305], ["M9", 155.046, 24.038],
    ["M9", 155.046, 31.740], ["M9", 155.046, 39.442], ["M9", 160.046, 24.260], ["M9", 160.046, 31.740],
    ["M9", 160.046, 39.220], ["M9", 165.046, 30.138], ["M9", 165.046, 31.740], ["M9", 165.046, 33.342],
    ["M9", 150.046, 108.175], ["M9", 150.046, 111.740], ["M9", 150.046, 115.305], ["M9", 155.046, 104.038],
    ["M9", 155.046, 111.740], ["M9", 155.046, 119.442], ["M9", 160.046, 104.260], ["M9", 160.046, 111.740],
    ["M9", 160.046, 119.220], ["M9", 165.046, 110.138], ["M9", 165.046, 111.740], ["M9", 165.046, 113.342],
    ["M9", 150.046, 188.175], ["M9", 150.046, 191.740], ["M9", 150.046, 195.305], ["M9", 155.046, 184.038],
    ["M9", 155.046, 191.740], ["M9", 155.046, 199.442], ["M9", 160.046, 184.260], ["M9", 160.046, 191.740],
    ["M9", 160.046, 199.220], ["M9", 165.046, 190.138], ["M9", 165.046, 191.740], ["M9", 165.046, 193.342],
    ["M9", 150.046, 268.175], ["M9", 150.046, 271.740], ["M9", 150.046, 275.305], ["M9", 155.046, 264.038],
    ["M9", 155.046, 271.740], ["M9", 155.046, 279.442], ["M9", 160.046, 264.260], ["M9", 160.046, 271.740],
    ["M9", 160.046, 279.220], ["M9", 165.046, 270.138], ["M9", 165.046, 271.740], ["M9", 165.046, 273.342],
    ["M9", 170.046, 8.175], ["M9", 170.046, 11.740], ["M9", 170.046, 15.305], ["M9", 175.046, 4.038],
    ["M9", 175.046, 11.740], ["M9", 175.046, 19.442], ["M9", 180.046, 4.260], ["M9", 180.046, 11.740],
    ["M9", 180.046, 19.220], ["M9", 185.046, 10.138], ["M9", 185.046, 11.740], ["M9", 185.046, 13.342],
    ["M9", 170.046, 88.175], ["M9", 170.046, 91.740], ["M9", 170.046, 95.305], ["M9", 175.046, 84.038],
    ["M9", 175.046, 91.740], ["M9", 175.046, 99.442], ["M9", 180.046, 84.260], ["M9", 180.046, 91.740],
    ["M9", 180.046, 99.220], ["M9", 185.046, 90.138], ["M9", 185.046, 91.740], ["M9", 185.046, 93.342],
    ["M9", 170.046, 168.175], ["M9", 170.046, 171.740], ["M9", 170.046, 175.305], ["M9", 175.046, 164.038],
    ["M9", 175.046, 171.740], ["M9", 175.046, 179.442], ["M9", 180.046, 164.260], ["M9", 180.046, 171.740],
    ["M9", 180.046, 179.220], ["M9", 185.046, 170.138], ["M9", 185.046, 171.740], ["M9", 185.046, 173.342],
    ["M9", 170.046, 248.175], ["M9", 170.046, 251.740], ["M9", 170.046, 255.305], ["M9", 175.046, 244.038],
    ["M9", 175.046, 251.740], ["M9", 175.046, 259.442], ["M9", 180.046, 244.260], ["M9", 180.046, 251.740],
    ["M9", 180.046, 259.220], ["M9", 185.046, 250.138], ["M9", 185.046, 251.740], ["M9", 185.046, 253.342],
    ["M9", 190.046, 68.175], ["M9", 190.046, 71.740], ["M9", 190.046, 75.305], ["M9", 195.046, 64.038],
    ["M9", 195.046, 71.740], ["M9", 195.046, 79.442], ["M9", 200.046, 64.260], ["M9", 200.046, 71.740],
    ["M9", 200.046, 79.220], ["M9", 205.046, 70.138], ["M9", 205.046, 71.740], ["M9", 205.046, 73.342],
    ["M9", 190.046, 148.175], ["M9", 190.046, 151.740], ["M9", 190.046, 155.305], ["M9", 195.046, 144.038],
    ["M9", 195.046, 151.740], ["M9", 195.046, 159.442], ["M9", 200.046, 144.260], ["M9", 200.046, 151.740],
    ["M9", 200.046, 159.220], ["M9", 205.046, 150.138], ["M9", 205.046, 151.740], ["M9", 205.046, 153.342],
    ["M9", 190.046, 228.175], ["M9", 190.046, 231.740], ["M9", 190.046, 235.305], ["M9", 195.046, 224.038],
    ["M9", 195.046, 231.740], ["M9", 195.046, 239.442], ["M9", 200.046, 224.260], ["M9", 200.046, 231.740],
    ["M9", 200.046, 239.220], ["M9", 205.046, 230.138], ["M9", 205.046, 231.740], ["M9", 205.046, 233.342],
    ["M9", 210.046, 48.175], ["M9", 210.046, 51.740], ["M9", 210.046, 55.305], ["M9", 215.046, 44.038],
    ["M9", 215.046, 51.740], ["M9", 215.046, 59.442], ["M9", 220.046, 44.260], ["M9", 220.046, 51.740],
    ["M9", 220.046, 59.220], ["M9", 225.046, 50.138], ["M9", 225.046, 51.740], ["M9", 225.046, 53.342],
    ["M9", 210.046, 128.175], ["M9", 210.046, 131.740], ["M9", 210.046, 135.305], ["M9", 215.046, 124.038],
    ["M9", 215.046, 131.740], ["M9", 215.046, 139.442], ["M9", 220.046, 124.260], ["M9", 220.046, 131.740],
    ["M9", 220.046, 139.220], ["M9", 225.046, 130.138], ["M9", 225.046, 131.740], ["M9", 225.046, 133.342],
    ["M9", 210.046, 208.175], ["M9", 210.046, 211.740], ["M9", 210.046, 215.305], ["M9", 215.046, 204.038],
    ["M9", 215.046, 211.740], ["M9", 215.046, 219.442], ["M9", 220.046, 204.260], ["M9", 220.046, 211.740],
    ["M9", 220.046, 219.220], ["M9", 225.046, 210.138], ["M9", 225.046, 211.740], ["M9", 225.046, 213.342],
    ["M9", 210.046, 288.175], ["M9", 210.046, 291.740], ["M9", 210.046, 295.305], ["M9", 215.046, 284.038],
    ["M9", 215.046, 291.740], ["M9", 215.046, 299.442], ["M9", 220.046, 284.260], ["M9", 220.046, 291.740],
    ["M9", 220.046, 299.220], ["M9", 225.046, 290.138], ["M9", 225.046, 291.740], ["M9", 225.046, 293.342],
    ["M9", 230.046, 28.175], ["M9", 230.046, 31.740], ["M9", 230.046, 35.305], ["M9", 235.046, 24.038],
    ["M9", 235.046, 31.740], ["M9", 235.046, 39.442], ["M9", 240.046, 24.260], ["M9", 240.046, 31.740],
    ["M9", 240.046, 39.220], ["M9", 245.046, 30.138], ["M9", 245.046, 31.740], ["M9", 245.046, 33.342],
    ["M9", 230.046, 108.175], ["M9", 230.046, 111.740], ["M9", 230.046, 115.305], ["M9", 235.046, 104.038],
    ["M9", 235.046, 111.740], ["M9", 235.046, 119.442], ["M9", 240.046, 104.260], ["M9", 240.046, 111.740],
    ["M9", 240.046, 119.220], ["M9", 245.046, 110.138], ["M9", 245.046, 111.740], ["M9", 245.046, 113.342],
    ["M9", 230.046, 188.175], ["M9", 230.046, 191.740], ["M9", 230.046, 195.305], ["M9", 235.046, 184.038],
    ["M9", 235.046, 191.740], ["M9", 235.046, 199.442], ["M9", 240.046, 184.260], ["M9", 240.046, 191.740],
    ["M9", 240.046, 199.220], ["M9", 245.046, 190.138], ["M9", 245.046, 191.740], ["M9", 245.046, 193.342],
    ["M9", 230.046, 268.175], ["M9", 230.046, 271.740], ["M9", 230.046, 275.305], ["M9", 235.046, 264.038],
    ["M9", 235.046, 271.740], ["M9", 235.046, 279.442], ["M9", 240.046, 264.260], ["M9", 240.046, 271.740],
    ["M9", 240.046, 279.220], ["M9", 245.046, 270.138], ["M9", 245.046, 271.740], ["M9", 245.046, 273.342],
    ["M9", 250.046, 8.175], ["M9", 250.046, 11.740], ["M9", 250.046, 15.305], ["M9", 255.046, 4.038],
    ["M9", 255.046, 11.740], ["M9", 255.046, 19.442], ["M9", 260.046, 4.260], ["M9", 260.046, 11.740],
    ["M9", 260.046, 19.220], ["M9", 265.046, 10.138], ["M9", 265.046, 11.740], ["M9", 265.046, 13.342],
    ["M9", 250.046, 88.175], ["M9", 250.046, 91.740], ["M9", 250.046, 95.305], ["M9", 255.046, 84.038],
    ["M9", 255.046, 91.740], ["M9", 255.046, 99.442], ["M9", 260.046, 84.260], ["M9", 260.046, 91.740],
    ["M9", 260.046, 99.220], ["M9", 265.046, 90.138], ["M9", 265.046, 91.740], ["M9", 265.046, 93.342],
    ["M9", 250.046, 168.175], ["M9", 250.046, 171.740], ["M9", 250.046, 175.305], ["M9", 255.046, 164.038],
    ["M9", 255.046, 171.740], ["M9", 255.046, 179.442], ["M9", 260.046, 164.260], ["M9", 260.046, 171.740],
    ["M9", 260.046, 179.220], ["M9", 265.046, 170.138], ["M9", 265.046, 171.740], ["M9", 265.046, 173.342],
    ["M9", 250.046, 248.175], ["M9", 250.046, 251.740], ["M9", 250.046, 255.305], ["M9", 255.046, 244.038],
    ["M9", 255.046, 251.740], ["M9", 255.046, 259.442], ["M9", 260.046, 244.260], ["M9", 260.046, 251.740],
    ["M9", 260.046, 259.220], ["M9", 265.046, 250.138], ["M9", 265.046, 251.740], ["M9", 265.046, 253.342],
    ["M9", 270.046, 68.175], ["M9", 270.046, 71.740], ["M9", 270.046, 75.305], ["M9", 275.046, 64.038],
    ["M9", 275.046, 71.740], ["M9", 275.046, 79.442], ["M9", 280.046, 64.260], ["M9", 280.046, 71.740],
    ["M9", 280.046, 79.220], ["M9", 285.046, 70.138], ["M9", 285.046, 71.740], ["M9", 285.046, 73.342],
    ["M9", 270.046, 148.175], ["M9", 270.046, 151.740], ["M9", 270.046, 155.305], ["M9", 275.046, 144.038],
    ["M9", 275.046, 151.740], ["M9", 275.046, 159.442], ["M9", 280.046, 144.260], ["M9", 280.046, 151.740],
    ["M9", 280.046, 159.220], ["M9", 285.046, 150.138], ["M9", 285.046, 151.740], ["M9", 285.046, 153.342],
    ["M9", 270.046, 228.175], ["M9", 270.046, 231.740], ["M9", 270.046, 235.305], ["M9", 275.046, 224.038],
    ["M9", 275.046, 231.740], ["M9", 275.046, 239.442], ["M9", 280.046, 224.260], ["M9", 280.046, 231.740],
    ["M9", 280.046, 239.220], ["M9", 285.046, 230.138], ["M9", 285.046, 231.740], ["M9", 285.046, 233.342],
    ["M9", 290.046, 48.175], ["M9", 290.046, 51.740], ["M9", 290.046, 55.305], ["M9", 295.046, 44.038],
    ["M9", 295.046, 51.740], ["M9", 295.046, 59.442], ["M9", 300.046, 44.260], ["M9", 300.046, 51.740],
    ["M9", 300.046, 59.220], ["M9", 305.046, 50.138], ["M9", 305.046, 51.740], ["M9", 305.046, 53.342],
    ["M9", 290.046, 128.175], ["M9", 290.046, 131.740], ["M9", 290.046, 135.305], ["M9", 295.046, 124.038],
    ["M9", 295.046, 131.740], ["M9", 295.046, 139.442], ["M9", 300.046, 124.260], ["M9", 300.046, 131.740],
    ["M9", 300.046, 139.220], ["M9", 305.046, 130.138], ["M9", 305.046, 131.740], ["M9", 305.046, 133.342],
    ["M9", 290.046, 208.175], ["M9", 290.046, 211.740], ["M9", 290.046, 215.305], ["M9", 295.046, 204.038],
    ["M9", 295.046, 211.740], ["M9", 295.046, 219.442], ["M9", 300.046, 204.260], ["M9", 300.046, 211.740],
    ["M9", 300.046, 219.220], ["M9", 305.046, 210.138], ["M9", 305.046, 211.740], ["M9", 305.046, 213.342],
    ["M9", 290.046, 288.175], ["M9", 290.046, 291.740], ["M9", 290.046, 295.305], ["M9", 295.046, 284.038],
    ["M9", 295.046, 291.740], ["M9", 295.046, 299.442], ["M9", 300.046, 284.260], ["M9", 300.046, 291.740],
    ["M9", 300.046, 299.220], ["M9", 305.046, 290.138], ["M9", 305.046, 291.740], ["M9", 305.046, 293.342],
    ["M9", 310.046, 28.175], ["M9", 310.046, 31.740], ["M9", 310.046, 35.305], ["M9", 315.046, 24.038],
    ["M9", 315.046, 31.740], ["M9", 315.046, 39.442], ["M9", 320.046, 24.260], ["M9", 320.046, 31.740],
    ["M9", 320.046, 39.220], ["M9", 325.046, 30.138], ["M9", 325.046, 31.740], ["M9", 325.046, 33.342],
    ["M9", 310.046, 108.175], ["M9", 310.046, 111.740], ["M9", 310.046, 115.305], ["M9", 315.046, 104.038],
    ["M9", 315.046, 111.740], ["M9", 315.046, 119.442], ["M9", 320.046, 104.260], ["M9", 320.046, 111.740],
    ["M9", 320.046, 119.220], ["M9", 325.046, 110.138], ["M9", 325.046, 111.740], ["M9", 325.046, 113.342],
    ["M9", 310.046, 188.175], ["M9", 310.046, 191.740], ["M9", 310.046, 195.305], ["M9", 315.046, 184.038],
    ["M9", 315.046, 191.740], ["M9", 315.046, 199.442], ["M9", 320.046, 184.260], ["M9", 320.046, 191.740],
    ["M9", 320.046, 199.220], ["M9", 325.046, 190.138], ["M9", 325.046, 191.740], ["M9", 325.046, 193.342],
    ["M9", 310.046, 268.175], ["M9", 310.046, 271.740], ["M9", 310.046, 275.305], ["M9", 315.046, 264.038],
    ["M9", 315.046, 271.740], ["M9", 315.046, 279.442], ["M9", 320.046, 264.260], ["M9", 320.046, 271.740],
    ["M9", 320.046, 279.220], ["M9", 325.046, 270.138], ["M9", 325.046, 271.740], ["M9", 325.046, 273.342],
    ["M9", 330.046, 8.175], ["M9", 330.046, 11.740], ["M9", 330.046, 15.305], ["M9", 335.046, 4.038],
    ["M9", 335.046, 11.740], ["M9", 335.046, 19.442], ["M9", 340.046, 4.260], ["M9", 340.046, 11.740],
    ["M9", 340.046, 19.220], ["M9", 345.046, 10.138], ["M9", 345.046, 11.740], ["M9", 345.046, 13.342],
    ["M9", 330.046, 88.175], ["M9", 330.046, 91.740], ["M9", 330.046, 95.305], ["M9", 335.046, 84.038],
    ["M9", 335.046, 91.740], ["M9", 335.046, 99.442], ["M9", 340.046, 84.260], ["M9", 340.046, 91.740],
    ["M9", 340.046, 99.220], ["M9", 345.046, 90.138], ["M9", 345.046, 91.740], ["M9", 345.046, 93.342],
    ["M9", 330.046, 168.175], ["M9", 330.046, 171.740], ["M9", 330.046, 175.305], ["M9", 335.046, 164.038],
    ["M9", 335.046, 171.740], ["M9", 335.046, 179.442], ["M9", 340.046, 164.260], ["M9", 340.046, 171.740],
    ["M9", 340.046, 179.220], ["M9", 345.046, 170.138], ["M9", 345.046, 171.740], ["M9", 345.046, 173.342],
    ["M9", 330.046, 248.175], ["M9", 330.046, 251.740], ["M9", 330.046, 255.305], ["M9", 335.046, 244.038],
    ["M9", 335.046, 251.740], ["M9", 335.046, 259.442], ["M9", 340.046, 244.260], ["M9", 340.046, 251.740],
    ["M9", 340.046, 259.220], ["M9", 345.046, 250.138], ["M9", 345.046, 251.740], ["M9", 345.046, 253.342],
    ["M9", 350.046, 68.175], ["M9", 350.046, 71.740], ["M9", 350.046, 75.305], ["M9", 355.046, 64.038],
    ["M9", 355.046, 71.740], ["M9", 355.046, 79.442], ["M9", 360.046, 64.260], ["M9", 360.046, 71.740],
    ["M9", 360.046, 79.220], ["M9", 365.046, 70.138], ["M9", 365.046, 71.740], ["M9", 365.046, 73.342],
    ["M9", 350.046, 148.175], ["M9", 350.046, 151.740], ["M9", 350.046, 155.305], ["M9", 355.046, 144.038],
    ["M9", 355.046, 151.740], ["M9", 355.046, 159.442], ["M9", 360.046, 144.260], ["M9", 360.046, 151.740],
    ["M9", 360.046, 159.220], ["M9", 365.046, 150.138], ["M9", 365.046, 151.740], ["M9", 365.046, 153.342],
    ["M9", 350.046, 228.175], ["M9", 350.046, 231.740], ["M9", 350.046, 235.305], ["M9", 355.046, 224.038],
    ["M9", 355.046, 231.740], ["M9", 355.046, 239.442], ["M9", 360.046, 224.260], ["M9", 360.046, 231.740],
    ["M9", 360.046, 239.220], ["M9", 365.046, 230.138], ["M9", 365.046, 231.740], ["M9", 365.046, 233.342],
    ["M9", 370.046, 48.175], ["M9", 370.046, 51.740], ["M9", 370.046, 55.305], ["M9", 375.046, 44.038],
    ["M9", 375.046, 51.740], ["M9", 375.046, 59.442], ["M9", 380.046, 44.260], ["M9", 380.046, 51.740],
    ["M9", 380.046, 59.220], ["M9", 385.046, 50.138], ["M9", 385.046, 51.740], ["M9", 385.046, 53.342],
    ["M9", 370.046, 128.175], ["M9", 370.046, 131.740], ["M9", 370.046, 135.305], ["M9", 375.046, 124.038],
    ["M9", 375.046, 131.740], ["M9", 375.046, 139.442], ["M9", 380.046, 124.260], ["M9", 380.046, 131.740],
    ["M9", 380.046, 139.220], ["M9", 385.046, 130.138], ["M9", 385.046, 131.740], ["M9", 385.046, 133.342],
    ["M9", 370.046, 208.175], ["M9", 370.046, 211.740], ["M9", 370.046, 215.305], ["M9", 375.046, 204.038],
    ["M9", 375.046, 211.740], ["M9", 375.046, 219.442], ["M9", 380.046, 204.260], ["M9", 380.046, 211.740],
    ["M9", 380.046, 219.220], ["M9", 385.046, 210.138], ["M9", 385.046, 211.740], ["M9", 385.046, 213.342],
    ["M9", 370.046, 288.175], ["M9", 370.046, 291.740], ["M9", 370.046, 295.305], ["M9", 375.046, 284.038],
    ["M9", 375.046, 291.740], ["M9", 375.046, 299.442], ["M9", 380.046, 284.260], ["M9", 380.046, 291.740],
    ["M9", 380.046, 299.220], ["M9", 385.046, 290.138], ["M9", 385.046, 291.740], ["M9", 385.046, 293.342],
]
sources.VSS = [
    ["M9", 12.546, 45.239], ["M9", 12.546, 51.740], ["M9", 12.546, 58.241], ["M9", 17.546, 43.747],
    ["M9", 17.546, 51.740], ["M9", 17.546, 59.733], ["M9", 22.546, 45.781], ["M9", 22.546, 51.740],
    ["M9", 22.546, 57.699], ["M9", 12.546, 125.239], ["M9", 12.546, 131.740], ["M9", 12.546, 138.241],
    ["M9", 17.546, 123.747], ["M9", 17.546, 131.740], ["M9", 17.546, 139.733], ["M9", 22.546, 125.781],
    ["M9", 22.546, 131.740], ["M9", 22.546, 137.699], ["M9", 12.546, 205.239], ["M9", 12.546, 211.740],
    ["M9", 12.546, 218.241], ["M9", 17.546, 203.747], ["M9", 17.546, 211.740], ["M9", 17.546, 219.733],
    ["M9", 22.546, 205.781], ["M9", 22.546, 211.740], ["M9", 22.546, 217.699], ["M9", 12.546, 285.239],
    ["M9", 12.546, 291.740], ["M9", 12.546, 298.241], ["M9", 17.546, 283.747], ["M9", 17.546, 291.740],
    ["M9", 17.546, 299.733], ["M9", 22.546, 285.781], ["M9", 22.546, 291.740], ["M9", 22.546, 297.699],
    ["M9", 32.546, 25.239], ["M9", 32.546, 31.740], ["M9", 32.546, 38.241], ["M9", 37.546, 23.747],
    ["M9", 37.546, 31.740], ["M9", 37.546, 39.733], ["M9", 42.546, 25.781], ["M9", 42.546, 31.740],
    ["M9", 42.546, 37.699], ["M9", 32.546, 105.239], ["M9", 32.546, 111.740], ["M9", 32.546, 118.241],
    ["M9", 37.546, 103.747], ["M9", 37.546, 111.740], ["M9", 37.546, 119.733], ["M9", 42.546, 105.781],
    ["M9", 42.546, 111.740], ["M9", 42.546, 117.699], ["M9", 32.546, 185.239], ["M9", 32.546, 191.740],
    ["M9", 32.546, 198.241], ["M9", 37.546, 183.747], ["M9", 37.546, 191.740], ["M9", 37.546, 199.733],
    ["M9", 42.546, 185.781], ["M9", 42.546, 191.740], ["M9", 42.546, 197.699], ["M9", 32.546, 265.239],
    ["M9", 32.546, 271.740], ["M9", 32.546, 278.241], ["M9", 37.546, 263.747], ["M9", 37.546, 271.740],
    ["M9", 37.546, 279.733], ["M9", 42.546, 265.781], ["M9", 42.546, 271.740], ["M9", 42.546, 277.699],
    ["M9", 52.546, 5.239], ["M9", 52.546, 11.740], ["M9", 52.546, 18.241], ["M9", 57.546, 3.747],
    ["M9", 57.546, 11.740], ["M9", 57.546, 19.733], ["M9", 62.546, 5.781], ["M9", 62.546, 11.740],
    ["M9", 62.546, 17.699], ["M9", 52.546, 85.239], ["M9", 52.546, 91.740], ["M9", 52.546, 98.241],
    ["M9", 57.546, 83.747], ["M9", 57.546, 91.740], ["M9", 57.546, 99.733], ["M9", 62.546, 85.781],
    ["M9", 62.546, 91.740], ["M9", 62.546, 97.699], ["M9", 52.546, 165.239], ["M9", 52.546, 171.740],
    ["M9", 52.546, 178.241], ["M9", 57.546, 163.747], ["M9", 57.546, 171.740], ["M9", 57.546, 179.733],
    ["M9", 62.546, 165.781], ["M9", 62.546, 171.740], ["M9", 62.546, 177.699], ["M9", 52.546, 245.239],
    ["M9", 52.546, 251.740], ["M9", 52.546, 258.241], ["M9", 57.546, 243.747], ["M9", 57.546, 251.740],
    ["M9", 57.546, 259.733], ["M9", 62.546, 245.781], ["M9", 62.546, 251.740], ["M9", 62.546, 257.699],
    ["M9", 72.546, 65.239], ["M9", 72.546, 71.740], ["M9", 72.546, 78.241], ["M9", 77.546, 63.747],
    ["M9", 77.546, 71.740], ["M9", 77.546, 79.733], ["M9", 82.546, 65.781], ["M9", 82.546, 71.740],
    ["M9", 82.546, 77.699], ["M9", 72.546, 145.239], ["M9", 72.546, 151.740], ["M9", 72.546, 158.241],
    ["M9", 77.546, 143.747], ["M9", 77.546, 151.740], ["M9", 77.546, 159.733], ["M9", 82.546, 145.781],
    ["M9", 82.546, 151.740], ["M9", 82.546, 157.699], ["M9", 72.546, 225.239], ["M9", 72.546, 231.740],
    ["M9", 72.546, 238.241], ["M9", 77.546, 223.747], ["M9", 77.546, 231.740], ["M9", 77.546, 239.733],
    ["M9", 82.546, 225.781], ["M9", 82.546, 231.740], ["M9", 82.546, 237.699], ["M9", 92.546, 45.239],
    ["M9", 92.546, 51.740], ["M9", 92.546, 58.241], ["M9", 97.546, 43.747], ["M9", 97.546, 51.740],
    ["M9", 97.546, 59.733], ["M9", 102.546, 45.781], ["M9", 102.546, 51.740], ["M9", 102.546, 57.699],
    ["M9", 92.546, 125.239], ["M9", 92.546, 131.740], ["M9", 92.546, 138.241], ["M9", 97.546, 123.747],
    ["M9", 97.546, 131.740], ["M9", 97.546, 139.733], ["M9", 102.546, 125.781], ["M9", 102.546, 131.740],
    ["M9", 102.546, 137.699], ["M9", 92.546, 205.239], ["M9", 92.546, 211.740], ["M9", 92.546, 218.241],
    ["M9", 97.546, 203.747], ["M9", 97.546, 211.740], ["M9", 97.546, 219.733], ["M9", 102.546, 205.781],
    ["M9", 102.546, 211.740], ["M9", 102.546, 217.699], ["M9", 92.546, 285.239], ["M9", 92.546, 291.740],
    ["M9", 92.546, 298.241], ["M9", 97.546, 283.747], ["M9", 97.546, 291.740], ["M9", 97.546, 299.733],
    ["M9", 102.546, 285.781], ["M9", 102.546, 291.740], ["M9", 102.546, 297.699], ["M9", 112.546, 25.239],
    ["M9", 112.546, 31.740], ["M9", 112.546, 38.241], ["M9", 117.546, 23.747], ["M9", 117.546, 31.740],
    ["M9", 117.546, 39.733], ["M9", 122.546, 25.781], ["M9", 122.546, 31.740], ["M9", 122.546, 37.699],
    ["M9", 112.546, 105.239], ["M9", 112.546, 111.740], ["M9", 112.546, 118.241], ["M9", 117.546, 103.747],
    ["M9", 117.546, 111.740], ["M9", 117.546, 119.733], ["M9", 122.546, 105.781], ["M9", 122.546, 111.740],
    ["M9", 122.546, 117.699], ["M9", 112.546, 185.239], ["M9", 112.546, 191.740], ["M9", 112.546, 198.241],
    ["M9", 117.546, 183.747], ["M9", 117.546, 191.740], ["M9", 117.546, 199.733], ["M9", 122.546, 185.781],
    ["M9", 122.546, 191.740], ["M9", 122.546, 197.699], ["M9", 112.546, 265.239], ["M9", 112.546, 271.740],
    ["M9", 112.546, 278.241], ["M9", 117.546, 263.747], ["M9", 117.546, 271.740], ["M9", 117.546, 279.733],
    ["M9", 122.546, 265.781], ["M9", 122.546, 271.740], ["M9", 122.546, 277.699], ["M9", 132.546, 5.239],
    ["M9", 132.546, 11.740], ["M9", 132.546, 18.241], ["M9", 137.546, 3.747], ["M9", 137.546, 11.740],
    ["M9", 137.546, 19.733], ["M9", 142.546, 5.781], ["M9", 142.546, 11.740], ["M9", 142.546, 17.699],
    ["M9", 132.546, 85.239], ["M9", 132.546, 91.740], ["M9", 132.546, 98.241], ["M9", 137.546, 83.747],
    ["M9", 137.546, 91.740], ["M9", 137.546, 99.733], ["M9", 142.546, 85.781], ["M9", 142.546, 91.740],
    ["M9", 142.546, 97.699], ["M9", 132.546, 165.239], ["M9", 132.546, 171.740], ["M9", 132.546, 178.241],
    ["M9", 137.546, 163.747], ["M9", 137.546, 171.740], ["M9", 137.546, 179.733], ["M9", 142.546, 165.781],
    ["M9", 142.546, 171.740], ["M9", 142.546, 177.699], ["M9", 132.546, 245.239], ["M9", 132.546, 251.740],
    ["M9", 132.546, 258.241], ["M9", 137.546, 243.747], ["M9", 137.546, 251.740], ["M9", 137.546, 259.733],
    ["M9", 142.546, 245.781], ["M9", 142.546, 251.740], ["M9", 142.546, 257.699], ["M9", 152.546, 65.239],
    ["M9", 152.546, 71.740], ["M9", 152.546, 78.241], ["M9", 157.546, 63.747], ["M9", 157.546, 71.740],
    ["M9", 157.546, 79.733], ["M9", 162.546, 65.781], ["M9", 162.546, 71.740], ["M9", 162.546, 77.699],
    ["M9", 152.546, 145.239], ["M9", 152.546, 151.740], ["M9", 152.546, 158.241], ["M9", 157.546, 143.747],
    ["M9", 157.546, 151.740], ["M9", 157.546, 159.733], ["M9", 162.546, 145.781], ["M9", 162.546, 151.740],
    ["M9", 162.546, 157.699], ["M9", 152.546, 225.239], ["M9", 152.546, 231.740], ["M9", 152.546, 238.241],
    ["M9", 157.546, 223.747], ["M9", 157.546, 231.740], ["M9", 157.546, 239.733], ["M9", 162.546, 225.781],
    ["M9", 162.546, 231.740], ["M9", 162.546, 237.699], ["M9", 172.546, 45.239], ["M9", 172.546, 51.740],
    ["M9", 172.546, 58.241], ["M9", 177.546, 43.747], ["M9", 177.546, 51.740], ["M9", 177.546, 59.733],
    ["M9", 182.546, 45.781], ["M9", 182.546, 51.740], ["M9", 182.546, 57.699], ["M9", 172.546, 125.239],
    ["M9", 172.546, 131.740], ["M9", 172.546, 138.241], ["M9", 177.546, 123.747], ["M9", 177.546, 131.740],
    ["M9", 177.546, 139.733], ["M9", 182.546, 125.781], ["M9", 182.546, 131.740], ["M9", 182.546, 137.699],
    ["M9", 172.546, 205.239], ["M9", 172.546, 211.740], ["M9", 172.546, 218.241], ["M9", 177.546, 203.747],
    ["M9", 177.546, 211.740], ["M9", 177.546, 219.733], ["M9", 182.546, 205.781], ["M9", 182.546, 211.740],
    ["M9", 182.546, 217.699], ["M9", 172.546, 285.239], ["M9", 172.546, 291.740], ["M9", 172.546, 298.241],
    ["M9", 177.546, 283.747], ["M9", 177.546, 291.740], ["M9", 177.546, 299.733], ["M9", 182.546, 285.781],
    ["M9", 182.546, 291.740], ["M9", 182.546, 297.699], ["M9", 192.546, 25.239], ["M9", 192.546, 31.740],
    ["M9", 192.546, 38.241], ["M9", 197.546, 23.747], ["M9", 197.546, 31.740], ["M9", 197.546, 39.733],
    ["M9", 202.546, 25.781], ["M9", 202.546, 31.740], ["M9", 202.546, 37.699], ["M9", 192.546, 105.239],
    ["M9", 192.546, 111.740], ["M9", 192.546, 118.241], ["M9", 197.546, 103.747], ["M9", 197.546, 111.740],
    ["M9", 197.546, 119.733], ["M9", 202.546, 105.781], ["M9", 202.546, 111.740], ["M9", 202.546, 117.699],
    ["M9", 192.546, 185.239], ["M9", 192.546, 191.740], ["M9", 192.546, 198.241], ["M9", 197.546, 183.747],
    ["M9", 197.546, 191.740], ["M9", 197.546, 199.733], ["M9", 202.546, 185.781], ["M9", 202.546, 191.740],
    ["M9", 202.546, 197.699], ["M9", 192.546, 265.239], ["M9", 192.546, 271.740], ["M9", 192.546, 278.241],
    ["M9", 197.546, 263.747], ["M9", 197.546, 271.740], ["M9", 197.546, 279.733], ["M9", 202.546, 265.781],
    ["M9", 202.546, 271.740], ["M9", 202.546, 277.699], ["M9", 212.546, 5.239], ["M9", 212.546, 11.740],
    ["M9", 212.546, 18.241], ["M9", 217.546, 3.747], ["M9", 217.546, 11.740], ["M9", 217.546, 19.733],
    ["M9", 222.546, 5.781], ["M9", 222.546, 11.740], ["M9", 222.546, 17.699], ["M9", 212.546, 85.239],
    ["M9", 212.546, 91.740], ["M9", 212.546, 98.241], ["M9", 217.546, 83.747], ["M9", 217.546, 91.740],
    ["M9", 217.546, 99.733], ["M9", 222.546, 85.781], ["M9", 222.546, 91.740], ["M9", 222.546, 97.699],
    ["M9", 212.546, 165.239], ["M9", 212.546, 171.740], ["M9", 212.546, 178.241], ["M9", 217.546, 163.747],
    ["M9", 217.546, 171.740], ["M9", 217.546, 179.733], ["M9", 222.546, 165.781], ["M9", 222.546, 171.740],
    ["M9", 222.546, 177.699], ["M9", 212.546, 245.239], ["M9", 212.546, 251.740], ["M9", 212.546, 258.241],
    ["M9", 217.546, 243.747], ["M9", 217.546, 251.740], ["M9", 217.546, 259.733], ["M9", 222.546, 245.781],
    ["M9", 222.546, 251.740], ["M9", 222.546, 257.699], ["M9", 232.546, 65.239], ["M9", 232.546, 71.740],
    ["M9", 232.546, 78.241], ["M9", 237.546, 63.747], ["M9", 237.546, 71.740], ["M9", 237.546, 79.733],
    ["M9", 242.546, 65.781], ["M9", 242.546, 71.740], ["M9", 242.546, 77.699], ["M9", 232.546, 145.239],
    ["M9", 232.546, 151.740], ["M9", 232.546, 158.241], ["M9", 237.546, 143.747], ["M9", 237.546, 151.740],
    ["M9", 237.546, 159.733], ["M9", 242.546, 145.781], ["M9", 242.546, 151.740], ["M9", 242.546, 157.699],
    ["M9", 232.546, 225.239], ["M9", 232.546, 231.740], ["M9", 232.546, 238.241], ["M9", 237.546, 223.747],
    ["M9", 237.546, 231.740], ["M9", 237.546, 239.733], ["M9", 242.546, 225.781], ["M9", 242.546, 231.740],
    ["M9", 242.546, 237.699], ["M9", 252.546, 45.239], ["M9", 252.546, 51.740], ["M9", 252.546, 58.241],
    ["M9", 257.546, 43.747], ["M9", 257.546, 51.740], ["M9", 257.546, 59.733], ["M9", 262.546, 45.781],
    ["M9", 262.546, 51.740], ["M9", 262.546, 57.699], ["M9", 252.546, 125.239], ["M9", 252.546, 131.740],
    ["M9", 252.546, 138.241], ["M9", 257.546, 123.747], ["M9", 257.546, 131.740], ["M9", 257.546, 139.733],
    ["M9", 262.546, 125.781], ["M9", 262.546, 131.740], ["M9", 262.546, 137.699], ["M9", 252.546, 205.239],
    ["M9", 252.546, 211.740], ["M9", 252.546, 218.241], ["M9", 257.546, 203.747], ["M9", 257.546, 211.740],
    ["M9", 257.546, 219.733], ["M9", 262.546, 205.781], ["M9", 262.546, 211.740], ["M9", 262.546, 217.699],
    ["M9", 252.546, 285.239], ["M9", 252.546, 291.740], ["M9", 252.546, 298.241], ["M9", 257.546, 283.747],
    ["M9", 257.546, 291.740], ["M9", 257.546, 299.733], ["M9", 262.546, 285.781], ["M9", 262.546, 291.740],
    ["M9", 262.546, 297.699], ["M9", 272.546, 25.239], ["M9", 272.546, 31.740], ["M9", 272.546, 38.241],
    ["M9", 277.546, 23.747], ["M9", 277.546, 31.740], ["M9", 277.546, 39.733], ["M9", 282.546, 25.781],
    ["M9", 282.546, 31.740], ["M9", 282.546, 37.699], ["M9", 272.546, 105.239], ["M9", 272.546, 111.740],
    ["M9", 272.546, 118.241], ["M9", 277.546, 103.747], ["M9", 277.546, 111.740], ["M9", 277.546, 119.733],
    ["M9", 282.546, 105.781], ["M9", 282.546, 111.740], ["M9", 282.546, 117.699], ["M9", 272.546, 185.239],
    ["M9", 272.546, 191.740], ["M9", 272.546, 198.241], ["M9", 277.546, 183.747], ["M9", 277.546, 191.740],
    ["M9", 277.546, 199.733], ["M9", 282.546, 185.781], ["M9", 282.546, 191.740], ["M9", 282.546, 197.699],
    ["M9", 272.546, 265.239], ["M9", 272.546, 271.740], ["M9", 272.546, 278.241], ["M9", 277.546, 263.747],
    ["M9", 277.546, 271.740], ["M9", 277.546, 279.733], ["M9", 282.546, 265.781], ["M9", 282.546, 271.740],
    ["M9", 282.546, 277.699], ["M9", 292.546, 5.239], ["M9", 292.546, 11.740], ["M9", 292.546, 18.241],
    ["M9", 297.546, 3.747], ["M9", 297.546, 11.740], ["M9", 297.546, 19.733], ["M9", 302.546, 5.781],
    ["M9", 302.546, 11.740], ["M9", 302.546, 17.699], ["M9", 292.546, 85.239], ["M9", 292.546, 91.740],
    ["M9", 292.546, 98.241], ["M9", 297.546, 83.747], ["M9", 297.546, 91.740], ["M9", 297.546, 99.733],
    ["M9", 302.546, 85.781], ["M9", 302.546, 91.740], ["M9", 302.546, 97.699], ["M9", 292.546, 165.239],
    ["M9", 292.546, 171.740], ["M9", 292.546, 178.241], ["M9", 297.546, 163.747], ["M9", 297.546, 171.740],
    ["M9", 297.546, 179.733], ["M9", 302.546, 165.781], ["M9", 302.546, 171.740], ["M9", 302.546, 177.699],
    ["M9", 292.546, 245.239], ["M9", 292.546, 251.740], ["M9", 292.546, 258.241], ["M9", 297.546, 243.747],
    ["M9", 297.546, 251.740], ["M9", 297.546, 259.733], ["M9", 302.546, 245.781], ["M9", 302.546, 251.740],
    ["M9", 302.546, 257.699], ["M9", 312.546, 65.239], ["M9", 312.546, 71.740], ["M9", 312.546, 78.241],
    ["M9", 317.546, 63.747], ["M9", 317.546, 71.740], ["M9", 317.546, 79.733], ["M9", 322.546, 65.781],
    ["M9", 322.546, 71.740], ["M9", 322.546, 77.699], ["M9", 312.546, 145.239], ["M9", 312.546, 151.740],
    ["M9", 312.546, 158.241], ["M9", 317.546, 143.747], ["M9", 317.546, 151.740], ["M9", 317.546, 159.733],
    ["M9", 322.546, 145.781], ["M9", 322.546, 151.740], ["M9", 322.546, 157.699], ["M9", 312.546, 225.239],
    ["M9", 312.546, 231.740], ["M9", 312.546, 238.241], ["M9", 317.546, 223.747], ["M9", 317.546, 231.740],
    ["M9", 317.546, 239.733], ["M9", 322.546, 225.781], ["M9", 322.546, 231.740], ["M9", 322.546, 237.699],
    ["M9", 332.546, 45.239], ["M9", 332.546, 51.740], ["M9", 332.546, 58.241], ["M9", 337.546, 43.747],
    ["M9", 337.546, 51.740], ["M9", 337.546, 59.733], ["M9", 342.546, 45.781], ["M9", 342.546, 51.740],
    ["M9", 342.546, 57.699], ["M9", 332.546, 125.239], ["M9", 332.546, 131.740], ["M9", 332.546, 138.241],
    ["M9", 337.546, 123.747], ["M9", 337.546, 131.740], ["M9", 337.546, 139.733], ["M9", 342.546, 125.781],
    ["M9", 342.546, 131.740], ["M9", 342.546, 137.699], ["M9", 332.546, 205.239], ["M9", 332.546, 211.740],
    ["M9", 332.546, 218.241], ["M9", 337.546, 203.747], ["M9", 337.546, 211.740], ["M9", 337.546, 219.733],
    ["M9", 342.546, 205.781], ["M9", 342.546, 211.740], ["M9", 342.546, 217.699], ["M9", 332.546, 285.239],
    ["M9", 332.546, 291.740], ["M9", 332.546, 298.241], ["M9", 337.546, 283.747], ["M9", 337.546, 291.740],
    ["M9", 337.546, 299.733], ["M9", 342.546, 285.781], ["M9", 342.546, 291.740], ["M9", 342.546, 297.699],
    ["M9", 352.546, 25.239], ["M9", 352.546, 31.740], ["M9", 352.546, 38.241], ["M9", 357.546, 23.747],
    ["M9", 357.546, 31.740], ["M9", 357.546, 39.733], ["M9", 362.546, 25.781], ["M9", 362.546, 31.740],
    ["M9", 362.546, 37.699], ["M9", 352.546, 105.239], ["M9", 352.546, 111.740], ["M9", 352.546, 118.241],
    ["M9", 357.546, 103.747], ["M9", 357.546, 111.740], ["M9", 357.546, 119.733], ["M9", 362.546, 105.781],
    ["M9", 362.546, 111.740], ["M9", 362.546, 117.699], ["M9", 352.546, 185.239], ["M9", 352.546, 191.740],
    ["M9", 352.546, 198.241], ["M9", 357.546, 183.747], ["M9", 357.546, 191.740], ["M9", 357.546, 199.733],
    ["M9", 362.546, 185.781], ["M9", 362.546, 191.740], ["M9", 362.546, 197.699], ["M9", 352.546, 265.239],
    ["M9", 352.546, 271.740], ["M9", 352.546, 278.241], ["M9", 357.546, 263.747], ["M9", 357.546, 271.740],
    ["M9", 357.546, 279.733], ["M9", 362.546, 265.781], ["M9", 362.546, 271.740], ["M9", 362.546, 277.699],
    ["M9", 372.546, 5.239], ["M9", 372.546, 11.740], ["M9", 372.546, 18.241], ["M9", 377.546, 3.747],
    ["M9", 377.546, 11.740], ["M9", 377.546, 19.733], ["M9", 382.546, 5.781], ["M9", 382.546, 11.740],
    ["M9", 382.546, 17.699], ["M9", 372.546, 85.239], ["M9", 372.546, 91.740], ["M9", 372.546, 98.241],
    ["M9", 377.546, 83.747], ["M9", 377.546, 91.740], ["M9", 377.546, 99.733], ["M9", 382.546, 85.781],
    ["M9", 382.546, 91.740], ["M9", 382.546, 97.699], ["M9", 372.546, 165.239], ["M9", 372.546, 171.740],
    ["M9", 372.546, 178.241], ["M9", 377.546, 163.747], ["M9", 377.546, 171.740], ["M9", 377.546, 179.733],
    ["M9", 382.546, 165.781], ["M9", 382.546, 171.740], ["M9", 382.546, 177.699], ["M9", 372.546, 245.239],
    ["M9", 372.546, 251.740], ["M9", 372.546, 258.241], ["M9", 377.546, 243.747], ["M9", 377.546, 251.740],
    ["M9", 377.546, 259.733], ["M9", 382.546, 245.781], ["M9", 382.546, 251.740], ["M9", 382.546, 257.699],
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

# Release 2.1 is a drop-in for release 2.0, so its die is at most 2.0's, inside the limit's 133,700,
# and every port keeps the full rate.
[[goal]]
figure = "die_area_um2"
max = 119698.0

[[goal]]
figure = "bench_port_bits_per_cycle"
min = 8.0
