# Timing ECO of the routed top by Vt swaps, one corner and one mode a session
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
source flow/fbc_top/eco_common.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set reports $::env(TOP_REPORTS)
set prefix $reports/$::env(ECO_REPORT)_${corner}_$mode
file mkdir $reports

# Inputs
if {$corner ni {ss ff} || $mode ni {func shift}} {
  error "ECO_CORNER must be ss or ff and ECO_MODE func or shift, not $corner and $mode"
}
foreach name {INPUT_DB SPEF} {
  if {![file isfile $::env($name)]} { error "no $name file $::env($name)" }
}

# Database, parasitics, then the SDC
# The SDC's port budgets count from the mean clock arrival of the corners
# loaded, and with a second corner ctl_clk takes the slow corner's latency at
# the fast one. Each corner is timed in a session of its own, as sign-off
# does, and the SDC is read once the SPEF is in.
open_top $::env(INPUT_DB) $corner
read_spef $::env(SPEF)

# Parasitic annotation
# Drivers that drive nothing (the trees' dummy loads, unread inputs) have no
# parasitics and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} continue
  if {[get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
      || [get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
    lappend unannotated $name
  }
}
if {$unannotated ne ""} {
  error "[llength $unannotated] loaded drivers have no parasitics in $::env(SPEF), [lindex $unannotated 0] first"
}

set ::clock_tree_built 1
read_sdc constraints/fbc_top.$mode.sdc
if {$mode eq "shift"} {
  source flow/fbc_top/shift_enables.tcl
  hold_scan_enables
}

set block [ord::get_db_block]
set check [dict get {ss max ff min} $corner]
set check_name [dict get {ss setup ff hold} $corner]
set margin $::env(ECO_[string toupper $check_name]_MARGIN)
set reach $::env(ECO_[string toupper $check_name]_REACH)

proc standard_cell {master_name} {
  return [expr {[string match *_ASAP7_75t_* $master_name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]}]
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[standard_cell $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
  }
  return $counts
}

proc vt_of {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  return $vt
}

# Worst slack of a cell's data pins, in ps
# A register's clock pin is left out: in shift mode it reads about -5.9 ns at
# SS with no path through it.
proc cell_slack {cell {direction any}} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    if {$direction ne "any" && [get_property $pin direction] ne $direction} continue
    set slack [get_property $pin slack_$::check]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin ne "" ? $pin : [get_ports $name]}]
}

# Figures, misses and worst paths
proc report_figures {prefix stage} {
  set ends [find_timing_paths -path_delay $::check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
  set within 0
  set lines {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack >= -$::reach} { incr within }
    lappend lines [format "%9.1f  %-6s  %s  from %s" $slack [expr {$slack < -$::reach ? "beyond" : "within"}] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
  set file [open ${prefix}_misses.txt w]
  puts $file "$::check_name misses of $stage at $::corner in $::mode mode, worst first, reach $::reach ps"
  puts $file [join $lines "\n"]
  close $file

  report_checks -path_delay $::check -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > ${prefix}_paths.txt

  set counts [vt_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  sta::redirect_file_begin ${prefix}_summary.txt
  puts "stage $stage, corner $::corner, $::mode mode, extracted parasitics"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts [format "%s misses %d endpoints, %d of them within %s ps" $::check_name [llength $ends] $within $::reach]
  puts [format "cells by Vt: RVT %d, LVT %d, SLVT %d; SLVT %.2f%% of %d" [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $cells]
  sta::redirect_file_end
  puts [read [set file [open ${prefix}_summary.txt]]]
  close $file
}

# Slack file for the other corner
# A session fills its own column, setup at SS or hold at FF, and leaves the
# other as a dash. Hold at FF is also written over the cell's output pins alone
# (hold_ff_out_ps): a size step in stage 5_5 moves only its outputs' arrival,
# while a register's own data pins carry the hold of the paths it captures.
proc write_slacks {path} {
  set file [open $path.partial w]
  puts $file "cell\tsetup_ss_ps\thold_ff_ps\thold_ff_out_ps"
  foreach cell [get_cells *] {
    if {![standard_cell [get_property $cell ref_name]]} continue
    set slack [cell_slack $cell]
    if {$slack > 1e29} continue
    set value [format %.1f $slack]
    set out [cell_slack $cell output]
    set out [expr {$out > 1e29 ? "-" : [format %.1f $out]}]
    set name [[sta::sta_to_db_inst $cell] getName]
    puts $file [join [list $name {*}[expr {$::check eq "max" ? [list $value - -] : [list - $value $out]}]] "\t"]
  }
  close $file
  file rename -force $path.partial $path
}

# Timing alone
if {![info exists ::env(OUTPUT_DB)]} {
  report_figures $prefix $::env(ECO_REPORT)
  write_slacks $::env(ECO_SLACKS)
  exit
}

# Guard slacks from the other corner
set other [expr {$check eq "max" ? "hold_ff_ps" : "setup_ss_ps"}]
set guard [read_guard $::env(ECO_GUARD) $other]
puts "[dict size $guard] cells guarded by their [lindex [split $other _] 0] slack at [expr {$check eq "max" ? "FF" : "SS"}]"

# Vt steps
# The flavours share footprint and pins, so the routed wires stay as they
# are. The list of cells that repair never picks is not applied: it bars scan
# flops and fractional drives from being added, and a swap adds nothing.
set steps [expr {$check eq "max" ? {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
                                 : {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}}]
proc next_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $name]} { return NULL }
  foreach {from to} $::steps {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Cells of a path with their stage delays
proc path_cells {path_end} {
  set cells {}
  set previous 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      lappend cells [list [sta::sta_to_db_inst $cell] $cell [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set endpoint [get_property $path_end endpoint]
  if {![get_property $endpoint is_port]} {
    set cell [get_cells -of_objects $endpoint]
    lappend cells [list [sta::sta_to_db_inst $cell] $cell 0.0]
  }
  return $cells
}

# Limits
set slvt_cap $::env(ECO_SLVT_CAP_PCT)
set threshold [expr {$check eq "max" ? $::env(ECO_HOLD_GUARD) : $::env(ECO_SETUP_ROOM)}]
set counts [vt_counts]
set cell_count [tcl::mathop::+ {*}[dict values $counts]]

# Cost of a swap at the other corner
# The guard files were written before this session's swaps, so each swap's
# cost there is estimated from the change in its output arrival here. A swap
# stands only if the cell's guarded slack, less that cost and the costs of
# the swaps already made on the path in hand, still clears the threshold.
# Measured on run T6, an LVT to RVT swap costs 4.3 to 8.6 times at SS what it
# gains at FF, the most on an x1 flop driving a merge stage in the next
# column (13.4 ps at FF, 115.6 ps of setup at SS). A hold swap is therefore
# charged 9 times its gain, and a setup swap a third of its gain.
set cost_at_ss 9.0
set cost_at_ff [expr {1.0 / 3.0}]
proc output_arrival {cell} {
  set times {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach edge {rise fall} { lappend times [get_property $pin arrival_${::check}_$edge] }
  }
  return [expr {$times eq "" ? 0.0 : [tcl::mathfunc::$::check {*}$times]}]
}

# Swaps, path by path
set swaps {}
set tried {}
set charges {}
set capped ""
set worst_before [expr {[sta::worst_slack_cmd $check] * 1e12}]
set tns_before [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
for {set round 0} {$round < 50 && $capped eq ""} {incr round} {
  # Paths are read out first, since a swap retimes the design and leaves the
  # path objects stale. A miss beyond reach is left alone, so no swap is spent
  # where it cannot close the path.
  set paths {}
  foreach path_end [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
    if {[get_property $path_end slack] < -$reach} continue
    set cells [path_cells $path_end]
    # Setup tries the slowest stage first, hold the cell nearest the capture
    if {$check eq "max"} {
      set cells [lsort -real -decreasing -index 2 $cells]
    } else {
      set cells [lreverse $cells]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [lmap cell $cells { lrange $cell 0 1 }]]
  }

  set swapped 0
  foreach path $paths {
    lassign $path endpoint_name cells
    set endpoint [find_pin $endpoint_name]
    set charged 0.0
    foreach entry $cells {
      set name [[lindex $entry 0] getName]
      if {[dict exists $charges $name]} { set charged [expr {$charged + [dict get $charges $name]}] }
    }
    foreach entry $cells {
      lassign $entry inst cell
      set name [$inst getName]
      set master [$inst getMaster]
      set key "$name [$master getName]"
      if {[dict exists $tried $key]} continue
      dict set tried $key 1
      set next [next_master $inst]
      if {$next eq "NULL"} continue
      if {[dict exists $guard $name] && [dict get $guard $name] - $charged < $threshold} continue
      if {[vt_of [$next getName]] eq "SL" && 100.0 * ([dict get $counts SL] + 1) / $cell_count > $slvt_cap} {
        set capped [format "stopped at %s: the SLVT cap of %s%% (%d of %d cells) is reached" $name $slvt_cap \
          [dict get $counts SL] $cell_count]
        break
      }

      set slack_before [get_property $endpoint slack_$check]
      set worst [sta::worst_slack_cmd $check]
      set tns [sta::total_negative_slack_cmd $check]
      set arrival [output_arrival $cell]
      $inst swapMaster $next
      set slack_after [get_property $endpoint slack_$check]
      if {$slack_after <= $slack_before || [sta::worst_slack_cmd $check] < min(0.0, $worst) - 1e-15
          || [sta::total_negative_slack_cmd $check] < $tns - 1e-14} {
        $inst swapMaster $master
        continue
      }
      set cost [expr {abs([output_arrival $cell] - $arrival) * ($check eq "max" ? $cost_at_ff : $cost_at_ss)}]
      if {[dict exists $guard $name] && [dict get $guard $name] - $charged - $cost < $threshold} {
        $inst swapMaster $master
        continue
      }
      if {[dict exists $charges $name]} { set cost [expr {$cost + [dict get $charges $name]}] }
      dict set charges $name $cost
      lappend swaps [list $name [$master getName] [$next getName] $endpoint_name $slack_before $slack_after]
      dict incr counts [vt_of [$master getName]] -1
      dict incr counts [vt_of [$next getName]]
      incr swapped
      break
    }
    if {$capped ne ""} break
  }
  puts "round $round: $swapped swaps"
  if {$swapped == 0} break
}

# Filler is placed again, since it takes the Vt of the cells beside it
if {$swaps ne ""} {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  require_supplies
}
write_stage_db $::env(OUTPUT_DB)

# Swap report
set flavours {}
foreach swap $swaps {
  lassign $swap cell from to
  dict incr flavours "[vt_of $from] to [vt_of $to]"
}
set file [open ${prefix}_swaps.txt w]
puts $file "$check_name swaps at $corner in $mode mode, paths from $margin down to -$reach ps"
puts $file [format "worst %s slack %.1f ps before, %.1f after; tns %.1f before, %.1f after" $check_name \
  $worst_before [expr {[sta::worst_slack_cmd $check] * 1e12}] $tns_before \
  [expr {[sta::total_negative_slack_cmd $check] * 1e12}]]
puts $file "[llength $swaps] swaps: [expr {$flavours eq "" ? "none" : [join [lmap {name count} $flavours { format "%s %d" $name $count }] ", "]}]"
if {$capped ne ""} { puts $file $capped }
foreach swap $swaps {
  lassign $swap cell from to endpoint_name slack_before slack_after
  puts $file [format "%s  %s -> %s  at %s  %.1f -> %.1f" $cell $from $to $endpoint_name $slack_before $slack_after]
}
close $file
puts [join [lrange [split [read [set file [open ${prefix}_swaps.txt]]] "\n"] 0 3] "\n"]
close $file

write_slacks $::env(ECO_SLACKS)
