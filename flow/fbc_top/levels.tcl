# Balance of the lanes' flops against the top's registers at SS
# A lane's flops see the clock one lane insertion delay after its clock pin (the lane's own clock
# report). The earlier side gets delay buffers at its root: the register tree's chain runs down
# the west column to the strip, the lanes' chain stays at the clock pin.

proc lane_insertion {corner} {
  set file [open $::env(LANE_CLOCK_REPORT)]
  set report [read $file]
  close $file
  if {![regexp "$corner: insertion mean (\[0-9.\]+) ps" $report -> insertion]} {
    error "no $corner insertion delay in $::env(LANE_CLOCK_REPORT)"
  }
  return $insertion
}

proc lane_pin_arrival {corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach index {0 1 2 3 4 5 6 7} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins u_lane_$index/clk] vertices] 0] rise 1]
    if {![dict exists $arrival clk $corner]} { error "no clock arrival at u_lane_$index/clk" }
    lappend times [dict get $arrival clk $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc register_arrival {corner} {
  return [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e12}]
}

# Lane flops less top registers, in ps; the caller has estimated the parasitics
proc level_gap {} {
  return [expr {[lane_pin_arrival ss] + [lane_insertion ss] - [register_arrival ss]}]
}

proc balance_chain_length {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_balance_* [$inst getName]]} { incr count }
  }
  return $count
}

# One BUFx4 at the root of the earlier side, at the clock pin or (register side) down the west
# column; returns the buffer
proc add_balance_buffer {gap {at_pin 0}} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set index [balance_chain_length]
  while {[$block findInst clock_balance_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_balance_$index]
  set output [odb::dbNet_create $block clock_balance_${index}_clk]
  $output setSigType CLOCK
  set lane_root [$block findInst lane_clock_root]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set to_lanes [expr {[$iterm getInst] eq $lane_root}]
    if {($gap > 0 && $to_lanes) || ($gap <= 0 && !$to_lanes)} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $output

  # The register tree's root runs from the clock pin at the spine down to the strip. Straight, it
  # crosses a south lane, where M7 is full of lane outputs, and global routing took it round by
  # the north channel (about 500 um, run T7). Its chain steps down the west column instead, 20 um
  # a buffer from the strip's west end, the first buffer nearest the strip.
  set spine_y [expr {([[[$block findInst u_lane_0] getBBox] yMax] + [[[$block findInst u_lane_4] getBBox] yMin]) / 2}]
  if {$gap > 0 && !$at_pin} {
    set x [ord::microns_to_dbu 12.0]
    set y [expr {min($spine_y, [ord::microns_to_dbu [expr {20.0 + 20.0 * $index}]])}]
  } else {
    set x [ord::microns_to_dbu [expr {2.0 + $index}]]
    set y $spine_y
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_balance_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $input }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# One BUFx4 just ahead of the earlier side's first buffer of its own, beside it, so that no long
# net changes: at the register tree's root (the end of its chain in the strip) or ahead of the
# lanes' trunk root. Used on the global route, where a buffer at the clock pin moved the levels
# by 170 ps instead of 25, because the long net that it then drove was routed again (run T7).
proc add_level_buffer {gap index} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set lane_root [$block findInst lane_clock_root]
  if {$gap > 0} {
    set net $clock_net
    set anchor {}
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $lane_root && [string match clock_balance_* [$inst getName]]} {
          set next $inst
        }
      }
      if {$next eq ""} break
      set anchor $next
      set net [[$next findITerm Y] getNet]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $lane_root} { lappend loads $iterm }
    }
  } else {
    set anchor $lane_root
    set net [[$lane_root findITerm A] getNet]
    set loads [list [$lane_root findITerm A]]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_level_$index]
  set output [odb::dbNet_create $block clock_level_${index}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {$anchor eq ""} { set anchor [[lindex $loads 0] getInst] }
  lassign [$anchor getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
