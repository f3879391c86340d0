# Top clock trees: the register tree, the lane trunk along the spine and the SRAM's clock
# The trees are balanced at SS, the one corner loaded, since a second corner would give ctl_clk,
# generated on its gate, the slow latency at the fast corner too.
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
open_top $::env(TOP_BUILD)/3_4_scan_chains.odb ss
read_sdc $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Macro clock pins leave the net
# The tree builder would put the lanes and the SRAM on a macro tree of their
# own, balanced against nothing. The lanes get a trunk of their own below, and
# the SRAM a leaf of the register tree.
set lane_clock_pins {}
set ram_clock_pin {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "fbc_lane"} {
    lappend lane_clock_pins $iterm
  } else {
    set ram_clock_pin $iterm
  }
  $iterm disconnect
}
if {[llength $lane_clock_pins] != 8 || $ram_clock_pin eq ""} {
  error "expected eight lane clock pins and one SRAM clock pin on $clock_net"
}

# Clock gates
# The top's gates each hold a merge stage's payload, about 270 flops across a
# column, and the one-drive gate from synthesis left the root of each gated
# tree at over 200 ps of slew. They take the strongest drive.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# Register tree
# As in the lane: LVT buffers, leaf clusters of 16 within 20 um. The top's
# sinks spread over 400 by 190 um, so the long branches get a buffer every
# 40 um.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 40 -repair_clock_nets
report_cts

# SRAM clock on the nearest leaf of the ungated core tree
# The leaf is traced back through buffers to the clock port: the control
# clock's tree and the gated branches are named alike (run T4 hung the SRAM on
# a leaf of ctl_clk).
proc on_core_tree {inst clock_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
    if {$net eq $clock_net} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [$ram_clock_pin getBBox]] ram_x ram_y
set nearest {}
set nearest_distance inf
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set leaf 1; break }
  }
  if {!$leaf || ![on_core_tree $inst $clock_net]} continue
  lassign [centre [$inst getBBox]] x y
  set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
  if {$distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $distance
  }
}
if {$nearest eq ""} { error "no leaf of the core clock tree for the SRAM" }
$ram_clock_pin connect $nearest
puts "SRAM clock on [$nearest getName], [ord::dbu_to_microns $nearest_distance] um from its pin"

# Leaves padded to the late port registers
# The builder balances its tree by levels, and whole regions of the strip sit
# one level apart: in run T4 the leaves of one level came 40 to 47 ps before
# the mean arrival and those of the next 40 to 60 ps after it, so 276 port
# registers lay more than 30 ps from the mean, and hold repair at FF put up to
# nine buffers on port inputs whose capture register came late (setup -116 ps
# at SS). The registers of every leaf net that arrive before the target, the
# 90th percentile of the port registers' arrival at SS on the tree as built,
# move behind a chain of delay buffers on that net, one for each 20 ps that
# they are early, in rounds until none is more than 10 ps early. Padding the
# net's driver instead would also delay the branches that the net drives. The target stays put and only
# delay is added, so the rounds converge; the lane trunk is balanced to the
# padded tree below.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_last_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# Every register on a port path, the lane chains' registers in the west column included: the
# flow's list leaves out the scan ports, but sign-off holds these registers to the mean with the
# rest, and they arrived last (118 ps after the mean at SS, run T6).
proc top_port_register_names {} {
  set names {}
  foreach inst [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat -trace_arcs enabled] {
    dict set names [get_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled] {
    dict set names [get_name $inst] 1
  }
  return $names
}
set port_registers [top_port_register_names]
puts "[dict size $port_registers] port registers"
proc leaf_arrivals {} {
  # leaf net name -> {driver inst, sink arrivals at SS in ps, port register arrivals}
  global port_registers
  estimate_parasitics -placement
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set time [expr {[dict get $corners ss] * 1e12}]
    dict lappend leaves [$net getName] all $time
    if {[dict exists $port_registers [get_name [$pin instance]]]} { dict lappend leaves [$net getName] port $time }
  }
  return $leaves
}
set pad_count 0
for {set round 0} {$round < 6} {incr round} {
  set leaves [leaf_arrivals]
  set port_times {}
  dict for {name entry} $leaves {
    if {[dict exists $entry port]} { lappend port_times {*}[dict get $entry port] }
  }
  set port_times [lsort -real $port_times]
  if {$round == 0} { set target [lindex $port_times [expr {int(0.9 * ([llength $port_times] - 1))}]] }
  set padded 0
  dict for {name entry} $leaves {
    set times [dict get $entry all]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [expr {$target - $mean}]
    if {$early <= 10.0} continue
    set net [$block findNet $name]
    set registers {}
    foreach iterm [$net getITerms] {
      # flops only: a clock gate's branch is padded at its own leaves
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    # The chain stands at its registers' centre, and its last buffer is a BUFx8 like the leaf
    # drivers: at the first register, a BUFx4 drove 14 registers over 84 um and their clock pins
    # saw 104.6 ps of slew at TT against the limit of 60 (run T5).
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
      lassign [centre [$iterm getBBox]] rx ry
      set sum_x [expr {$sum_x + $rx}]
      set sum_y [expr {$sum_y + $ry}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set upstream $net
    set stages [expr {max(1, int($early / 20.0))}]
    for {set index 0} {$index < $stages} {incr index} {
      set master [expr {$index == $stages - 1 ? $pad_last_master : $pad_master}]
      set buffer [odb::dbInst_create $block $master clock_pad_$pad_count]
      set padded_net [odb::dbNet_create $block clock_pad_${pad_count}_clk]
      $padded_net setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $padded_net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set upstream $padded_net
      incr pad_count
      incr padded
    }
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  puts [format "padding round %d: target %.1f ps at SS, %d delay buffers added" $round $target $padded]
  if {$padded == 0} break
}
detailed_placement

# Lane trunk
# The lanes' clock pins sit in pairs across the spine at the middle of each
# column. A balanced tree along the spine drives them: the root at the clock
# pin, a repeater halfway to the centre, the centre, one buffer between each
# pair of columns and one at each column.
set spine_y [expr {([[[$block findInst u_lane_0] getBBox] yMax] + [[[$block findInst u_lane_4] getBBox] yMin]) / 2}]
set column_x {}
foreach index {0 1 2 3} {
  lassign [centre [[[$block findInst u_lane_$index] findITerm clk] getBBox]] x y
  lappend column_x $x
}
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm Y] connect $net
  return $net
}

set port_side_x [expr {[ord::microns_to_dbu 2.0]}]
set root [trunk_buffer lane_clock_root BUFx12f_ASAP7_75t_L $port_side_x $spine_y $clock_net]
set halfway [trunk_buffer lane_clock_halfway BUFx12f_ASAP7_75t_L [expr {$centre_x / 2}] $spine_y $root]
set middle [trunk_buffer lane_clock_centre BUFx12f_ASAP7_75t_L $centre_x $spine_y $halfway]
foreach side {west east} pair {{0 1} {2 3}} {
  set pair_x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2}]
  set pair_net [trunk_buffer lane_clock_$side BUFx12f_ASAP7_75t_L $pair_x $spine_y $middle]
  foreach column $pair {
    set column_net [trunk_buffer lane_clock_column_$column BUFx12f_ASAP7_75t_L [lindex $column_x $column] \
      $spine_y $pair_net]
    foreach iterm $lane_clock_pins {
      set lane [[$iterm getInst] getName]
      if {$lane eq "u_lane_$column" || $lane eq "u_lane_[expr {$column + 4}]"} { $iterm connect $column_net }
    }
  }
}
foreach iterm $lane_clock_pins {
  if {[$iterm getNet] eq "NULL"} { error "[[$iterm getInst] getName]/clk left without a clock" }
}

detailed_placement

# Levels balanced, the register tree delayed at its root until the top's registers arrive with
# the lanes' flops
source flow/fbc_top/levels.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

estimate_parasitics -placement
set gap [level_gap]
puts [format "lane flops %+.1f ps from the top's registers at SS before balancing" $gap]
for {set step 0} {abs($gap) > 6.0 && $step < 40} {incr step} {
  set buffer [add_balance_buffer $gap]
  estimate_parasitics -placement
  set new_gap [level_gap]
  if {abs($new_gap) >= abs($gap)} {
    remove_balance_buffer $buffer
    estimate_parasitics -placement
    set gap [level_gap]
    break
  }
  set gap $new_gap
}

# Control clock balanced against the core registers
# The builder takes ctl_clk for a clock of its own and delays its gate by a
# chain of 30 buffers, which put the control registers 260 ps after the core
# registers that they exchange data with every cycle. The chain goes, and the
# gate's clock input is delayed by as many buffers as bring the two means
# together at SS.
set control_gate [[$block findInst u_clocks_resets.u_ctl_clock_gate.u_cell] findITerm CLK]
set removed_chain 0
while {1} {
  set net [$control_gate getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set buffer [$driver getInst]
  if {![string match delaybuf_* [$buffer getName]]} break
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads != 1} break
  set input [[$buffer findITerm A] getNet]
  $control_gate disconnect
  $control_gate connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed_chain
}

proc control_gap {} {
  estimate_parasitics -placement
  set control [expr {[dict get [lindex [::clock_arrival::measure ctl_clk] 2] ss] * 1e12}]
  return [expr {$control - [register_arrival ss]}]
}

set control_gap [control_gap]
puts [format "control registers %+.1f ps from the core registers at SS after removing %d delay buffers" \
  $control_gap $removed_chain]
set control_step 0
while {$control_gap < -6.0 && $control_step < 40} {
  set net [$control_gate getNet]
  set buffer [odb::dbInst_create $block $delay_master control_clock_balance_$control_step]
  set output [odb::dbNet_create $block control_clock_balance_${control_step}_clk]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $control_gate disconnect
  $control_gate connect $output
  lassign [centre [[$control_gate getInst] getBBox]] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set new_gap [control_gap]
  if {abs($new_gap) >= abs($control_gap)} {
    $control_gate disconnect
    $control_gate connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    break
  }
  set control_gap $new_gap
  incr control_step
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set text {}
foreach corner {ss} {
  set lanes [lane_pin_arrival $corner]
  set registers [register_arrival $corner]
  set insertion [lane_insertion $corner]
  lappend text [format "%s: lane clock pins %.1f ps, lane flops %.1f ps (lane insertion %.1f), top registers %.1f ps, gap %+.1f ps" \
    $corner $lanes [expr {$lanes + $insertion}] $insertion $registers [expr {$lanes + $insertion - $registers}]]
}
lappend text [format "control registers %+.1f ps from the core registers at SS, %d delay buffers removed, %d added" \
  [control_gap] $removed_chain $control_step]
lappend text "$pad_count delay buffers padding early leaves"
lappend text "[balance_chain_length] balance buffers at the roots"
set file [open $::env(TOP_REPORTS)/4_1_cts_levels.txt w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]

set ::env(BUILD_DIR) $::env(TOP_BUILD)
report_clock_tree 4_1_cts
report_clock_tree 4_1_cts_ctl ctl_clk

write_stage_db $::env(TOP_BUILD)/4_1_cts.odb
