# Routing layers and capacities of the top's global route, shared by the route and the repair on it

# Signals on M2 to M7, clocks from M4 to M7; M8 and M9 carry power only.
# The router takes its top layer as blocked from above, and a lane blocks M6 below, so it would
# never route M7 over a lane. M8 is therefore given to it with no capacity at all, and the
# guides are checked for M8 afterwards.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Adjustments by layer
# The router takes M7 over a lane as a transition layer above the lane's M6
# obstruction and halves its capacity there, to about four tracks a gcell, and
# it rounds every reduced capacity down. A 5% adjustment on M7 therefore took a
# quarter of what was left over the lanes (M7 resources 911,122 against
# 1,126,127 without it), and the lanes' outputs came down the centre column
# instead. M7 carries straight through-wires over the lanes, with no pin or
# via below them, and keeps its whole capacity. M3 and M5 keep back 15%, M4
# and M6, which carry the input bus along the spine over rows of its own
# buffers, 15%, and M2, the cells' pin layer, a quarter. On the placed top of
# run T5 the probe's overflow fell from 6,281 (M2 to M7 at 25%, M4 and M6 at
# 15%, M7 at 5%) to 1,803.
# The router's region adjustment gave these layers negative reductions over
# the lanes (capacity a hundred times too large), so the layers are set whole.
# M4 and M6 keep back 5%: they carry the input bus straight along the spine, and with 15% the
# spine read full at the cuts (88%) and the router spilled about 3,500 of its 4,485 overflow
# onto the lanes' blocked M6 inside the lanes, which detailed routing left as 330 shorts (run
# T6). With 5% and 30 rounds the overflow fell to 473, 324 of it inside the lanes.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0

# Wire parasitics of the estimates on the global route, fitted to the extraction
# The platform's per-layer values read the top's long wires short. On run T9's routed top, nets
# with more than 85% of their length on one layer extracted at these values per um (platform in
# brackets): M2 0.196 fF, 32.9 ohm (0.185, 46.2), M3 0.159, 32.5 (0.154, 36.3), M4 0.220, 24.4
# (0.189, 20.3), M5 0.172, 20.8 (0.172, 19.3), M6 0.236, 15.8 (0.176, 11.9), M7 0.177, 14.2
# (0.147, 12.5); M6 carries the input bus along the spine, densely. With the platform's values the
# estimate read slews 1.35 to 1.5 times short on such nets, and 197 pins over the slew limit came
# out at sign-off after a repair on the global route that had met it with 20% in hand (run T9).
# In the libraries' units, as the platform gives them: kohm and fF per um.
foreach {layer resistance capacitance} {
  M2 3.29e-02 1.96e-01  M3 3.25e-02 1.59e-01  M4 2.44e-02 2.20e-01
  M5 2.08e-02 1.72e-01  M6 1.58e-02 2.36e-01  M7 1.42e-02 1.77e-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
