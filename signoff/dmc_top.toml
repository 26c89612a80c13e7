# Top level of DOLORES-DMC with four hardened capture partitions
include = "signoff/dmc_top.limits.toml"
design = "designs/dmc_top.json"
patience = 4

# The partition's views, written by make capture-views
[vars]
capture_views = "build/flow/results/asap7/dmc_capture/base"

[files]
synth = "build/flow/results/asap7/dmc_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dmc_top/base/6_final.odb"
gds = "build/flow/results/asap7/dmc_top/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.v"]

[[macro]]
name = "dmc_capture"
lef = "$capture_views/dmc_capture.lef"
lib = { slow = "$capture_views/dmc_capture_slow.lib", typical = "$capture_views/dmc_capture_typical.lib", fast = "$capture_views/dmc_capture_fast.lib" }
gds = "$capture_views/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/dmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Drivers and loads of every port; the ports without a budget of the specification
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# The receiver of ctrl_clken and the stream ready sit beside the stream's receiver, so they take its budget
[[timing.port]]
name = "ctrl_clken"
output_ns = [0.0, 0.470]
