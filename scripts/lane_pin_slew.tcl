# Slew at the lane copies' input pins in one of sign-off's timing sessions of the top
# openroad -no_init -no_splash -exit scripts/lane_pin_slew.tcl, with SESSION=build/signoff/fbc_top/timing/MODE/CORNER
# The lane views give these pins no slew limit of their own, so the SDC's limit on the design holds
# them. The session is read as sign-off read it: its Liberty files, database and parasitics (from
# its sta.tcl) and the constraints that it wrote out (effective.sdc). One session, one corner.
set session $::env(SESSION)
proc fail {message} {
  puts "FAIL  lane_pin_slew $::session: $message"
  exit 1
}
foreach name {sta.tcl effective.sdc max_slew.rpt} {
  if {![file exists $session/$name]} { fail "no $name" }
}
set file [open $session/sta.tcl]
set setup [read $file]
close $file
foreach variable {libs odb spef} {
  if {![regexp -line "^(set ::so::$variable .*)$" $setup -> line]} { fail "no ::so::$variable in sta.tcl" }
  namespace eval ::so {}
  eval $line
}
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $session/effective.sdc

set limit_ps 320.0
set count 0
set over {}
set worst -1.0
set worst_pin ""
foreach inst [get_cells u_lane_*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { fail "no slew at [get_full_name $pin]" }
    # sta reports in the SDC's units, ps here
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit_ps} { lappend over [get_full_name $pin] }
  }
}
if {$count == 0} { fail "no lane input pins" }
# The SDC works in ps: a worst figure below 1 would mean the session's unit is ns
if {$worst < 1.0} { fail "worst slew $worst is not in ps" }
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts [format "%s  lane_pin_slew %s: %d lane input pins, worst %.1f ps at %s, %d over %.0f ps %s" $verdict \
        $session $count $worst $worst_pin [llength $over] $limit_ps $over]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
