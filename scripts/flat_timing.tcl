# Flat timing of fbc_top with every fbc_lane copy, at SS and FF, in both modes (sta)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lane_out [expr {[info exists ::env(FLAT_LANE_OUT)] ? $::env(FLAT_LANE_OUT) : "build/signoff/fbc_lane"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "build/signoff/fbc_top"}]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {SS FF}}]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : {func shift}}]
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}
# Lanes whose parasitics are read; the bad-input test leaves one out
set annotated_lanes [expr {[info exists ::env(FLAT_SPEF_LANES)] ? $::env(FLAT_SPEF_LANES) : $lanes}]

proc libraries {corner} {
  global platform_dir
  set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*]
  set files [lsearch -all -inline -not $files *SRAM*]
  # The header SRAM has a typical view only; the SDC derates it by 10%.
  lappend files $platform_dir/lib/NLDM/fakeram7_256x32.lib
  return $files
}

# One corner and mode a session, since a generated clock's latency mixes corners in one session
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  foreach library [libraries $corner] {
    read_liberty $library
  }
  read_verilog $lane_out/layout/final.v
  read_verilog $top_out/layout/final.v
  link_design fbc_top

  read_spef $top_out/parasitics/$corner.spef
  foreach lane $annotated_lanes {
    read_spef -path $lane $lane_out/parasitics/$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/fbc_top.$mode.sdc

  # Drivers that drive nothing (the tree's dummy loads, unread inputs) have no parasitics to
  # annotate and are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set loaded 0
  set dangling 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads {}
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} { lappend loads port }
    }
    if {$loads eq ""} { incr dangling } else { incr loaded }
  }
  puts "UNANNOTATED loaded $loaded dangling $dangling"
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  puts "SLACK setup [worst_slack -max] hold [worst_slack -min]"
  exit 0
}

# Inputs
set missing {}
foreach file [list $lane_out/layout/final.v $top_out/layout/final.v constraints/fbc_top.func.sdc \
                constraints/fbc_top.shift.sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach corner $corners {
  foreach out [list $lane_out $top_out] {
    if {![file exists $out/parasitics/$corner.spef]} {
      lappend missing $out/parasitics/$corner.spef
    }
  }
  foreach library [libraries $corner] {
    if {![file exists $library]} {
      lappend missing $library
    }
  }
  if {[llength [libraries $corner]] < 16} {
    lappend missing "$corner Liberty under $platform_dir"
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  flat_timing: missing input [join $missing {, }]"
  exit 1
}

# Sessions
set out build/own-checks/flat_timing
file mkdir $out
set failed 0
foreach mode $modes {
  foreach corner $corners {
    set log $out/${mode}_$corner.log
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    if {[catch {exec timeout 3600 sta -no_splash -exit [info script] > $log 2>@1} message]} {
      puts "FAIL  flat_timing $mode $corner: sta failed ($message), log in $log"
      set failed 1
      continue
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {SLACK setup (\S+) hold (\S+)} $text -> setup hold]
        || ![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts "FAIL  flat_timing $mode $corner: no slack reported, log in $log"
      set failed 1
      continue
    }
    if {![regexp {UNANNOTATED loaded (\d+) dangling (\d+)} $text -> unannotated dangling]} {
      puts "FAIL  flat_timing $mode $corner: no parasitic annotation count, log in $log"
      set failed 1
    } elseif {$unannotated > 0} {
      puts "FAIL  flat_timing $mode $corner: $unannotated drivers with loads have no parasitics, log in $log"
      set failed 1
    }
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s  flat_timing %s %s: worst setup %.1f ps, worst hold %.1f ps" $verdict $mode $corner $setup $hold]
  }
}
exit $failed
