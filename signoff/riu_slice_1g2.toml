# One layout in both bins: this configuration signs off the files of signoff/riu_slice.toml
# under the 1.2 GHz bin's limits
include = "signoff/riu_slice_1g2.limits.toml"
design = "designs/riu_slice_1g2.json"

[files]
synth = "build/riu_slice/synth/riu_slice.v"
def = "build/riu_slice/orfs/results/asap7/riu_slice/base/6_final.def"
gds = "build/riu_slice/orfs/results/asap7/riu_slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/riu_slice_1g2.sdc", "sdc/riu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/riu_slice_shift.sdc"]

# MEMORIES
# The kit's models OR each write into the old word, and the register file's has the wrong pins
[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/models/fakeregfile_128x64.sv"]

# TOP-LEVEL MODELS FOR THE BENCH
# The slice is tested where it stands, so the bench also builds the top's edge buffer and the sensor
[[macro]]
name = "fakeram7_256x256"
model = ["views/models/fakeram7_256x256.sv"]

[[macro]]
name = "riu_sensor"
lef = "views/riu_sensor/riu_sensor.lef"
lib = { slow = "views/riu_sensor/riu_sensor_ss.lib", typical = "views/riu_sensor/riu_sensor_tt.lib", fast = "views/riu_sensor/riu_sensor_ff.lib" }
model = ["views/riu_sensor/riu_sensor_model.sv"]

# SPINE INTERFACE
# Budgets from the spine's stage table at 0.833 ns: inputs leave the top's far-leg register at
# mid-spine, outputs go to its far-leg return register (derivation in sdc/riu_slice_1g2.sdc)
[[timing.port]]
name = ["key_valid", "key_data", "cmd_valid", "cmd_code", "base", "ulist_pull"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["credit", "resp_valid", "resp_id", "ulist_valid", "ulist_data", "busy", "unique_count", "err_table", "err_list"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"
