# Capture partition after release 1.1's functional ECO (saturating, loadable counters), from 1.0's routed database
include = "signoff/dmc_capture_eco1.limits.toml"
design = "designs/dmc_capture_eco1.json"

[files]
synth = "build/flow/results/asap7/dmc_capture/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/dmc_capture/eco1/6_final.odb"
gds = "build/flow/results/asap7/dmc_capture/eco1/6_final.gds"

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

# The ECO starts from 1.0's routed partition: new cells go into free sites, and no start cell moves
[frozen]
start = "build/flow/results/asap7/dmc_capture/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the ECO adds the load-data flops as new clock sinks, gives the changed counter registers the names of the patched netlist, and removes the gates of the old counter and read cones that nothing reads"

# ECO targets from the patch's size (specification, First functional ECO)
[[goal]]
figure = "cells_moved"
max = 0

# A counter that wraps again must fail the counter run
[[fault]]
patch = "tests/faults/eco1_partition_counter_wraps.patch"
fails = "bench"
