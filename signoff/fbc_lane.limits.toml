# Turnstone-FBC lane partition (fbc_lane), hardened once and placed eight times in fbc_top.
# Times in ns. Port budgets of the partition are derived by the project from the top's.
kind = "block"
kit = "asap7"

# Size setting: twice the estimated 25,000 cells of one lane, since synthesis settings alone
# move the count by half. Synthesized cells are held to 1.5 times this setting.
cells = 50000

# Core clock, 1.06 GHz at SS 0.63 V 100 C; uncertainty [hold, setup].
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock, 100 MHz, on the same port in shift mode.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Static drop is 3% per rail at 1.25 times power-virus power, shared between levels.
# At the virus power itself that is 2.4%: 0.3% inside a lane, 2.1% at the top.
[limits]
ir_drop_pct = 0.3

# Lanes route signals on M1 to M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# A lane accepts a new tile at least every 40 cycles with its output never stalled.
[[goal]]
figure = "bench_max_tile_interval_cycles"
max = 40

# Frozen outline: 93.312 x 78.840 um, from 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 7357
