# Slew ECO of the routed top by bigger drivers, with their nets routed again (stage 5_5)
#
# The timing ECO's slew step (eco_slew.tcl) swaps drivers to a faster Vt, which keeps the route.
# Run T12 still left 46 pins over the 320 ps slew limit at SS, on long merge-stage nets whose
# drivers were SLVT already (SDFHx1 flops, a BUFx2) or held by their hold at FF. Here each such
# driver steps one size up with its Vt kept: the cell grows by a site or two, so it is legalized
# with every other cell locked, the wires of its nets are destroyed, and the router routes them
# again among the wires that stay. A step stands only if the net's slew falls, the worst setup
# slack at SS does not fall by more than 0.5 ps, and the cell's hold slack at FF, less the step's
# estimated cost there, stays above ECO_SLEW_HOLD_GUARD. A buffer or inverter already at its
# biggest size (the scan enable's BUFx24 of run T15, 62 to 66 enable pins a net) instead hands the
# farther half of its loads, by distance from it, to a new buffer of 12 at their centre. Nets left
# over the limit are listed. The hold session (eco_hold.tcl) leaves its delay cells unplaced in
# the input database: they are legalized and routed here too, and each must keep
# ECO_HOLD_SETUP_ROOM of setup at SS through it. The nets that the main route's last markers name
# (ROUTE_DRC) are routed again in the same router run, a clock trunk among them at plain spacing.
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
source flow/fbc_top/eco_common.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
foreach name {INPUT_DB SPEF} {
  if {![file isfile $::env($name)]} { error "no $name file $::env($name)" }
}
set reports $::env(TOP_REPORTS)
set prefix $reports/5_5_resize

open_top $::env(INPUT_DB) ss
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/fbc_top.func.sdc
# Sign-off checks the slew of every net, the scan enables included, whatever the mode holds.
unset_case_analysis [get_ports scan_en]
set limit_ps 320.0
set_max_transition $limit_ps [current_design]
set target_ps [expr {$limit_ps * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set threshold $::env(ECO_SLEW_HOLD_GUARD)
# A faster driver gains delay at SS and loses a part of it as hold at FF; the timing ECO charges
# a setup swap a third of its gain at SS (measured on run T6).
set cost_at_ff [expr {1.0 / 3.0}]
set block [ord::get_db_block]

# Hold slack at FF by cell over its output pins alone, from the timing ECO's last FF sessions: a
# size step moves only its outputs' arrival. Run T17 took each cell's worst pin, and refused eight
# merge-stage flops on the hold of their own D and SI pins (11.5 to 24.8 ps) while the paths that
# they launch held 27 to 66 ps; they left 20 pins over the limit.
set guard [read_guard $::env(ECO_GUARD) hold_ff_out_ps]
puts "[dict size $guard] cells guarded by their hold slack at FF"

# One size up within a family, with the Vt kept
set size_steps {
  SDFHx1 SDFHx2  SDFHx2 SDFHx3  SDFHx3 SDFHx4
  BUFx2 BUFx3  BUFx3 BUFx4  BUFx4 BUFx5  BUFx4f BUFx5  BUFx5 BUFx6f  BUFx6f BUFx8  BUFx8 BUFx10
  BUFx10 BUFx12  BUFx12 BUFx16f  BUFx12f BUFx16f  BUFx16f BUFx24
  INVx1 INVx2  INVx2 INVx3  INVx3 INVx4  INVx4 INVx5  INVx5 INVx6  INVx6 INVx8  INVx8 INVx11
  INVx11 INVx13
}
proc bigger_master {inst} {
  if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size vt]} { return NULL }
  if {![dict exists $::size_steps $size]} { return NULL }
  return [[ord::get_db] findMaster [dict get $::size_steps $size]_$vt]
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

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return NULL }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return NULL }
  foreach term [get_pins -quiet -of_objects $net] {
    if {[get_property $term direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $term]]
      set name [[$inst getMaster] getName]
      return [expr {[string match *_ASAP7_75t_* $name] ? $inst : "NULL"}]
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

# Choice of the steps on the extracted wires, which stay as they are while the steps are judged
set before [slew_violators $limit_ps]
set steps {}
set refused {}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach entry [slew_violators $target_ps] {
    set inst [driver_of [lindex $entry 0]]
    if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
  }
  set stepped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set next [bigger_master $inst]
    if {$next eq "NULL"} { dict set refused $name "no bigger size ([$master getName])"; continue }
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
    if {![dict exists $steps $name]} { dict set steps $name [list [$master getName] $slew_before] }
    dict set steps $name [list [lindex [dict get $steps $name] 0] [lindex [dict get $steps $name] 1] \
      [$next getName] $slew_after]
    dict unset refused $name
    incr stepped
  }
  puts "round $round: [dict size $drivers] drivers over [format %.0f $target_ps] ps, $stepped steps"
  if {$stepped == 0} break
}

# Load splits where no bigger size is left
set splits {}
set serial 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_split_([0-9]+)$} [$inst getName] -> number] && $number >= $serial} {
    set serial [expr {$number + 1}]
  }
}
set split_drivers {}
foreach entry [slew_violators $target_ps] {
  set inst [driver_of [lindex $entry 0]]
  if {$inst eq "NULL" || ![dict exists $refused [$inst getName]]} continue
  if {![string match "no bigger size*" [dict get $refused [$inst getName]]]} continue
  if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
  dict set split_drivers [$inst getName] $inst
}
dict for {name inst} $split_drivers {
  lassign [$inst getLocation] dx dy
  set loads {}
  foreach pin [load_pins $inst] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list [get_full_name $pin] $lx $ly [expr {abs($lx - $dx) + abs($ly - $dy)}]]
  }
  if {[llength $loads] < 4} continue
  set far [lrange [lsort -real -decreasing -index 3 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set cx [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> vt
  set buffer_name eco_split_$serial
  # insert_buffer appends a number to the names that it is given: the buffer is found as the new
  # driver of the first far load and named again.
  set first [lindex $far 0 0]
  insert_buffer -buffer_cell BUFx12f_$vt -load_pins [get_pins [lmap load $far { lindex $load 0 }]] \
    -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] -buffer_name $buffer_name \
    -net_name eco_split_net_$serial
  incr serial
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $first]] -filter "direction == output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[llength $driver] != 1 || ![string match ${buffer_name}* [$buffer getName]]} {
    error "no split buffer drives $first after the insertion"
  }
  $buffer rename $buffer_name
  $buffer setPlacementStatus PLACED
  dict set splits $buffer_name [list $name [llength $loads] [llength $far]]
  dict set refused $name "split: [llength $far] of [llength $loads] loads to $buffer_name"
}

# Delay cells of the hold session, with their setup at SS
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend hold_cells [$inst getName]
  }
}
set hold_lines {}
foreach name $hold_cells {
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack] || $slack < $::env(ECO_HOLD_SETUP_ROOM)} {
    error "delay cell $name leaves $slack ps of setup at SS through it, under $::env(ECO_HOLD_SETUP_ROOM) ps"
  }
  lappend hold_lines [format "%s  %s  setup at SS through it %.1f ps" $name [[[$block findInst $name] getMaster] getName] $slack]
}
set after_estimate [slew_violators $limit_ps]

# Nets that the main route left in violation (its last marker report): their wires go, so that
# the ECO's router takes them afresh, and a clock trunk among them loses its double spacing. In run
# T17 the one violation left after round 14, and after this stage's router too, was the trunk
# clknet_0__11376_ (27 um on M4 along the strip) shorted to VDD where it crosses the via ladder of
# an M5 supply pair at x = 268.6 um: at twice the spacing it finds no M4 track between the pads.
lassign [marker_nets $::env(ROUTE_DRC)] markers violating
puts "$markers markers in $::env(ROUTE_DRC), on [llength $violating] signal nets: $violating"

# Legal places for the grown cells, every other cell locked
set changed [concat [dict keys $steps] [dict keys $splits] $hold_cells]
if {$changed ne "" || $violating ne ""} {
  remove_fillers
  global_route -start_incremental
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [lsearch -exact $changed [$inst getName]] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  # The incremental global route routes only nets that change after its start. The new cells
  # were made before it, so each is moved by a site and back to hand its nets to the router: in
  # run T15b a split buffer that legalization left in place kept its new net without guides, and
  # the detailed route left that net open.
  set site [[lindex [$block getRows] 0] getSite]
  set origins {}
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict set origins $name [list $x $y]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setLocation $x $y
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  # Wires of every net on a grown cell go, moved or not, since the pins' shapes changed
  set destroyed 0
  set moved 0
  foreach name $changed {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $origins $name]} { incr moved }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  # Pins that an earlier try left without an access point (DRT-1231), and those that the make
  # file names as known to (ECO_ACCESS_PINS): their nets go too
  set extra_pins ""
  foreach variable {ECO_ACCESS_PINS ROUTE_REPAIR_PINS} {
    if {[info exists ::env($variable)]} { append extra_pins " " $::env($variable) }
  }
  set extra_pins [string trim $extra_pins]
  foreach pin_name [expr {$extra_pins eq "" ? {} : [split [regsub -all {\s+} $extra_pins " "] " "]}] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $pin_name" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    puts "$pin_name had no access point: its net [[$iterm getNet] getName] is routed again"
  }
  set released {}
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the database" }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setNonDefaultRule NULL
      lappend released $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "[llength $violating] nets of the main route's markers routed again, [llength $released] of them\
    clock trunks without their double spacing: $released"
  puts "[dict size $steps] cells one size up, [dict size $splits] split buffers, [llength $hold_cells] delay cells;\
    $moved of them moved by legalization, $destroyed nets routed again"
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  # The router stops after its iterations 0 to 7, since it searches the main route's markers again too
  set bound {-droute_end_iter 7}
  detailed_route -output_drc $prefix.drc.rpt -verbose 1 {*}$bound
  # Every net of a changed cell must come out of the router with wires
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getWire] eq "NULL"} { error "net [$net getName] of $name has no wires after the detailed route" }
    }
  }
  foreach name $violating {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "marker net $name has no wires after the detailed route" }
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  require_supplies
}
write_stage_db $::env(OUTPUT_DB)

set file [open $prefix.txt w]
puts $file "slew steps at ss, func mode with scan_en free, target [format %.0f $target_ps] ps, limit $limit_ps ps"
puts $file [format "pins over the limit on the extracted wires: %d before, %d after the steps (estimate before rerouting)" \
  [llength $before] [llength $after_estimate]]
puts $file "[dict size $steps] cells one size up"
dict for {name step} $steps {
  lassign $step from slew_before to slew_after
  puts $file [format "%s  %s -> %s  %.1f -> %.1f ps" $name $from $to $slew_before $slew_after]
}
puts $file "[dict size $splits] split buffers (their nets' slews are judged after routing, not in the estimate)"
dict for {name split} $splits {
  lassign $split driver count far
  puts $file [format "%s  BUFx12f takes %d of the %d loads of %s" $name $far $count $driver]
}
puts $file "[llength $hold_cells] delay cells from the hold session"
foreach line $hold_lines { puts $file $line }
puts $file "[llength $violating] nets of the main route's $markers markers routed again: $violating"
if {$violating ne ""} { puts $file "clock trunks among them without their double spacing: $released" }
puts $file "pins left over the limit (estimate):"
foreach entry $after_estimate {
  set inst [driver_of [lindex $entry 0]]
  set why [expr {$inst ne "NULL" && [dict exists $refused [$inst getName]] ? [dict get $refused [$inst getName]] : "-"}]
  puts $file [format "%s  %.1f ps  driver %s: %s" [lindex $entry 0] [lindex $entry 1] \
    [expr {$inst eq "NULL" ? "port or lane" : [$inst getName]}] $why]
}
close $file
puts [join [lrange [split [read [set file [open $prefix.txt]]] "\n"] 0 2] "\n"]
close $file
