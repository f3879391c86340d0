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

# The strip's horizontal layers west of the pixel input pins
# On the global route of T15 the strip's horizontal tracks ran 77 to 84% full on average from
# x = 40 to 190 um (100% in the hottest gcells) and the gather channel above it 59 to 71%, while
# the vertical tracks of both stood at a third. The detailed route of T12 and T15 then left 127
# of its 151 violations in x = 105 to 125 um of the strip, most on M4 and its vias, 47 of them on
# scan-enable nets that cross that box in 20 to 25 um spans. Through-wires on M4 and M6 in the
# strip give way to the gather channel here: the strip's M4 and M6 keep back 35% from the west
# column to the pixel input pins, so that the pins and short nets of the cells below keep their
# tracks. The strip ends at y = 10.26 um.
set_global_routing_region_adjustment {16.0 0.0 184.0 10.26} -layer M4 -adjustment 0.35
set_global_routing_region_adjustment {16.0 0.0 184.0 10.26} -layer M6 -adjustment 0.35
