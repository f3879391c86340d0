# Sign-off of the top level, with fbc_lane as a hardened block
# The bump feed points follow the power grid: scripts/bump_sources.py writes them after each grid change.
include = ["signoff/fbc_top.limits.toml", "signoff/fbc_top.bumps.toml"]
design = "designs/fbc_top.json"
patience = 4

# Power workload, replayed from the vectors of model/gen_workloads.py;
# -D "workload=test=sustained +vectors=tests/cases/power_sustained" gives the sustained figure
[vars]
workload = "test=virus +vectors=tests/cases/power_virus"

[files]
synth = "build/fbc_top/1_synth.v"
odb = "build/fbc_top/6_final.odb"
gds = "build/fbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# Lane views, one Liberty a corner, from the lane build
[[macro]]
name = "fbc_lane"
lef = "build/fbc_lane/views/fbc_lane.lef"
gds = "build/fbc_lane/6_final.gds"
lib = { slow = "build/fbc_lane/views/fbc_lane_slow.lib", typical = "build/fbc_lane/views/fbc_lane_typical.lib", fast = "build/fbc_lane/views/fbc_lane_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Register map facts
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only byte 0 of each register has writable bits, three at most, and a write acts only where wstrb[0] is 1 (doc/interface.rst, register map), so write data above bit 2 and the upper byte strobes are not read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite responses are OKAY (00) or SLVERR (10), so the low response bit is always 0"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset pins, each synchronized for assertion and release by two plain flops on its own clock"
# Mode shift only shifts the scan chains and is not searched for crossings, so
# an entry for it matched nothing and failed (run T5); it is left out.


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
