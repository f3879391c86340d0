# Turnstone-FBC top level (fbc_top): eight fbc_lane partitions, the south strip and the header SRAM.
# Times in ns.
kind = "block"
kit = "asap7"

# Size setting: twice the estimated 16,000 cells of the top level's own logic, since synthesis
# settings alone move the count by half. Synthesized cells are held to 1.5 times this setting.
cells = 32000

# Asynchronous inputs (the two resets) are bounded to one core period.
[timing]
max_delay_ns = 0.943

# The library's slew limit, held at every pin of the top, the lane pins included: the lanes'
# Liberty views carry no limit on their input pins. The SDC of each mode sets it.
max_slew_ns = 0.32

# Control clock, 530 MHz: the core clock gated every other cycle inside the block.
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

# Core clock, 1.06 GHz at SS 0.63 V 100 C; uncertainty [hold, setup].
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock, 100 MHz, on the clk port in shift mode.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Every port: driver and load.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, on the control clock.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

# Pixel, output and header streams and the other core-clock ports.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

# Scan shift: every port at 30% of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Static drop is 3% per rail at 1.25 times power-virus power, shared between levels.
# At the virus power itself that is 2.4%: 0.3% inside a lane, 2.1% at the top.
[limits]
ir_drop_pct = 2.1

# The header SRAM counts as 4 mW in the drop analysis (an estimate). Sign-off adds macro_mw to the
# SRAM's own Liberty power, which is 2.95 to 3.0 mW with its clock at the core clock (1.345 pJ an
# edge, 128.9 uW leakage), so 1.05 mW here brings it to 4 mW and never below.
[power]
macro_mw = { fakeram7_256x32 = 1.05 }

# Top-level signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput of the whole block, from the sustained workload.
[[goal]]
figure = "bench_pixels_per_cycle"
min = 6.4

# Frozen outline: 405.216 x 198.180 um, from 58% starting utilization in the lanes and 54% in the strip.
[[goal]]
figure = "die_area_um2"
max = 80306
