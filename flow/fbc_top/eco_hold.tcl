# Hold ECO of the routed top by delay cells, one mode a session at FF (stage 5_5)
#
# The timing ECO (eco.tcl) mends hold by Vt swaps, which keep the route, and leaves a miss where
# every swap on the path is barred by its setup slack at SS. Run T15 kept one such miss, -2.7 ps
# at FF on a scan hop (u_header.out_data_q[63]_reg/QN to u_out_stage.out_data_q[15]_reg/SI), where
# the capture clock arrives 58 ps after the launch clock. Here each endpoint still short of hold
# at FF gets one delay cell in front of its pin, the smallest of the list that brings the
# endpoint to ECO_HOLD_MARGIN. The cells stand unplaced at their endpoint's cell; the slew session
# (eco_resize.tcl) legalizes them with every other cell locked, checks their setup at SS and has
# their nets routed again. A miss that no cell of the list mends fails the stage.
#
# The session sees no SS timing, so each cell is charged at SS twice the hold it adds at FF
# (BUFx2: 28 ps at SS for 16 at FF, HB4xp67: 82 for 42; repair.tcl), against the capture cell's
# worst setup slack at SS from the timing ECO's last SS sessions (ECO_GUARD); a cell that would
# leave less than ECO_HOLD_SETUP_ROOM is not put in, and the miss is listed as left. In run T16
# the cells went in unguarded on 51 paths from merge stage 0 into the output stage, and one left
# 12.7 ps of setup at SS, which the slew session refused. Endpoints that a cell's insertion makes
# short in turn are taken in further rounds, up to three.
source flow/common/platform.tcl
source flow/fbc_top/libs.tcl
source flow/fbc_top/eco_common.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} { error "ECO_MODE must be func or shift, not $mode" }
foreach name {INPUT_DB SPEF} {
  if {![file isfile $::env($name)]} { error "no $name file $::env($name)" }
}
set reports $::env(TOP_REPORTS)
set prefix $reports/5_5_hold_ff_$mode
set margin $::env(ECO_HOLD_MARGIN)

# As in eco.tcl: one corner, the SPEF, then the SDC
open_top $::env(INPUT_DB) ff
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/fbc_top.$mode.sdc
if {$mode eq "shift"} {
  source flow/fbc_top/shift_enables.tcl
  hold_scan_enables
}
set block [ord::get_db_block]
set room $::env(ECO_HOLD_SETUP_ROOM)
set cost_at_ss 2.0

# Setup slack at SS by cell, from the timing ECO's last SS sessions
set guard [read_guard $::env(ECO_GUARD) setup_ss_ps]
puts "[dict size $guard] cells guarded by their setup slack at SS"

# Delay cells in order of delay at FF; BUFx2 gives 16 ps, HB4xp67 42 ps (repair.tcl)
set cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach name $cells {
  if {[get_lib_cells -quiet $name] eq ""} { error "no delay cell $name in the libraries" }
}

# Names go on from those of an earlier session
set serial 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_hold_([0-9]+)$} [$inst getName] -> number] && $number >= $serial} {
    set serial [expr {$number + 1}]
  }
}

set worst_before [expr {[sta::worst_slack_cmd min] * 1e12}]
set added {}
set left {}
for {set round 0} {$round < 3} {incr round} {
set misses {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0] {
  set name [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $left $name]} continue
  lappend misses [list $name [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
}
puts "round $round: [llength $misses] hold misses at FF in $mode mode, worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
if {$misses eq ""} break

foreach miss $misses {
  lassign $miss endpoint_name slack_before startpoint_name
  set pin [get_pins -quiet $endpoint_name]
  if {$pin eq ""} { error "hold miss at $endpoint_name, a port: no delay cell goes there" }
  set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$sink eq "NULL" || ![string match *_ASAP7_75t_* [[$sink getMaster] getName]]} {
    error "hold miss at $endpoint_name, which is no pin of a standard cell of the top"
  }
  set setup_ss [expr {[dict exists $guard [$sink getName]] ? [dict get $guard [$sink getName]] : 1e9}]
  # The smallest cell costs about 28 ps at SS
  if {$setup_ss - 28.0 < $room} {
    dict set left $endpoint_name [format "%.1f ps, setup at SS %.1f ps leaves no room for a delay cell" $slack_before $setup_ss]
    continue
  }
  lassign [$sink getLocation] x y
  set name eco_hold_$serial
  set net_name eco_hold_net_$serial
  incr serial
  set chosen ""
  foreach cell $cells {
    if {$chosen eq ""} {
      # insert_buffer appends a number to the names that it is given: the cell is found as the
      # endpoint's new driver and named again.
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]] -buffer_name $name -net_name $net_name
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint_name]] -filter "direction == output"]
      if {[llength $driver] != 1} { error "no single driver of $endpoint_name after the insertion" }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match ${name}* [$inst getName]]} {
        error "the new driver of $endpoint_name is [$inst getName], not the delay cell"
      }
      $inst rename $name
    } else {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
    }
    set slack_after [get_property [get_pins $endpoint_name] slack_min]
    if {$setup_ss - $cost_at_ss * ($slack_after - $slack_before) < $room} {
      # This cell costs too much setup at SS: the one before it stands, if any
      if {$chosen eq ""} { error "no delay cell before $endpoint_name" }
      set index [lsearch -exact $cells $cell]
      if {$index == 0} break
      set cell [lindex $cells [expr {$index - 1}]]
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
      set slack_after [get_property [get_pins $endpoint_name] slack_min]
      set chosen $cell
      break
    }
    set chosen $cell
    if {$slack_after >= $margin} break
  }
  if {$setup_ss - $cost_at_ss * ($slack_after - $slack_before) < $room} {
    # Not even the smallest cell fits: it is taken out again, the endpoint back on its net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "delay cell $name not found to take out" }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set sink_iterm [$sink findITerm [get_property $pin lib_pin_name]]
    if {$input_net eq "NULL" || $output_net eq "NULL" || $sink_iterm eq "NULL"} {
      error "cannot take delay cell $name out again"
    }
    $sink_iterm disconnect
    $sink_iterm connect $input_net
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0} { odb::dbNet_destroy $output_net }
    dict set left $endpoint_name [format "%.1f ps, setup at SS %.1f ps leaves no room for a delay cell" $slack_before $setup_ss]
    continue
  }
  if {$slack_after < $margin} {
    error [format "hold at %s stays %.1f ps with %s, short of %s ps" $endpoint_name $slack_after $chosen $margin]
  }
  [$block findInst $name] setPlacementStatus PLACED
  lappend added [list $name $chosen $endpoint_name $startpoint_name $slack_before $slack_after]
}
}
set worst_after [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$worst_after < min(0.0, $worst_before) - 1e-3} {
  error [format "worst hold at FF fell from %.1f to %.1f ps" $worst_before $worst_after]
}
write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)

set file [open ${prefix}.txt w]
puts $file "hold delay cells at ff in $mode mode, to $margin ps"
puts $file [format "worst hold %.1f ps before, %.1f after; %d cells" $worst_before $worst_after [llength $added]]
foreach entry $added {
  lassign $entry name cell endpoint_name startpoint_name slack_before slack_after
  puts $file [format "%s  %s  at %s from %s  %.1f -> %.1f ps" $name $cell $endpoint_name $startpoint_name \
    $slack_before $slack_after]
}
puts $file "[dict size $left] misses left, each with too little setup at SS for a delay cell (room $room ps):"
dict for {endpoint_name why} $left { puts $file "$endpoint_name  $why" }
close $file
puts [read [set file [open ${prefix}.txt]]]
close $file
