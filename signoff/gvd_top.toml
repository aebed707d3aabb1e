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
    ["M9", 5.046, 5.141], ["M9", 5.046, 11.460], ["M9", 5.046, 17.779], ["M9", 10.046, 3.461],
    ["M9", 10.046, 11.460], ["M9", 10.046, 19.459], ["M9", 15.046, 5.291], ["M9", 15.046, 11.460],
    ["M9", 15.046, 17.629], ["M9", 5.046, 105.141], ["M9", 5.046, 111.460], ["M9", 5.046, 117.779],
    ["M9", 10.046, 103.461], ["M9", 10.046, 111.460], ["M9", 10.046, 119.459], ["M9", 15.046, 105.291],
    ["M9", 15.046, 111.460], ["M9", 15.046, 117.629], ["M9", 5.046, 205.141], ["M9", 5.046, 211.460],
    ["M9", 5.046, 217.779], ["M9", 10.046, 203.461], ["M9", 10.046, 211.460], ["M9", 10.046, 219.459],
    ["M9", 15.046, 205.291], ["M9", 15.046, 211.460], ["M9", 15.046, 217.629], ["M9", 5.046, 305.141],
    ["M9", 5.046, 311.460], ["M9", 5.046, 317.779], ["M9", 10.046, 303.461], ["M9", 10.046, 311.460],
    ["M9", 10.046, 319.459], ["M9", 15.046, 305.291], ["M9", 15.046, 311.460], ["M9", 15.046, 317.629],
    ["M9", 30.046, 80.141], ["M9", 30.046, 86.460], ["M9", 30.046, 92.779], ["M9", 35.046, 78.461],
    ["M9", 35.046, 86.460], ["M9", 35.046, 94.459], ["M9", 40.046, 80.291], ["M9", 40.046, 86.460],
    ["M9", 40.046, 92.629], ["M9", 30.046, 180.141], ["M9", 30.046, 186.460], ["M9", 30.046, 192.779],
    ["M9", 35.046, 178.461], ["M9", 35.046, 186.460], ["M9", 35.046, 194.459], ["M9", 40.046, 180.291],
    ["M9", 40.046, 186.460], ["M9", 40.046, 192.629], ["M9", 30.046, 280.141], ["M9", 30.046, 286.460],
    ["M9", 30.046, 292.779], ["M9", 35.046, 278.461], ["M9", 35.046, 286.460], ["M9", 35.046, 294.459],
    ["M9", 40.046, 280.291], ["M9", 40.046, 286.460], ["M9", 40.046, 292.629], ["M9", 55.046, 55.141],
    ["M9", 55.046, 61.460], ["M9", 55.046, 67.779], ["M9", 60.046, 53.461], ["M9", 60.046, 61.460],
    ["M9", 60.046, 69.459], ["M9", 65.046, 55.291], ["M9", 65.046, 61.460], ["M9", 65.046, 67.629],
    ["M9", 55.046, 155.141], ["M9", 55.046, 161.460], ["M9", 55.046, 167.779], ["M9", 60.046, 153.461],
    ["M9", 60.046, 161.460], ["M9", 60.046, 169.459], ["M9", 65.046, 155.291], ["M9", 65.046, 161.460],
    ["M9", 65.046, 167.629], ["M9", 55.046, 255.141], ["M9", 55.046, 261.460], ["M9", 55.046, 267.779],
    ["M9", 60.046, 253.461], ["M9", 60.046, 261.460], ["M9", 60.046, 269.459], ["M9", 65.046, 255.291],
    ["M9", 65.046, 261.460], ["M9", 65.046, 267.629], ["M9", 80.046, 30.141], ["M9", 80.046, 36.460],
    ["M9", 80.046, 42.779], ["M9", 85.046, 28.461], ["M9", 85.046, 36.460], ["M9", 85.046, 44.459],
    ["M9", 90.046, 30.291], ["M9", 90.046, 36.460], ["M9", 90.046, 42.629], ["M9", 80.046, 130.141],
    ["M9", 80.046, 136.460], ["M9", 80.046, 142.779], ["M9", 85.046, 128.461], ["M9", 85.046, 136.460],
    ["M9", 85.046, 144.459], ["M9", 90.046, 130.291], ["M9", 90.046, 136.460], ["M9", 90.046, 142.629],
    ["M9", 80.046, 230.141], ["M9", 80.046, 236.460], ["M9", 80.046, 242.779], ["M9", 85.046, 228.461],
    ["M9", 85.046, 236.460], ["M9", 85.046, 244.459], ["M9", 90.046, 230.291], ["M9", 90.046, 236.460],
    ["M9", 90.046, 242.629], ["M9", 105.046, 5.141], ["M9", 105.046, 11.460], ["M9", 105.046, 17.779],
    ["M9", 110.046, 3.461], ["M9", 110.046, 11.460], ["M9", 110.046, 19.459], ["M9", 115.046, 5.291],
    ["M9", 115.046, 11.460], ["M9", 115.046, 17.629], ["M9", 105.046, 105.141], ["M9", 105.046, 111.460],
    ["M9", 105.046, 117.779], ["M9", 110.046, 103.461], ["M9", 110.046, 111.460], ["M9", 110.046, 119.459],
    ["M9", 115.046, 105.291], ["M9", 115.046, 111.460], ["M9", 115.046, 117.629], ["M9", 105.046, 205.141],
    ["M9", 105.046, 211.460], ["M9", 105.046, 217.779], ["M9", 110.046, 203.461], ["M9", 110.046, 211.460],
    ["M9", 110.046, 219.459], ["M9", 115.046, 205.291], ["M9", 115.046, 211.460], ["M9", 115.046, 217.629],
    ["M9", 105.046, 305.141], ["M9", 105.046, 311.460], ["M9", 105.046, 317.779], ["M9", 110.046, 303.461],
    ["M9", 110.046, 311.460], ["M9", 110.046, 319.459], ["M9", 115.046, 305.291], ["M9", 115.046, 311.460],
    ["M9", 115.046, 317.629], ["M9", 130.046, 80.141], ["M9", 130.046, 86.460], ["M9", 130.046, 92.779],
    ["M9", 135.046, 78.461], ["M9", 135.046, 86.460], ["M9", 135.046, 94.459], ["M9", 140.046, 80.291],
    ["M9", 140.046, 86.460], ["M9", 140.046, 92.629], ["M9", 130.046, 180.141], ["M9", 130.046, 186.460],
    ["M9", 130.046, 192.779], ["M9", 135.046, 178.461], ["M9", 135.046, 186.460], ["M9", 135.046, 194.459],
    ["M9", 140.046, 180.291], ["M9", 140.046, 186.460], ["M9", 140.046, 192.629], ["M9", 130.046, 280.141],
    ["M9", 130.046, 286.460], ["M9", 130.046, 292.779], ["M9", 135.046, 278.461], ["M9", 135.046, 286.460],
    ["M9", 135.046, 294.459], ["M9", 140.046, 280.291], ["M9", 140.046, 286.460], ["M9", 140.046, 292.629],
    ["M9", 155.046, 55.141], ["M9", 155.046, 61.460], ["M9", 155.046, 67.779], ["M9", 160.046, 53.461],
    ["M9", 160.046, 61.460], ["M9", 160.046, 69.459], ["M9", 165.046, 55.291], ["M9", 165.046, 61.460],
    ["M9", 165.046, 67.629], ["M9", 155.046, 155.141], ["M9", 155.046, 161.460], ["M9", 155.046, 167.779],
    ["M9", 160.046, 153.461], ["M9", 160.046, 161.460], ["M9", 160.046, 169.459], ["M9", 165.046, 155.291],
    ["M9", 165.046, 161.460], ["M9", 165.046, 167.629], ["M9", 155.046, 255.141], ["M9", 155.046, 261.460],
    ["M9", 155.046, 267.779], ["M9", 160.046, 253.461], ["M9", 160.046, 261.460], ["M9", 160.046, 269.459],
    ["M9", 165.046, 255.291], ["M9", 165.046, 261.460], ["M9", 165.046, 267.629], ["M9", 180.046, 30.141],
    ["M9", 180.046, 36.460], ["M9", 180.046, 42.779], ["M9", 185.046, 28.461], ["M9", 185.046, 36.460],
    ["M9", 185.046, 44.459], ["M9", 190.046, 30.291], ["M9", 190.046, 36.460], ["M9", 190.046, 42.629],
    ["M9", 180.046, 130.141], ["M9", 180.046, 136.460], ["M9", 180.046, 142.779], ["M9", 185.046, 128.461],
    ["M9", 185.046, 136.460], ["M9", 185.046, 144.459], ["M9", 190.046, 130.291], ["M9", 190.046, 136.460],
    ["M9", 190.046, 142.629], ["M9", 180.046, 230.141], ["M9", 180.046, 236.460], ["M9", 180.046, 242.779],
    ["M9", 185.046, 228.461], ["M9", 185.046, 236.460], ["M9", 185.046, 244.459], ["M9", 190.046, 230.291],
    ["M9", 190.046, 236.460], ["M9", 190.046, 242.629], ["M9", 205.046, 5.141], ["M9", 205.046, 11.460],
    ["M9", 205.046, 17.779], ["M9", 210.046, 3.461], ["M9", 210.046, 11.460], ["M9", 210.046, 19.459],
    ["M9", 215.046, 5.291], ["M9", 215.046, 11.460], ["M9", 215.046, 17.629], ["M9", 205.046, 105.141],
    ["M9", 205.046, 111.460], ["M9", 205.046, 117.779], ["M9", 210.046, 103.461], ["M9", 210.046, 111.460],
    ["M9", 210.046, 119.459], ["M9", 215.046, 105.291], ["M9", 215.046, 111.460], ["M9", 215.046, 117.629],
    ["M9", 205.046, 205.141], ["M9", 205.046, 211.460], ["M9", 205.046, 217.779], ["M9", 210.046, 203.461],
    ["M9", 210.046, 211.460], ["M9", 210.046, 219.459], ["M9", 215.046, 205.291], ["M9", 215.046, 211.460],
    ["M9", 215.046, 217.629], ["M9", 205.046, 305.141], ["M9", 205.046, 311.460], ["M9", 205.046, 317.779],
    ["M9", 210.046, 303.461], ["M9", 210.046, 311.460], ["M9", 210.046, 319.459], ["M9", 215.046, 305.291],
    ["M9", 215.046, 311.460], ["M9", 215.046, 317.629], ["M9", 230.046, 80.141], ["M9", 230.046, 86.460],
    ["M9", 230.046, 92.779], ["M9", 235.046, 78.461], ["M9", 235.046, 86.460], ["M9", 235.046, 94.459],
    ["M9", 240.046, 80.291], ["M9", 240.046, 86.460], ["M9", 240.046, 92.629], ["M9", 230.046, 180.141],
    ["M9", 230.046, 186.460], ["M9", 230.046, 192.779], ["M9", 235.046, 178.461], ["M9", 235.046, 186.460],
    ["M9", 235.046, 194.459], ["M9", 240.046, 180.291], ["M9", 240.046, 186.460], ["M9", 240.046, 192.629],
    ["M9", 230.046, 280.141], ["M9", 230.046, 286.460], ["M9", 230.046, 292.779], ["M9", 235.046, 278.461],
    ["M9", 235.046, 286.460], ["M9", 235.046, 294.459], ["M9", 240.046, 280.291], ["M9", 240.046, 286.460],
    ["M9", 240.046, 292.629], ["M9", 255.046, 55.141], ["M9", 255.046, 61.460], ["M9", 255.046, 67.779],
    ["M9", 260.046, 53.461], ["M9", 260.046, 61.460], ["M9", 260.046, 69.459], ["M9", 265.046, 55.291],
    ["M9", 265.046, 61.460], ["M9", 265.046, 67.629], ["M9", 255.046, 155.141], ["M9", 255.046, 161.460],
    ["M9", 255.046, 167.779], ["M9", 260.046, 153.461], ["M9", 260.046, 161.460], ["M9", 260.046, 169.459],
    ["M9", 265.046, 155.291], ["M9", 265.046, 161.460], ["M9", 265.046, 167.629], ["M9", 255.046, 255.141],
    ["M9", 255.046, 261.460], ["M9", 255.046, 267.779], ["M9", 260.046, 253.461], ["M9", 260.046, 261.460],
    ["M9", 260.046, 269.459], ["M9", 265.046, 255.291], ["M9", 265.046, 261.460], ["M9", 265.046, 267.629],
    ["M9", 280.046, 30.141], ["M9", 280.046, 36.460], ["M9", 280.046, 42.779], ["M9", 285.046, 28.461],
    ["M9", 285.046, 36.460], ["M9", 285.046, 44.459], ["M9", 290.046, 30.291], ["M9", 290.046, 36.460],
    ["M9", 290.046, 42.629], ["M9", 280.046, 130.141], ["M9", 280.046, 136.460], ["M9", 280.046, 142.779],
    ["M9", 285.046, 128.461], ["M9", 285.046, 136.460], ["M9", 285.046, 144.459], ["M9", 290.046, 130.291],
    ["M9", 290.046, 136.460], ["M9", 290.046, 142.629], ["M9", 280.046, 230.141], ["M9", 280.046, 236.460],
    ["M9", 280.046, 242.779], ["M9", 285.046, 228.461], ["M9", 285.046, 236.460], ["M9", 285.046, 244.459],
    ["M9", 290.046, 230.291], ["M9", 290.046, 236.460], ["M9", 290.046, 242.629], ["M9", 305.046, 5.141],
    ["M9", 305.046, 11.460], ["M9", 305.046, 17.779], ["M9", 310.046, 3.461], ["M9", 310.046, 11.460],
    ["M9", 310.046, 19.459], ["M9", 315.046, 5.291], ["M9", 315.046, 11.460], ["M9", 315.046, 17.629],
    ["M9", 305.046, 105.141], ["M9", 305.046, 111.460], ["M9", 305.046, 117.779], ["M9", 310.046, 103.461],
    ["M9", 310.046, 111.460], ["M9", 310.046, 119.459], ["M9", 315.046, 105.291], ["M9", 315.046, 111.460],
    ["M9", 315.046, 117.629], ["M9", 305.046, 205.141], ["M9", 305.046, 211.460], ["M9", 305.046, 217.779],
    ["M9", 310.046, 203.461], ["M9", 310.046, 211.460], ["M9", 310.046, 219.459], ["M9", 315.046, 205.291],
    ["M9", 315.046, 211.460], ["M9", 315.046, 217.629], ["M9", 305.046, 305.141], ["M9", 305.046, 311.460],
    ["M9", 305.046, 317.779], ["M9", 310.046, 303.461], ["M9", 310.046, 311.460], ["M9", 310.046, 319.459],
    ["M9", 315.046, 305.291], ["M9", 315.046, 311.460], ["M9", 315.046, 317.629], ["M9", 330.046, 80.141],
    ["M9", 330.046, 86.460], ["M9", 330.046, 92.779], ["M9", 335.046, 78.461], ["M9", 335.046, 86.460],
    ["M9", 335.046, 94.459], ["M9", 340.046, 80.291], ["M9", 340.046, 86.460], ["M9", 340.046, 92.629],
    ["M9", 330.046, 180.141], ["M9", 330.046, 186.460], ["M9", 330.046, 192.779], ["M9", 335.046, 178.461],
    ["M9", 335.046, 186.460], ["M9", 335.046, 194.459], ["M9", 340.046, 180.291], ["M9", 340.046, 186.460],
    ["M9", 340.046, 192.629], ["M9", 330.046, 280.141], ["M9", 330.046, 286.460], ["M9", 330.046, 292.779],
    ["M9", 335.046, 278.461], ["M9", 335.046, 286.460], ["M9", 335.046, 294.459], ["M9", 340.046, 280.291],
    ["M9", 340.046, 286.460], ["M9", 340.046, 292.629], ["M9", 355.046, 55.141], ["M9", 355.046, 61.460],
    ["M9", 355.046, 67.779], ["M9", 360.046, 53.461], ["M9", 360.046, 61.460], ["M9", 360.046, 69.459],
    ["M9", 365.046, 55.291], ["M9", 365.046, 61.460], ["M9", 365.046, 67.629], ["M9", 355.046, 155.141],
    ["M9", 355.046, 161.460], ["M9", 355.046, 167.779], ["M9", 360.046, 153.461], ["M9", 360.046, 161.460],
    ["M9", 360.046, 169.459], ["M9", 365.046, 155.291], ["M9", 365.046, 161.460], ["M9", 365.046, 167.629],
    ["M9", 355.046, 255.141], ["M9", 355.046, 261.460], ["M9", 355.046, 267.779], ["M9", 360.046, 253.461],
    ["M9", 360.046, 261.460], ["M9", 360.046, 269.459], ["M9", 365.046, 255.291], ["M9", 365.046, 261.460],
    ["M9", 365.046, 267.629], ["M9", 380.046, 30.141], ["M9", 380.046, 36.460], ["M9", 380.046, 42.779],
    ["M9", 385.046, 28.461], ["M9", 385.046, 36.460], ["M9", 385.046, 44.459], ["M9", 390.046, 30.291],
    ["M9", 390.046, 36.460], ["M9", 390.046, 42.629], ["M9", 380.046, 130.141], ["M9", 380.046, 136.460],
    ["M9", 380.046, 142.779], ["M9", 385.046, 128.461], ["M9", 385.046, 136.460], ["M9", 385.046, 144.459],
    ["M9", 390.046, 130.291], ["M9", 390.046, 136.460], ["M9", 390.046, 142.629], ["M9", 380.046, 230.141],
    ["M9", 380.046, 236.460], ["M9", 380.046, 242.779], ["M9", 385.046, 228.461], ["M9", 385.046, 236.460],
    ["M9", 385.046, 244.459], ["M9", 390.046, 230.291], ["M9", 390.046, 236.460], ["M9", 390.046, 242.629],
    ["M9", 405.046, 5.141], ["M9", 405.046, 11.460], ["M9", 405.046, 17.779], ["M9", 410.046, 3.461],
    ["M9", 410.046, 11.460], ["M9", 410.046, 19.459], ["M9", 415.046, 5.291], ["M9", 415.046, 11.460],
    ["M9", 415.046, 17.629], ["M9", 405.046, 105.141], ["M9", 405.046, 111.460], ["M9", 405.046, 117.779],
    ["M9", 410.046, 103.461], ["M9", 410.046, 111.460], ["M9", 410.046, 119.459], ["M9", 415.046, 105.291],
    ["M9", 415.046, 111.460], ["M9", 415.046, 117.629], ["M9", 405.046, 205.141], ["M9", 405.046, 211.460],
    ["M9", 405.046, 217.779], ["M9", 410.046, 203.461], ["M9", 410.046, 211.460], ["M9", 410.046, 219.459],
    ["M9", 415.046, 205.291], ["M9", 415.046, 211.460], ["M9", 415.046, 217.629], ["M9", 405.046, 305.141],
    ["M9", 405.046, 311.460], ["M9", 405.046, 317.779], ["M9", 410.046, 303.461], ["M9", 410.046, 311.460],
    ["M9", 410.046, 319.459], ["M9", 415.046, 305.291], ["M9", 415.046, 311.460], ["M9", 415.046, 317.629],
]
sources.VSS = [
    ["M9", 2.546, 58.435], ["M9", 2.546, 61.460], ["M9", 2.546, 64.485], ["M9", 7.546, 53.830],
    ["M9", 7.546, 61.460], ["M9", 7.546, 69.090], ["M9", 12.546, 53.892], ["M9", 12.546, 61.460],
    ["M9", 12.546, 69.028], ["M9", 17.546, 58.944], ["M9", 17.546, 61.460], ["M9", 17.546, 63.976],
    ["M9", 2.546, 158.435], ["M9", 2.546, 161.460], ["M9", 2.546, 164.485], ["M9", 7.546, 153.830],
    ["M9", 7.546, 161.460], ["M9", 7.546, 169.090], ["M9", 12.546, 153.892], ["M9", 12.546, 161.460],
    ["M9", 12.546, 169.028], ["M9", 17.546, 158.944], ["M9", 17.546, 161.460], ["M9", 17.546, 163.976],
    ["M9", 2.546, 258.435], ["M9", 2.546, 261.460], ["M9", 2.546, 264.485], ["M9", 7.546, 253.830],
    ["M9", 7.546, 261.460], ["M9", 7.546, 269.090], ["M9", 12.546, 253.892], ["M9", 12.546, 261.460],
    ["M9", 12.546, 269.028], ["M9", 17.546, 258.944], ["M9", 17.546, 261.460], ["M9", 17.546, 263.976],
    ["M9", 27.546, 33.435], ["M9", 27.546, 36.460], ["M9", 27.546, 39.485], ["M9", 32.546, 28.830],
    ["M9", 32.546, 36.460], ["M9", 32.546, 44.090], ["M9", 37.546, 28.892], ["M9", 37.546, 36.460],
    ["M9", 37.546, 44.028], ["M9", 42.546, 33.944], ["M9", 42.546, 36.460], ["M9", 42.546, 38.976],
    ["M9", 27.546, 133.435], ["M9", 27.546, 136.460], ["M9", 27.546, 139.485], ["M9", 32.546, 128.830],
    ["M9", 32.546, 136.460], ["M9", 32.546, 144.090], ["M9", 37.546, 128.892], ["M9", 37.546, 136.460],
    ["M9", 37.546, 144.028], ["M9", 42.546, 133.944], ["M9", 42.546, 136.460], ["M9", 42.546, 138.976],
    ["M9", 27.546, 233.435], ["M9", 27.546, 236.460], ["M9", 27.546, 239.485], ["M9", 32.546, 228.830],
    ["M9", 32.546, 236.460], ["M9", 32.546, 244.090], ["M9", 37.546, 228.892], ["M9", 37.546, 236.460],
    ["M9", 37.546, 244.028], ["M9", 42.546, 233.944], ["M9", 42.546, 236.460], ["M9", 42.546, 238.976],
    ["M9", 52.546, 8.435], ["M9", 52.546, 11.460], ["M9", 52.546, 14.485], ["M9", 57.546, 3.830],
    ["M9", 57.546, 11.460], ["M9", 57.546, 19.090], ["M9", 62.546, 3.892], ["M9", 62.546, 11.460],
    ["M9", 62.546, 19.028], ["M9", 67.546, 8.944], ["M9", 67.546, 11.460], ["M9", 67.546, 13.976],
    ["M9", 52.546, 108.435], ["M9", 52.546, 111.460], ["M9", 52.546, 114.485], ["M9", 57.546, 103.830],
    ["M9", 57.546, 111.460], ["M9", 57.546, 119.090], ["M9", 62.546, 103.892], ["M9", 62.546, 111.460],
    ["M9", 62.546, 119.028], ["M9", 67.546, 108.944], ["M9", 67.546, 111.460], ["M9", 67.546, 113.976],
    ["M9", 52.546, 208.435], ["M9", 52.546, 211.460], ["M9", 52.546, 214.485], ["M9", 57.546, 203.830],
    ["M9", 57.546, 211.460], ["M9", 57.546, 219.090], ["M9", 62.546, 203.892], ["M9", 62.546, 211.460],
    ["M9", 62.546, 219.028], ["M9", 67.546, 208.944], ["M9", 67.546, 211.460], ["M9", 67.546, 213.976],
    ["M9", 52.546, 308.435], ["M9", 52.546, 311.460], ["M9", 52.546, 314.485], ["M9", 57.546, 303.830],
    ["M9", 57.546, 311.460], ["M9", 57.546, 319.090], ["M9", 62.546, 303.892], ["M9", 62.546, 311.460],
    ["M9", 62.546, 319.028], ["M9", 67.546, 308.944], ["M9", 67.546, 311.460], ["M9", 67.546, 313.976],
    ["M9", 77.546, 83.435], ["M9", 77.546, 86.460], ["M9", 77.546, 89.485], ["M9", 82.546, 78.830],
    ["M9", 82.546, 86.460], ["M9", 82.546, 94.090], ["M9", 87.546, 78.892], ["M9", 87.546, 86.460],
    ["M9", 87.546, 94.028], ["M9", 92.546, 83.944], ["M9", 92.546, 86.460], ["M9", 92.546, 88.976],
    ["M9", 77.546, 183.435], ["M9", 77.546, 186.460], ["M9", 77.546, 189.485], ["M9", 82.546, 178.830],
    ["M9", 82.546, 186.460], ["M9", 82.546, 194.090], ["M9", 87.546, 178.892], ["M9", 87.546, 186.460],
    ["M9", 87.546, 194.028], ["M9", 92.546, 183.944], ["M9", 92.546, 186.460], ["M9", 92.546, 188.976],
    ["M9", 77.546, 283.435], ["M9", 77.546, 286.460], ["M9", 77.546, 289.485], ["M9", 82.546, 278.830],
    ["M9", 82.546, 286.460], ["M9", 82.546, 294.090], ["M9", 87.546, 278.892], ["M9", 87.546, 286.460],
    ["M9", 87.546, 294.028], ["M9", 92.546, 283.944], ["M9", 92.546, 286.460], ["M9", 92.546, 288.976],
    ["M9", 102.546, 58.435], ["M9", 102.546, 61.460], ["M9", 102.546, 64.485], ["M9", 107.546, 53.830],
    ["M9", 107.546, 61.460], ["M9", 107.546, 69.090], ["M9", 112.546, 53.892], ["M9", 112.546, 61.460],
    ["M9", 112.546, 69.028], ["M9", 117.546, 58.944], ["M9", 117.546, 61.460], ["M9", 117.546, 63.976],
    ["M9", 102.546, 158.435], ["M9", 102.546, 161.460], ["M9", 102.546, 164.485], ["M9", 107.546, 153.830],
    ["M9", 107.546, 161.460], ["M9", 107.546, 169.090], ["M9", 112.546, 153.892], ["M9", 112.546, 161.460],
    ["M9", 112.546, 169.028], ["M9", 117.546, 158.944], ["M9", 117.546, 161.460], ["M9", 117.546, 163.976],
    ["M9", 102.546, 258.435], ["M9", 102.546, 261.460], ["M9", 102.546, 264.485], ["M9", 107.546, 253.830],
    ["M9", 107.546, 261.460], ["M9", 107.546, 269.090], ["M9", 112.546, 253.892], ["M9", 112.546, 261.460],
    ["M9", 112.546, 269.028], ["M9", 117.546, 258.944], ["M9", 117.546, 261.460], ["M9", 117.546, 263.976],
    ["M9", 127.546, 33.435], ["M9", 127.546, 36.460], ["M9", 127.546, 39.485], ["M9", 132.546, 28.830],
    ["M9", 132.546, 36.460], ["M9", 132.546, 44.090], ["M9", 137.546, 28.892], ["M9", 137.546, 36.460],
    ["M9", 137.546, 44.028], ["M9", 142.546, 33.944], ["M9", 142.546, 36.460], ["M9", 142.546, 38.976],
    ["M9", 127.546, 133.435], ["M9", 127.546, 136.460], ["M9", 127.546, 139.485], ["M9", 132.546, 128.830],
    ["M9", 132.546, 136.460], ["M9", 132.546, 144.090], ["M9", 137.546, 128.892], ["M9", 137.546, 136.460],
    ["M9", 137.546, 144.028], ["M9", 142.546, 133.944], ["M9", 142.546, 136.460], ["M9", 142.546, 138.976],
    ["M9", 127.546, 233.435], ["M9", 127.546, 236.460], ["M9", 127.546, 239.485], ["M9", 132.546, 228.830],
    ["M9", 132.546, 236.460], ["M9", 132.546, 244.090], ["M9", 137.546, 228.892], ["M9", 137.546, 236.460],
    ["M9", 137.546, 244.028], ["M9", 142.546, 233.944], ["M9", 142.546, 236.460], ["M9", 142.546, 238.976],
    ["M9", 152.546, 8.435], ["M9", 152.546, 11.460], ["M9", 152.546, 14.485], ["M9", 157.546, 3.830],
    ["M9", 157.546, 11.460], ["M9", 157.546, 19.090], ["M9", 162.546, 3.892], ["M9", 162.546, 11.460],
    ["M9", 162.546, 19.028], ["M9", 167.546, 8.944], ["M9", 167.546, 11.460], ["M9", 167.546, 13.976],
    ["M9", 152.546, 108.435], ["M9", 152.546, 111.460], ["M9", 152.546, 114.485], ["M9", 157.546, 103.830],
    ["M9", 157.546, 111.460], ["M9", 157.546, 119.090], ["M9", 162.546, 103.892], ["M9", 162.546, 111.460],
    ["M9", 162.546, 119.028], ["M9", 167.546, 108.944], ["M9", 167.546, 111.460], ["M9", 167.546, 113.976],
    ["M9", 152.546, 208.435], ["M9", 152.546, 211.460], ["M9", 152.546, 214.485], ["M9", 157.546, 203.830],
    ["M9", 157.546, 211.460], ["M9", 157.546, 219.090], ["M9", 162.546, 203.892], ["M9", 162.546, 211.460],
    ["M9", 162.546, 219.028], ["M9", 167.546, 208.944], ["M9", 167.546, 211.460], ["M9", 167.546, 213.976],
    ["M9", 152.546, 308.435], ["M9", 152.546, 311.460], ["M9", 152.546, 314.485], ["M9", 157.546, 303.830],
    ["M9", 157.546, 311.460], ["M9", 157.546, 319.090], ["M9", 162.546, 303.892], ["M9", 162.546, 311.460],
    ["M9", 162.546, 319.028], ["M9", 167.546, 308.944], ["M9", 167.546, 311.460], ["M9", 167.546, 313.976],
    ["M9", 177.546, 83.435], ["M9", 177.546, 86.460], ["M9", 177.546, 89.485], ["M9", 182.546, 78.830],
    ["M9", 182.546, 86.460], ["M9", 182.546, 94.090], ["M9", 187.546, 78.892], ["M9", 187.546, 86.460],
    ["M9", 187.546, 94.028], ["M9", 192.546, 83.944], ["M9", 192.546, 86.460], ["M9", 192.546, 88.976],
    ["M9", 177.546, 183.435], ["M9", 177.546, 186.460], ["M9", 177.546, 189.485], ["M9", 182.546, 178.830],
    ["M9", 182.546, 186.460], ["M9", 182.546, 194.090], ["M9", 187.546, 178.892], ["M9", 187.546, 186.460],
    ["M9", 187.546, 194.028], ["M9", 192.546, 183.944], ["M9", 192.546, 186.460], ["M9", 192.546, 188.976],
    ["M9", 177.546, 283.435], ["M9", 177.546, 286.460], ["M9", 177.546, 289.485], ["M9", 182.546, 278.830],
    ["M9", 182.546, 286.460], ["M9", 182.546, 294.090], ["M9", 187.546, 278.892], ["M9", 187.546, 286.460],
    ["M9", 187.546, 294.028], ["M9", 192.546, 283.944], ["M9", 192.546, 286.460], ["M9", 192.546, 288.976],
    ["M9", 202.546, 58.435], ["M9", 202.546, 61.460], ["M9", 202.546, 64.485], ["M9", 207.546, 53.830],
    ["M9", 207.546, 61.460], ["M9", 207.546, 69.090], ["M9", 212.546, 53.892], ["M9", 212.546, 61.460],
    ["M9", 212.546, 69.028], ["M9", 217.546, 58.944], ["M9", 217.546, 61.460], ["M9", 217.546, 63.976],
    ["M9", 202.546, 158.435], ["M9", 202.546, 161.460], ["M9", 202.546, 164.485], ["M9", 207.546, 153.830],
    ["M9", 207.546, 161.460], ["M9", 207.546, 169.090], ["M9", 212.546, 153.892], ["M9", 212.546, 161.460],
    ["M9", 212.546, 169.028], ["M9", 217.546, 158.944], ["M9", 217.546, 161.460], ["M9", 217.546, 163.976],
    ["M9", 202.546, 258.435], ["M9", 202.546, 261.460], ["M9", 202.546, 264.485], ["M9", 207.546, 253.830],
    ["M9", 207.546, 261.460], ["M9", 207.546, 269.090], ["M9", 212.546, 253.892], ["M9", 212.546, 261.460],
    ["M9", 212.546, 269.028], ["M9", 217.546, 258.944], ["M9", 217.546, 261.460], ["M9", 217.546, 263.976],
    ["M9", 227.546, 33.435], ["M9", 227.546, 36.460], ["M9", 227.546, 39.485], ["M9", 232.546, 28.830],
    ["M9", 232.546, 36.460], ["M9", 232.546, 44.090], ["M9", 237.546, 28.892], ["M9", 237.546, 36.460],
    ["M9", 237.546, 44.028], ["M9", 242.546, 33.944], ["M9", 242.546, 36.460], ["M9", 242.546, 38.976],
    ["M9", 227.546, 133.435], ["M9", 227.546, 136.460], ["M9", 227.546, 139.485], ["M9", 232.546, 128.830],
    ["M9", 232.546, 136.460], ["M9", 232.546, 144.090], ["M9", 237.546, 128.892], ["M9", 237.546, 136.460],
    ["M9", 237.546, 144.028], ["M9", 242.546, 133.944], ["M9", 242.546, 136.460], ["M9", 242.546, 138.976],
    ["M9", 227.546, 233.435], ["M9", 227.546, 236.460], ["M9", 227.546, 239.485], ["M9", 232.546, 228.830],
    ["M9", 232.546, 236.460], ["M9", 232.546, 244.090], ["M9", 237.546, 228.892], ["M9", 237.546, 236.460],
    ["M9", 237.546, 244.028], ["M9", 242.546, 233.944], ["M9", 242.546, 236.460], ["M9", 242.546, 238.976],
    ["M9", 252.546, 8.435], ["M9", 252.546, 11.460], ["M9", 252.546, 14.485], ["M9", 257.546, 3.830],
    ["M9", 257.546, 11.460], ["M9", 257.546, 19.090], ["M9", 262.546, 3.892], ["M9", 262.546, 11.460],
    ["M9", 262.546, 19.028], ["M9", 267.546, 8.944], ["M9", 267.546, 11.460], ["M9", 267.546, 13.976],
    ["M9", 252.546, 108.435], ["M9", 252.546, 111.460], ["M9", 252.546, 114.485], ["M9", 257.546, 103.830],
    ["M9", 257.546, 111.460], ["M9", 257.546, 119.090], ["M9", 262.546, 103.892], ["M9", 262.546, 111.460],
    ["M9", 262.546, 119.028], ["M9", 267.546, 108.944], ["M9", 267.546, 111.460], ["M9", 267.546, 113.976],
    ["M9", 252.546, 208.435], ["M9", 252.546, 211.460], ["M9", 252.546, 214.485], ["M9", 257.546, 203.830],
    ["M9", 257.546, 211.460], ["M9", 257.546, 219.090], ["M9", 262.546, 203.892], ["M9", 262.546, 211.460],
    ["M9", 262.546, 219.028], ["M9", 267.546, 208.944], ["M9", 267.546, 211.460], ["M9", 267.546, 213.976],
    ["M9", 252.546, 308.435], ["M9", 252.546, 311.460], ["M9", 252.546, 314.485], ["M9", 257.546, 303.830],
    ["M9", 257.546, 311.460], ["M9", 257.546, 319.090], ["M9", 262.546, 303.892], ["M9", 262.546, 311.460],
    ["M9", 262.546, 319.028], ["M9", 267.546, 308.944], ["M9", 267.546, 311.460], ["M9", 267.546, 313.976],
    ["M9", 277.546, 83.435], ["M9", 277.546, 86.460], ["M9", 277.546, 89.485], ["M9", 282.546, 78.830],
    ["M9", 282.546, 86.460], ["M9", 282.546, 94.090], ["M9", 287.546, 78.892], ["M9", 287.546, 86.460],
    ["M9", 287.546, 94.028], ["M9", 292.546, 83.944], ["M9", 292.546, 86.460], ["M9", 292.546, 88.976],
    ["M9", 277.546, 183.435], ["M9", 277.546, 186.460], ["M9", 277.546, 189.485], ["M9", 282.546, 178.830],
    ["M9", 282.546, 186.460], ["M9", 282.546, 194.090], ["M9", 287.546, 178.892], ["M9", 287.546, 186.460],
    ["M9", 287.546, 194.028], ["M9", 292.546, 183.944], ["M9", 292.546, 186.460], ["M9", 292.546, 188.976],
    ["M9", 277.546, 283.435], ["M9", 277.546, 286.460], ["M9", 277.546, 289.485], ["M9", 282.546, 278.830],
    ["M9", 282.546, 286.460], ["M9", 282.546, 294.090], ["M9", 287.546, 278.892], ["M9", 287.546, 286.460],
    ["M9", 287.546, 294.028], ["M9", 292.546, 283.944], ["M9", 292.546, 286.460], ["M9", 292.546, 288.976],
    ["M9", 302.546, 58.435], ["M9", 302.546, 61.460], ["M9", 302.546, 64.485], ["M9", 307.546, 53.830],
    ["M9", 307.546, 61.460], ["M9", 307.546, 69.090], ["M9", 312.546, 53.892], ["M9", 312.546, 61.460],
    ["M9", 312.546, 69.028], ["M9", 317.546, 58.944], ["M9", 317.546, 61.460], ["M9", 317.546, 63.976],
    ["M9", 302.546, 158.435], ["M9", 302.546, 161.460], ["M9", 302.546, 164.485], ["M9", 307.546, 153.830],
    ["M9", 307.546, 161.460], ["M9", 307.546, 169.090], ["M9", 312.546, 153.892], ["M9", 312.546, 161.460],
    ["M9", 312.546, 169.028], ["M9", 317.546, 158.944], ["M9", 317.546, 161.460], ["M9", 317.546, 163.976],
    ["M9", 302.546, 258.435], ["M9", 302.546, 261.460], ["M9", 302.546, 264.485], ["M9", 307.546, 253.830],
    ["M9", 307.546, 261.460], ["M9", 307.546, 269.090], ["M9", 312.546, 253.892], ["M9", 312.546, 261.460],
    ["M9", 312.546, 269.028], ["M9", 317.546, 258.944], ["M9", 317.546, 261.460], ["M9", 317.546, 263.976],
    ["M9", 327.546, 33.435], ["M9", 327.546, 36.460], ["M9", 327.546, 39.485], ["M9", 332.546, 28.830],
    ["M9", 332.546, 36.460], ["M9", 332.546, 44.090], ["M9", 337.546, 28.892], ["M9", 337.546, 36.460],
    ["M9", 337.546, 44.028], ["M9", 342.546, 33.944], ["M9", 342.546, 36.460], ["M9", 342.546, 38.976],
    ["M9", 327.546, 133.435], ["M9", 327.546, 136.460], ["M9", 327.546, 139.485], ["M9", 332.546, 128.830],
    ["M9", 332.546, 136.460], ["M9", 332.546, 144.090], ["M9", 337.546, 128.892], ["M9", 337.546, 136.460],
    ["M9", 337.546, 144.028], ["M9", 342.546, 133.944], ["M9", 342.546, 136.460], ["M9", 342.546, 138.976],
    ["M9", 327.546, 233.435], ["M9", 327.546, 236.460], ["M9", 327.546, 239.485], ["M9", 332.546, 228.830],
    ["M9", 332.546, 236.460], ["M9", 332.546, 244.090], ["M9", 337.546, 228.892], ["M9", 337.546, 236.460],
    ["M9", 337.546, 244.028], ["M9", 342.546, 233.944], ["M9", 342.546, 236.460], ["M9", 342.546, 238.976],
    ["M9", 352.546, 8.435], ["M9", 352.546, 11.460], ["M9", 352.546, 14.485], ["M9", 357.546, 3.830],
    ["M9", 357.546, 11.460], ["M9", 357.546, 19.090], ["M9", 362.546, 3.892], ["M9", 362.546, 11.460],
    ["M9", 362.546, 19.028], ["M9", 367.546, 8.944], ["M9", 367.546, 11.460], ["M9", 367.546, 13.976],
    ["M9", 352.546, 108.435], ["M9", 352.546, 111.460], ["M9", 352.546, 114.485], ["M9", 357.546, 103.830],
    ["M9", 357.546, 111.460], ["M9", 357.546, 119.090], ["M9", 362.546, 103.892], ["M9", 362.546, 111.460],
    ["M9", 362.546, 119.028], ["M9", 367.546, 108.944], ["M9", 367.546, 111.460], ["M9", 367.546, 113.976],
    ["M9", 352.546, 208.435], ["M9", 352.546, 211.460], ["M9", 352.546, 214.485], ["M9", 357.546, 203.830],
    ["M9", 357.546, 211.460], ["M9", 357.546, 219.090], ["M9", 362.546, 203.892], ["M9", 362.546, 211.460],
    ["M9", 362.546, 219.028], ["M9", 367.546, 208.944], ["M9", 367.546, 211.460], ["M9", 367.546, 213.976],
    ["M9", 352.546, 308.435], ["M9", 352.546, 311.460], ["M9", 352.546, 314.485], ["M9", 357.546, 303.830],
    ["M9", 357.546, 311.460], ["M9", 357.546, 319.090], ["M9", 362.546, 303.892], ["M9", 362.546, 311.460],
    ["M9", 362.546, 319.028], ["M9", 367.546, 308.944], ["M9", 367.546, 311.460], ["M9", 367.546, 313.976],
    ["M9", 377.546, 83.435], ["M9", 377.546, 86.460], ["M9", 377.546, 89.485], ["M9", 382.546, 78.830],
    ["M9", 382.546, 86.460], ["M9", 382.546, 94.090], ["M9", 387.546, 78.892], ["M9", 387.546, 86.460],
    ["M9", 387.546, 94.028], ["M9", 392.546, 83.944], ["M9", 392.546, 86.460], ["M9", 392.546, 88.976],
    ["M9", 377.546, 183.435], ["M9", 377.546, 186.460], ["M9", 377.546, 189.485], ["M9", 382.546, 178.830],
    ["M9", 382.546, 186.460], ["M9", 382.546, 194.090], ["M9", 387.546, 178.892], ["M9", 387.546, 186.460],
    ["M9", 387.546, 194.028], ["M9", 392.546, 183.944], ["M9", 392.546, 186.460], ["M9", 392.546, 188.976],
    ["M9", 377.546, 283.435], ["M9", 377.546, 286.460], ["M9", 377.546, 289.485], ["M9", 382.546, 278.830],
    ["M9", 382.546, 286.460], ["M9", 382.546, 294.090], ["M9", 387.546, 278.892], ["M9", 387.546, 286.460],
    ["M9", 387.546, 294.028], ["M9", 392.546, 283.944], ["M9", 392.546, 286.460], ["M9", 392.546, 288.976],
    ["M9", 402.546, 58.435], ["M9", 402.546, 61.460], ["M9", 402.546, 64.485], ["M9", 407.546, 53.830],
    ["M9", 407.546, 61.460], ["M9", 407.546, 69.090], ["M9", 412.546, 53.892], ["M9", 412.546, 61.460],
    ["M9", 412.546, 69.028], ["M9", 417.546, 58.944], ["M9", 417.546, 61.460], ["M9", 417.546, 63.976],
    ["M9", 402.546, 158.435], ["M9", 402.546, 161.460], ["M9", 402.546, 164.485], ["M9", 407.546, 153.830],
    ["M9", 407.546, 161.460], ["M9", 407.546, 169.090], ["M9", 412.546, 153.892], ["M9", 412.546, 161.460],
    ["M9", 412.546, 169.028], ["M9", 417.546, 158.944], ["M9", 417.546, 161.460], ["M9", 417.546, 163.976],
    ["M9", 402.546, 258.435], ["M9", 402.546, 261.460], ["M9", 402.546, 264.485], ["M9", 407.546, 253.830],
    ["M9", 407.546, 261.460], ["M9", 407.546, 269.090], ["M9", 412.546, 253.892], ["M9", 412.546, 261.460],
    ["M9", 412.546, 269.028], ["M9", 417.546, 258.944], ["M9", 417.546, 261.460], ["M9", 417.546, 263.976],
]

[files]
synth = "build/gvd_top/synth.v"
def = "build/gvd_top/final.def"
gds = "build/gvd_top/final.gds"
