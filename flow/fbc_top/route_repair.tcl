# Routing ECO on the detailed route's last markers
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
open_top $::env(INPUT_DB) ss
set reports $::env(TOP_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/fbc_top/eco_common.tcl

lassign [marker_nets $::env(INPUT_DRC)] markers names
puts "$markers markers in $::env(INPUT_DRC), [llength $names] signal nets named"

# Pins that an earlier try left without an access point (DRT-1231): their nets are routed again
# too. The router names them only in its log, so the stage's driver passes them back here.
# The names keep their backslashes, so they are split as plain words, not read as a Tcl list.
set extra_pins [expr {[info exists ::env(ROUTE_REPAIR_PINS)] ? [string trim $::env(ROUTE_REPAIR_PINS)] : ""}]
foreach pin_name [expr {$extra_pins eq "" ? {} : [split [regsub -all {\s+} $extra_pins " "] " "]}] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $pin_name" }
  set net_name [[$iterm getNet] getName]
  if {$net_name ni $names} { lappend names $net_name }
  puts "$pin_name had no access point: its net $net_name is routed again"
}

# Each round takes the nets of the markers left, destroys their wires, routes them again globally
# around everything else, and lets the detailed router finish them among the wires that stay.
proc route_again {names} {
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  return $destroyed
}

set rounds $::env(ROUTE_REPAIR_ROUNDS)
# Each round's router stops after its iterations 0 to 7: the box that the main route left full is
# searched again in every iteration, 10 to 20 minutes each in run T15, however few the markers.
set bound {-droute_end_iter 7}
set last $::env(INPUT_DRC)
for {set round 1} {$round <= $rounds && [llength $names] > 0} {incr round} {
  set destroyed [route_again $names]
  set drc $reports/5_2_route_repair_$round.rpt
  detailed_route -output_drc $drc -verbose 1 {*}$bound
  lassign [marker_nets $drc] markers names
  set last $drc
  puts "route repair round $round: $destroyed nets routed again, $markers markers left on [llength $names] nets"
}
# The markers that the route hands on, read by stage 5_5
# (a copy keeps its source's date, so it is dated now, after the stage's stamp)
file copy -force $last $reports/5_2_route_repair_drc.rpt
file mtime $reports/5_2_route_repair_drc.rpt [clock seconds]
check_antennas -report_file $reports/5_2_route_repair_antennas.rpt

write_stage_db $::env(OUTPUT_DB)
