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

source flow/fbc_top/groute_layers.tcl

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

# The clock trunks keep a track free on each side. In run T16 the register tree's trunk down the
# centre column (clknet_1_1_0_clk_regs, 89 um on M5) was routed between two wires of the input
# bus for its whole length: 20.0 fF of coupling against 7.5 fF in T15 on the same route, 19 ps
# more at SS on one buffer, which put half the registers' clock late and gave 173 hold misses at
# FF between merge stage 0 and the output stage. Every clock net that drives no register and
# spans more than 10 um (86 nets, about 4,800 um, in T16) gets a rule of double spacing; the
# leaf nets keep the default.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers > 0 || [llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span <= 10.0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "double spacing on $trunk_nets clock trunk nets"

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

# Repair on these parasitics follows in a stage of its own, one corner a session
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
