# Sign-off of the lane partition
include = "signoff/fbc_lane.limits.toml"
design = "designs/fbc_lane.json"

# About 31,000 placed cells with 6,300 flops; the proofs and the gate-level
# runs take longer than the tools' default time-outs.
patience = 3

# Power workload, replayed from the vectors of model/gen_workloads.py;
# -D "workload=test=sustained +vectors=tests/cases/power_sustained" gives the sustained figure
[vars]
workload = "test=virus +vectors=tests/cases/power_virus"

[files]
synth = "build/fbc_lane/1_synth.v"
odb = "build/fbc_lane/6_final.odb"
gds = "build/fbc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_lane.shift.sdc"]

# Port budgets, derived from the top's in the functional constraints
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement; the RTL ties scan_out low"

# Power over the steady part of the workload's run, between the figures that the bench prints
[power]
workload = "$workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
