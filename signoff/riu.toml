include = ["signoff/riu.limits.toml", "signoff/riu_bumps.toml"]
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
# The slice run of this bin, which the levels check and the slices' power read
report = "build/signoff/riu_slice/report.json"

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
names = ["hburst", "hmastlock", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "an AHB-Lite slave of single-word registers: bursts, protection and locked transfers are accepted and ignored, SEQ is taken like NONSEQ, and no register is wider than 16 writable bits (THROTTLE_MASK[15:8], HOLD)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement; the RTL passes the slice chains straight to the ports and ties scan_out[8] low"

# POWER
# Macro power from the statement of work, Targets, and the sensor's own figure. The slice's
# memories take theirs from their Liberty views in the slice's own run, so only the edge buffer's
# are added here. The feed points lie on the M9 straps under the tile's bumps, in
# signoff/riu_bumps.toml.
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.riu_sensor = 1.5

# THROTTLE HOLD
# The 1.0 GHz bin's limits leave out the hold's release figure, which the 1.2 GHz bin's hold to
# exactly 258 cycles; the same bound is held here, so both bins check it
[[goal]]
figure = "bench_throttle_release_cycles"
min = 258
max = 258
