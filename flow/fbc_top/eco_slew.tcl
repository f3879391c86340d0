# Slew ECO of the routed top by Vt swaps, one corner a session
#
# Run T9 left 197 pins over the 320 ps slew limit at SS after routing (worst 409 ps), on long
# merge-stage nets that the global route's estimate had read 1.35 to 1.5 times short. Buffering
# them on the global route (run T11: about 800 buffers) doubled the detailed route's violations in
# the strip. Here the driver of each net over the limit is swapped to the next faster Vt, which
# keeps its footprint and pins, so the routed wires stay as they are. A swap stands only if the
# net's slew falls, the worst setup slack does not, and the cell's hold slack at FF, less the
# swap's estimated cost there, stays above ECO_SLEW_HOLD_GUARD. Nets left over the limit are listed.
# A swap may move the worst setup slack by up to 0.5 ps through the changed pin capacitance; a
# larger loss, or a negative slack made worse, undoes it.
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
source flow/fbc_top/eco_common.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
set corner $::env(ECO_CORNER)
if {$corner ni {ss ff}} { error "ECO_CORNER must be ss or ff, not $corner" }
foreach name {INPUT_DB SPEF OUTPUT_DB} {
  if {$name ne "OUTPUT_DB" && ![file isfile $::env($name)]} { error "no $name file $::env($name)" }
}
set reports $::env(TOP_REPORTS)
set prefix $reports/5_4_eco_slew_$corner

open_top $::env(INPUT_DB) $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/fbc_top.func.sdc
# Sign-off checks the slew of every net, the scan enables included, whatever the mode holds.
unset_case_analysis [get_ports scan_en]
set limit_ps 320.0
set_max_transition $limit_ps [current_design]
set target_ps [expr {$limit_ps * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

set block [ord::get_db_block]
set slvt_cap $::env(ECO_SLVT_CAP_PCT)
set threshold $::env(ECO_SLEW_HOLD_GUARD)
# A swap to a faster Vt gains delay at SS and loses a part of it as hold at FF; the timing ECO
# charges a setup swap a third of its gain at SS (measured on run T6).
set cost_at_ff [expr {1.0 / 3.0}]

# Hold slack at FF by cell, from the hold sessions' slack files
set guard [read_guard $::env(ECO_GUARD) hold_ff_ps]
puts "[dict size $guard] cells guarded by their hold slack at FF"

proc standard_cell {master_name} {
  return [expr {[string match *_ASAP7_75t_* $master_name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]}]
}
proc vt_of {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  return $vt
}
proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[standard_cell $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
  }
  return $counts
}
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![standard_cell $name] || [regexp {^(ICG|TIE)} $name]} { return NULL }
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Pins over a slew, from the checker's own report; get_property gives times in the libraries' ps
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition $::limit_ps [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin lim slew]} {
      lappend pins [list $pin $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return [lsort -unique -index 0 $pins]
}

# The driving instance of the net on a pin, or NULL for a port or a lane; STA's names, since the
# database escapes the brackets in register names
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return NULL }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return NULL }
  foreach term [get_pins -quiet -of_objects $net] {
    if {[get_property $term direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $term]]
      return [expr {[standard_cell [[$inst getMaster] getName]] ? $inst : "NULL"}]
    }
  }
  return NULL
}

proc load_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $load direction] eq "input"} { lappend pins $load }
    }
  }
  return $pins
}

proc pin_slew {pin} {
  set worst 0.0
  foreach rf {rise fall} {
    set value [get_property $pin slew_max_$rf]
    if {[string is double -strict $value] && $value > $worst} { set worst $value }
  }
  return $worst
}

proc output_arrival {inst} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach edge {rise fall} { lappend times [get_property $pin arrival_max_$edge] }
  }
  return [expr {$times eq "" ? 0.0 : max(0.0, [tcl::mathfunc::max {*}$times])}]
}

set counts [vt_counts]
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set before [slew_violators $limit_ps]
set swaps {}
set refused {}
set capped ""
for {set round 0} {$round < 4 && $capped eq ""} {incr round} {
  set drivers {}
  foreach entry [slew_violators $target_ps] {
    set inst [driver_of [lindex $entry 0]]
    if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set next [faster_master $inst]
    if {$next eq "NULL"} { dict set refused $name "no faster Vt ([$master getName])"; continue }
    if {[vt_of [$next getName]] eq "SL" && 100.0 * ([dict get $counts SL] + 1) / $cell_count > $slvt_cap} {
      set capped [format "stopped at %s: the SLVT cap of %s%% is reached" $name $slvt_cap]
      break
    }
    set loads [load_pins $inst]
    set slew_before [tcl::mathfunc::max 0.0 {*}[lmap pin $loads { pin_slew $pin }]]
    set worst [sta::worst_slack_cmd max]
    set arrival [output_arrival $inst]
    $inst swapMaster $next
    set slew_after [tcl::mathfunc::max 0.0 {*}[lmap pin $loads { pin_slew $pin }]]
    set cost [expr {abs([output_arrival $inst] - $arrival) * $cost_at_ff}]
    if {$slew_after >= $slew_before || [sta::worst_slack_cmd max] < min(0.0, $worst) - 0.5e-12} {
      $inst swapMaster $master
      dict set refused $name "no gain"
      continue
    }
    if {[dict exists $guard $name] && [dict get $guard $name] - $cost < $threshold} {
      $inst swapMaster $master
      dict set refused $name [format "hold at FF %.1f ps, cost %.1f ps" [dict get $guard $name] $cost]
      continue
    }
    if {[dict exists $guard $name]} { dict set guard $name [expr {[dict get $guard $name] - $cost}] }
    dict incr counts [vt_of [$master getName]] -1
    dict incr counts [vt_of [$next getName]]
    lappend swaps [list $name [$master getName] [$next getName] $slew_before $slew_after]
    incr swapped
  }
  puts "round $round: [dict size $drivers] drivers over [format %.0f $target_ps] ps, $swapped swaps"
  if {$swapped == 0} break
}
set after [slew_violators $limit_ps]

if {$swaps ne ""} {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  require_supplies
}
write_stage_db $::env(OUTPUT_DB)

set file [open ${prefix}.txt w]
puts $file "slew swaps at $corner, func mode with scan_en free, target [format %.0f $target_ps] ps, limit $limit_ps ps"
puts $file [format "pins over the limit: %d before, %d after; worst %.1f ps before, %.1f after" [llength $before] \
  [llength $after] [expr {$before eq "" ? 0 : [tcl::mathfunc::max {*}[lmap e $before { lindex $e 1 }]]}] \
  [expr {$after eq "" ? 0 : [tcl::mathfunc::max {*}[lmap e $after { lindex $e 1 }]]}]]
puts $file "[llength $swaps] swaps, SLVT [format %.2f [expr {100.0 * [dict get $counts SL] / $cell_count}]]% of $cell_count"
if {$capped ne ""} { puts $file $capped }
foreach swap $swaps {
  lassign $swap name from to slew_before slew_after
  puts $file [format "%s  %s -> %s  %.1f -> %.1f ps" $name $from $to $slew_before $slew_after]
}
puts $file "pins left over the limit:"
foreach entry $after {
  set inst [driver_of [lindex $entry 0]]
  set why [expr {$inst ne "NULL" && [dict exists $refused [$inst getName]] ? [dict get $refused [$inst getName]] : "-"}]
  puts $file [format "%s  %.1f ps  driver %s: %s" [lindex $entry 0] [lindex $entry 1] \
    [expr {$inst eq "NULL" ? "port or lane" : [$inst getName]}] $why]
}
close $file
puts [join [lrange [split [read [set file [open ${prefix}.txt]]] "\n"] 0 3] "\n"]
close $file
