# Capture partition, hardened and placed four times in dmc_top
include = "signoff/dmc_capture.limits.toml"
design = "designs/dmc_capture.json"

[files]
synth = "build/flow/results/asap7/dmc_capture/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dmc_capture/base/6_final.odb"
gds = "build/flow/results/asap7/dmc_capture/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Macros of the rest of the unit, which the top's bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dmc_capture_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_capture_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Partition budgets from the specification, Partition budgets: one cycle is shared between the levels
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "cand_pop"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "verdict_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.500]

# The register bus is word addressed. Counter loads read every data bit, so only the byte offset is unread.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the bus is word addressed"

# A counter that wraps again must fail the counter run
[[fault]]
patch = "tests/faults/partition_counter_wraps.patch"
fails = "bench"
