# Global route of the top: a congestion probe after placement, and the route that detailed
# routing follows once the trees are built
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
open_top $::env(INPUT_DB) ss
read_sdc $::env(TOP_SDC)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set reports $::env(TOP_REPORTS)
file mkdir $reports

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

set block [ord::get_db_block]

# The tree builder gives the clock nets near its roots a non-default rule of
# double spacing. With overflow left after its rounds, the router takes the
# rule off one net at a time and starts its rounds again, which after the tree
# of run T5 ran for over half an hour without an end. The rules are taken off
# before routing instead; the clock wires keep the default spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rule taken off $ndr_nets nets"

# Both routes run on through overflow, and the overflow that is left is itself the result, read
# before detailed routing starts. After the tree a round takes half a minute to three minutes on
# one thread: 30 rounds took 31 minutes in run T5 and left 885 (1,900 after 5), 25 minutes in T6.
if {[info exists ::clock_tree_built]} {
  global_route -congestion_report_file $reports/${stage}_congestion.rpt -congestion_iterations 30 \
    -allow_congestion -verbose
} else {
  global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion \
    -congestion_iterations 5 -verbose
}

set m8_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr m8_guides
    }
  }
}
if {$m8_guides > 0} {
  error "$m8_guides route guides on M8, which carries power only"
}

estimate_parasitics -global_routing

# No repair on global-route parasitics
# In run T5, repair_design on the routed top had not got past its first
# report line after 20 minutes on one thread, where the lane's takes a minute.
# Slew, capacitance and setup are therefore read on the extracted top at
# sign-off, and mended there by ECO.
if {[info exists ::clock_tree_built]} {
  read_sdc $::env(TOP_SDC)
}

# Congestion maps: every layer by direction, and M7, which crosses the lanes
if {[gui::enabled]} {
  set die [ord::get_die_area]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  foreach {name layer direction} {horizontal All Horizontal vertical All Vertical M7 M7 All all All All} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing Direction $direction
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $reports/${stage}_congestion_$name.csv
    save_image -area $die -width 1600 $reports/${stage}_congestion_$name.png
  }
}

write_stage_db $::env(OUTPUT_DB)
exit
