include = "signoff/riu.limits.toml"
design = "designs/riu.json"

[files]
synth = "build/riu/synth/riu.v"
def = "build/riu/def/6_final.def"
gds = "build/riu/orfs/results/asap7/riu/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/riu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/riu_shift.sdc"]

# SLICE PARTITIONS
# One hardened layout, placed four times along the south leg
[[macro]]
name = "riu_slice"
lef = "build/riu_slice/views/riu_slice.lef"
gds = "build/riu_slice/orfs/results/asap7/riu_slice/base/6_final.gds"
lib = { slow = "build/riu_slice/views/riu_slice_ss.lib", typical = "build/riu_slice/views/riu_slice_tt.lib", fast = "build/riu_slice/views/riu_slice_ff.lib" }

# SENSOR
# The analog team's black box; its model reads the bench's stimulus package
[[macro]]
name = "riu_sensor"
lef = "views/riu_sensor/riu_sensor.lef"
lib = { slow = "views/riu_sensor/riu_sensor_ss.lib", typical = "views/riu_sensor/riu_sensor_tt.lib", fast = "views/riu_sensor/riu_sensor_ff.lib" }
model = ["views/riu_sensor/riu_sensor_model.sv"]

# MEMORIES
# The kit's models OR each write into the old word, and the register file's has the wrong pins
[[macro]]
name = "fakeram7_256x256"
model = ["views/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/models/fakeregfile_128x64.sv"]

# RESETS
# rst_n is asynchronous and enters the core reset synchronizer alone in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted and released through two flops on clk"

# hresetn is the fabric's synchronous reset on hclk and enters a two-flop synchronizer on clk
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ctrl.u_control_reset.stage[0]*"]
modes = ["func"]
reason = "the core control reset follows the fabric reset through two flops on clk"

# In test mode both resets bypass their synchronizers and are timed by the tester like data
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode takes each reset straight from its pin, so scan capture controls it"

# HANDSHAKES AND LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_*_handshake.request*", "u_ctrl.u_*_handshake.acknowledge*"]
reason = "request and acknowledge toggles of the two-phase handshakes, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_reset.stage[1]*", "u_ctrl.u_control_reset.stage[1]*", "u_ctrl.u_status.epoch*"]
reason = "the core data and control resets and the status epoch are levels seen by the fabric through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_start_handshake.held_data*", "u_ctrl.u_settings_handshake.held_data*", "u_ctrl.u_status_handshake.held_data*", "u_ctrl.u_report_handshake.held_data*"]
reason = "held words load only when a request is raised and are read only once the synchronized request has arrived"

# INPUTS THAT THE SLAVE IGNORES
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "an AHB-Lite slave of single-word registers: bursts, protection and locked transfers are accepted and ignored, SEQ is taken like NONSEQ, and no register is wider than 14 writable bits (SENSOR_CTRL[13:8])"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement; the RTL passes the slice chains straight to the ports and ties scan_out[8] low"

# POWER
# Macro power from the statement of work, Targets, and the sensor's own figure. The feed points
# lie on the M9 straps under the tile's bumps; flow/riu/bumps.py writes them from the outline.
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.riu_sensor = 1.5
sources.VDD = [
  ["M9", 21, 19], ["M9", 21, 25], ["M9", 21, 31], ["M9", 29, 19], ["M9", 29, 25], ["M9", 29, 31],
  ["M9", 21, 69], ["M9", 21, 75], ["M9", 21, 81], ["M9", 29, 69], ["M9", 29, 75], ["M9", 29, 81],
  ["M9", 21, 119], ["M9", 21, 125], ["M9", 21, 131], ["M9", 29, 119], ["M9", 29, 125], ["M9", 29, 131],
  ["M9", 21, 169], ["M9", 21, 175], ["M9", 21, 181], ["M9", 29, 169], ["M9", 29, 175], ["M9", 29, 181],
  ["M9", 21, 219], ["M9", 21, 225], ["M9", 21, 231], ["M9", 29, 219], ["M9", 29, 225], ["M9", 29, 231],
  ["M9", 21, 269], ["M9", 21, 275], ["M9", 21, 281], ["M9", 29, 269], ["M9", 29, 275], ["M9", 29, 281],
  ["M9", 21, 319], ["M9", 21, 325], ["M9", 21, 331], ["M9", 29, 319], ["M9", 29, 325], ["M9", 29, 331],
  ["M9", 71, 19], ["M9", 71, 25], ["M9", 71, 31], ["M9", 79, 19], ["M9", 79, 25], ["M9", 79, 31],
  ["M9", 71, 69], ["M9", 71, 75], ["M9", 71, 81], ["M9", 79, 69], ["M9", 79, 75], ["M9", 79, 81],
  ["M9", 71, 119], ["M9", 71, 125], ["M9", 71, 131], ["M9", 79, 119], ["M9", 79, 125], ["M9", 79, 131],
  ["M9", 71, 169], ["M9", 71, 175], ["M9", 71, 181], ["M9", 79, 169], ["M9", 79, 175], ["M9", 79, 181],
  ["M9", 71, 219], ["M9", 71, 225], ["M9", 71, 231], ["M9", 79, 219], ["M9", 79, 225], ["M9", 79, 231],
  ["M9", 71, 269], ["M9", 71, 275], ["M9", 71, 281], ["M9", 79, 269], ["M9", 79, 275], ["M9", 79, 281],
  ["M9", 71, 319], ["M9", 71, 325], ["M9", 71, 331], ["M9", 79, 319], ["M9", 79, 325], ["M9", 79, 331],
  ["M9", 121, 19], ["M9", 121, 25], ["M9", 121, 31], ["M9", 129, 19], ["M9", 129, 25], ["M9", 129, 31],
  ["M9", 121, 69], ["M9", 121, 75], ["M9", 121, 81], ["M9", 129, 69], ["M9", 129, 75], ["M9", 129, 81],
  ["M9", 121, 119], ["M9", 121, 125], ["M9", 121, 131], ["M9", 129, 119], ["M9", 129, 125], ["M9", 129, 131],
  ["M9", 121, 169], ["M9", 121, 175], ["M9", 121, 181], ["M9", 129, 169], ["M9", 129, 175], ["M9", 129, 181],
  ["M9", 121, 219], ["M9", 121, 225], ["M9", 121, 231], ["M9", 129, 219], ["M9", 129, 225], ["M9", 129, 231],
  ["M9", 121, 269], ["M9", 121, 275], ["M9", 121, 281], ["M9", 129, 269], ["M9", 129, 275], ["M9", 129, 281],
  ["M9", 121, 319], ["M9", 121, 325], ["M9", 121, 331], ["M9", 129, 319], ["M9", 129, 325], ["M9", 129, 331],
  ["M9", 171, 19], ["M9", 171, 25], ["M9", 171, 31], ["M9", 179, 19], ["M9", 179, 25], ["M9", 179, 31],
  ["M9", 171, 69], ["M9", 171, 75], ["M9", 171, 81], ["M9", 179, 69], ["M9", 179, 75], ["M9", 179, 81],
  ["M9", 171, 119], ["M9", 171, 125], ["M9", 171, 131], ["M9", 179, 119], ["M9", 179, 125], ["M9", 179, 131],
  ["M9", 171, 169], ["M9", 171, 175], ["M9", 171, 181], ["M9", 179, 169], ["M9", 179, 175], ["M9", 179, 181],
  ["M9", 171, 219], ["M9", 171, 225], ["M9", 171, 231], ["M9", 179, 219], ["M9", 179, 225], ["M9", 179, 231],
  ["M9", 171, 269], ["M9", 171, 275], ["M9", 171, 281], ["M9", 179, 269], ["M9", 179, 275], ["M9", 179, 281],
  ["M9", 171, 319], ["M9", 171, 325], ["M9", 171, 331], ["M9", 179, 319], ["M9", 179, 325], ["M9", 179, 331],
  ["M9", 221, 19], ["M9", 221, 25], ["M9", 221, 31], ["M9", 229, 19], ["M9", 229, 25], ["M9", 229, 31],
  ["M9", 221, 69], ["M9", 221, 75], ["M9", 221, 81], ["M9", 229, 69], ["M9", 229, 75], ["M9", 229, 81],
  ["M9", 221, 119], ["M9", 221, 125], ["M9", 221, 131], ["M9", 229, 119], ["M9", 229, 125], ["M9", 229, 131],
  ["M9", 221, 169], ["M9", 221, 175], ["M9", 221, 181], ["M9", 229, 169], ["M9", 229, 175], ["M9", 229, 181],
  ["M9", 221, 219], ["M9", 221, 225], ["M9", 221, 231], ["M9", 229, 219], ["M9", 229, 225], ["M9", 229, 231],
  ["M9", 221, 269], ["M9", 221, 275], ["M9", 221, 281], ["M9", 229, 269], ["M9", 229, 275], ["M9", 229, 281],
  ["M9", 221, 319], ["M9", 221, 325], ["M9", 221, 331], ["M9", 229, 319], ["M9", 229, 325], ["M9", 229, 331],
  ["M9", 271, 19], ["M9", 271, 25], ["M9", 271, 31], ["M9", 279, 19], ["M9", 279, 25], ["M9", 279, 31],
  ["M9", 271, 69], ["M9", 271, 75], ["M9", 271, 81], ["M9", 279, 69], ["M9", 279, 75], ["M9", 279, 81],
  ["M9", 271, 119], ["M9", 271, 125], ["M9", 271, 131], ["M9", 279, 119], ["M9", 279, 125], ["M9", 279, 131],
  ["M9", 271, 169], ["M9", 271, 175], ["M9", 271, 181], ["M9", 279, 169], ["M9", 279, 175], ["M9", 279, 181],
  ["M9", 271, 219], ["M9", 271, 225], ["M9", 271, 231], ["M9", 279, 219], ["M9", 279, 225], ["M9", 279, 231],
  ["M9", 271, 269], ["M9", 271, 275], ["M9", 271, 281], ["M9", 279, 269], ["M9", 279, 275], ["M9", 279, 281],
  ["M9", 271, 319], ["M9", 271, 325], ["M9", 271, 331], ["M9", 279, 319], ["M9", 279, 325], ["M9", 279, 331],
  ["M9", 321, 19], ["M9", 321, 25], ["M9", 321, 31], ["M9", 329, 19], ["M9", 329, 25], ["M9", 329, 31],
  ["M9", 321, 69], ["M9", 321, 75], ["M9", 321, 81], ["M9", 329, 69], ["M9", 329, 75], ["M9", 329, 81],
  ["M9", 321, 119], ["M9", 321, 125], ["M9", 321, 131], ["M9", 329, 119], ["M9", 329, 125], ["M9", 329, 131],
  ["M9", 321, 169], ["M9", 321, 175], ["M9", 321, 181], ["M9", 329, 169], ["M9", 329, 175], ["M9", 329, 181],
  ["M9", 371, 19], ["M9", 371, 25], ["M9", 371, 31], ["M9", 379, 19], ["M9", 379, 25], ["M9", 379, 31],
  ["M9", 371, 69], ["M9", 371, 75], ["M9", 371, 81], ["M9", 379, 69], ["M9", 379, 75], ["M9", 379, 81],
  ["M9", 371, 119], ["M9", 371, 125], ["M9", 371, 131], ["M9", 379, 119], ["M9", 379, 125], ["M9", 379, 131],
  ["M9", 371, 169], ["M9", 371, 175], ["M9", 371, 181], ["M9", 379, 169], ["M9", 379, 175], ["M9", 379, 181],
  ["M9", 421, 19], ["M9", 421, 25], ["M9", 421, 31], ["M9", 429, 19], ["M9", 429, 25], ["M9", 429, 31],
  ["M9", 421, 69], ["M9", 421, 75], ["M9", 421, 81], ["M9", 429, 69], ["M9", 429, 75], ["M9", 429, 81],
  ["M9", 421, 119], ["M9", 421, 125], ["M9", 421, 131], ["M9", 429, 119], ["M9", 429, 125], ["M9", 429, 131],
  ["M9", 421, 169], ["M9", 421, 175], ["M9", 421, 181], ["M9", 429, 169], ["M9", 429, 175], ["M9", 429, 181],
  ["M9", 471, 19], ["M9", 471, 25], ["M9", 471, 31], ["M9", 479, 19], ["M9", 479, 25], ["M9", 479, 31],
  ["M9", 471, 69], ["M9", 471, 75], ["M9", 471, 81], ["M9", 479, 69], ["M9", 479, 75], ["M9", 479, 81],
  ["M9", 471, 119], ["M9", 471, 125], ["M9", 471, 131], ["M9", 479, 119], ["M9", 479, 125], ["M9", 479, 131],
  ["M9", 471, 169], ["M9", 471, 175], ["M9", 471, 181], ["M9", 479, 169], ["M9", 479, 175], ["M9", 479, 181],
]
sources.VSS = [
  ["M9", 46, 44], ["M9", 46, 50], ["M9", 46, 56], ["M9", 54, 44], ["M9", 54, 50], ["M9", 54, 56],
  ["M9", 46, 94], ["M9", 46, 100], ["M9", 46, 106], ["M9", 54, 94], ["M9", 54, 100], ["M9", 54, 106],
  ["M9", 46, 144], ["M9", 46, 150], ["M9", 46, 156], ["M9", 54, 144], ["M9", 54, 150], ["M9", 54, 156],
  ["M9", 46, 194], ["M9", 46, 200], ["M9", 46, 206], ["M9", 54, 194], ["M9", 54, 200], ["M9", 54, 206],
  ["M9", 46, 244], ["M9", 46, 250], ["M9", 46, 256], ["M9", 54, 244], ["M9", 54, 250], ["M9", 54, 256],
  ["M9", 46, 294], ["M9", 46, 300], ["M9", 46, 306], ["M9", 54, 294], ["M9", 54, 300], ["M9", 54, 306],
  ["M9", 96, 44], ["M9", 96, 50], ["M9", 96, 56], ["M9", 104, 44], ["M9", 104, 50], ["M9", 104, 56],
  ["M9", 96, 94], ["M9", 96, 100], ["M9", 96, 106], ["M9", 104, 94], ["M9", 104, 100], ["M9", 104, 106],
  ["M9", 96, 144], ["M9", 96, 150], ["M9", 96, 156], ["M9", 104, 144], ["M9", 104, 150], ["M9", 104, 156],
  ["M9", 96, 194], ["M9", 96, 200], ["M9", 96, 206], ["M9", 104, 194], ["M9", 104, 200], ["M9", 104, 206],
  ["M9", 96, 244], ["M9", 96, 250], ["M9", 96, 256], ["M9", 104, 244], ["M9", 104, 250], ["M9", 104, 256],
  ["M9", 96, 294], ["M9", 96, 300], ["M9", 96, 306], ["M9", 104, 294], ["M9", 104, 300], ["M9", 104, 306],
  ["M9", 146, 44], ["M9", 146, 50], ["M9", 146, 56], ["M9", 154, 44], ["M9", 154, 50], ["M9", 154, 56],
  ["M9", 146, 94], ["M9", 146, 100], ["M9", 146, 106], ["M9", 154, 94], ["M9", 154, 100], ["M9", 154, 106],
  ["M9", 146, 144], ["M9", 146, 150], ["M9", 146, 156], ["M9", 154, 144], ["M9", 154, 150], ["M9", 154, 156],
  ["M9", 146, 194], ["M9", 146, 200], ["M9", 146, 206], ["M9", 154, 194], ["M9", 154, 200], ["M9", 154, 206],
  ["M9", 146, 244], ["M9", 146, 250], ["M9", 146, 256], ["M9", 154, 244], ["M9", 154, 250], ["M9", 154, 256],
  ["M9", 146, 294], ["M9", 146, 300], ["M9", 146, 306], ["M9", 154, 294], ["M9", 154, 300], ["M9", 154, 306],
  ["M9", 196, 44], ["M9", 196, 50], ["M9", 196, 56], ["M9", 204, 44], ["M9", 204, 50], ["M9", 204, 56],
  ["M9", 196, 94], ["M9", 196, 100], ["M9", 196, 106], ["M9", 204, 94], ["M9", 204, 100], ["M9", 204, 106],
  ["M9", 196, 144], ["M9", 196, 150], ["M9", 196, 156], ["M9", 204, 144], ["M9", 204, 150], ["M9", 204, 156],
  ["M9", 196, 194], ["M9", 196, 200], ["M9", 196, 206], ["M9", 204, 194], ["M9", 204, 200], ["M9", 204, 206],
  ["M9", 196, 244], ["M9", 196, 250], ["M9", 196, 256], ["M9", 204, 244], ["M9", 204, 250], ["M9", 204, 256],
  ["M9", 196, 294], ["M9", 196, 300], ["M9", 196, 306], ["M9", 204, 294], ["M9", 204, 300], ["M9", 204, 306],
  ["M9", 246, 44], ["M9", 246, 50], ["M9", 246, 56], ["M9", 254, 44], ["M9", 254, 50], ["M9", 254, 56],
  ["M9", 246, 94], ["M9", 246, 100], ["M9", 246, 106], ["M9", 254, 94], ["M9", 254, 100], ["M9", 254, 106],
  ["M9", 246, 144], ["M9", 246, 150], ["M9", 246, 156], ["M9", 254, 144], ["M9", 254, 150], ["M9", 254, 156],
  ["M9", 246, 194], ["M9", 246, 200], ["M9", 246, 206], ["M9", 254, 194], ["M9", 254, 200], ["M9", 254, 206],
  ["M9", 246, 244], ["M9", 246, 250], ["M9", 246, 256], ["M9", 254, 244], ["M9", 254, 250], ["M9", 254, 256],
  ["M9", 246, 294], ["M9", 246, 300], ["M9", 246, 306], ["M9", 254, 294], ["M9", 254, 300], ["M9", 254, 306],
  ["M9", 296, 44], ["M9", 296, 50], ["M9", 296, 56], ["M9", 304, 44], ["M9", 304, 50], ["M9", 304, 56],
  ["M9", 296, 94], ["M9", 296, 100], ["M9", 296, 106], ["M9", 304, 94], ["M9", 304, 100], ["M9", 304, 106],
  ["M9", 296, 144], ["M9", 296, 150], ["M9", 296, 156], ["M9", 304, 144], ["M9", 304, 150], ["M9", 304, 156],
  ["M9", 346, 44], ["M9", 346, 50], ["M9", 346, 56], ["M9", 354, 44], ["M9", 354, 50], ["M9", 354, 56],
  ["M9", 346, 94], ["M9", 346, 100], ["M9", 346, 106], ["M9", 354, 94], ["M9", 354, 100], ["M9", 354, 106],
  ["M9", 346, 144], ["M9", 346, 150], ["M9", 346, 156], ["M9", 354, 144], ["M9", 354, 150], ["M9", 354, 156],
  ["M9", 396, 44], ["M9", 396, 50], ["M9", 396, 56], ["M9", 404, 44], ["M9", 404, 50], ["M9", 404, 56],
  ["M9", 396, 94], ["M9", 396, 100], ["M9", 396, 106], ["M9", 404, 94], ["M9", 404, 100], ["M9", 404, 106],
  ["M9", 396, 144], ["M9", 396, 150], ["M9", 396, 156], ["M9", 404, 144], ["M9", 404, 150], ["M9", 404, 156],
  ["M9", 446, 44], ["M9", 446, 50], ["M9", 446, 56], ["M9", 454, 44], ["M9", 454, 50], ["M9", 454, 56],
  ["M9", 446, 94], ["M9", 446, 100], ["M9", 446, 106], ["M9", 454, 94], ["M9", 454, 100], ["M9", 454, 106],
  ["M9", 446, 144], ["M9", 446, 150], ["M9", 446, 156], ["M9", 454, 144], ["M9", 454, 150], ["M9", 454, 156],
  ["M9", 496, 44], ["M9", 496, 50], ["M9", 496, 56], ["M9", 504, 44], ["M9", 504, 50], ["M9", 504, 56],
  ["M9", 496, 94], ["M9", 496, 100], ["M9", 496, 106], ["M9", 504, 94], ["M9", 504, 100], ["M9", 504, 106],
  ["M9", 496, 144], ["M9", 496, 150], ["M9", 496, 156], ["M9", 504, 144], ["M9", 504, 150], ["M9", 504, 156],
]
