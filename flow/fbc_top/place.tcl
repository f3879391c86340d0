# Placement of the top's own cells in the strip, the SRAM rows and the spine
source flow/common/platform.tcl
read_platform_libs ss
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
}
read_db $::env(TOP_BUILD)/3_2_repeaters.odb
read_sdc $::env(TOP_SDC)
set_platform_rc

# The functional SDC holds the shift enable at 0, which keeps buffer_ports and repair_design off
# its net. The flow buffers it like any other high-fanout net; sign-off still holds it.
unset_case_analysis [get_ports scan_en]
set_dont_use [read_dont_use]
set reports $::env(TOP_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Port buffers, so every port that switches has a buffer at its pin, and one tie cell a load
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Rows by region
proc row_box {pattern} {
  set box {}
  foreach row [[ord::get_db_block] getRows] {
    if {![string match $pattern [$row getName]]} continue
    set row_box [$row getBBox]
    if {$box eq ""} {
      set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$row_box xMin])}] [expr {min($y0, [$row_box yMin])}] \
        [expr {max($x1, [$row_box xMax])}] [expr {max($y1, [$row_box yMax])}]]
    }
  }
  return $box
}
set spine [row_box spine_*]
set north [row_box north_*]
set west_top [row_box west_*]
set west_bottom $west_top
lset west_top 1 [lindex $spine 3]
lset west_bottom 3 [lindex $spine 1]

# Lane chain registers in the west column
# Each lane scan port's buffer and register are placed beside the pin and held
# there through global placement, which would otherwise pull the registers
# toward the lanes. They are let go again for legalization and repair.
set west_rows {}
foreach row [$block getRows] {
  if {[string match west_* [$row getName]] && [[$row getBBox] yMin] >= [lindex $spine 3]} {
    lappend west_rows [list [[$row getBBox] yMin] $row]
  }
}
set west_rows [lsort -integer -index 0 $west_rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict lappend taken [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}

proc place_in_west {inst target_y} {
  global west_rows taken
  set width [[$inst getMaster] getWidth]
  set ranked {}
  foreach entry $west_rows {
    lassign $entry y row
    lappend ranked [list [expr {abs($y - $target_y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
      set free 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        return
      }
    }
  }
  error "no room in the west column for [$inst getName]"
}

set held {}
foreach bterm [$block getBTerms] {
  set lane_port [regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit]
  if {!$lane_port || $bit >= 160} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend held [list $pin_y [$iterm getInst]] }
  }
  set register [$block findInst "lane_scan_${direction}_q\\\[$bit\\\]_reg"]
  if {$register eq "NULL"} { error "no port register for [$bterm getName]" }
  lappend held [list $pin_y $register]
  foreach term {D QN} {
    foreach iterm [[[$register findITerm $term] getNet] getITerms] {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { lappend held [list $pin_y [$iterm getInst]] }
    }
  }
}
foreach entry $held {
  place_in_west [lindex $entry 1] [lindex $entry 0]
}
puts "[llength $held] lane scan port cells held in the west column"

# Global placement with the spine, the north channel and the west column closed, so the merge
# stages stay in the strip under their columns and nothing drifts up to the lanes' pins from above. It runs without timing-driven repair, whose buffers for the long lane nets would crowd the
# strip; repair_design places them along the nets once the channels are open.
# With about 4,800 fixed cells and the channels closed, the placer stalled at
# an overflow of 0.47 at a density of 0.70 and diverged at 0.65; at 0.78 it
# converges. It leaves about 480 cells over the spine, mostly the inverters
# behind the lane output pins, which stay there beside the pins. Run down to
# an overflow of 0.03 to clear them, it doubled the wire length.
foreach box [list $north $west_bottom $west_top] {
  odb::dbBlockage_create $block {*}$box
}
# Routability-driven, the placer spreads the cells where its congestion estimate runs over; on the
# tree and repair of run T6 the global route's overflow fell from 5,510 to 4,485 and the strip's
# fullest gcell from 98% to 95%.
global_placement -density 0.78 -routability_driven


# Open the channels to the repeaters of the input bus, the lane handshakes and the scan wires
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach entry $held {
  [lindex $entry 1] setPlacementStatus PLACED
}

# The lane views give their input pins no slew limit, so the library's limit is set on the
# whole design; otherwise the long nets up to the lanes would go unrepeated.
set_max_transition 320 [current_design]

# Repair twice: once at the global positions, once more where legalization moved the repeaters
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Timing at the slow corner, clocks ideal, in func mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
sta::redirect_file_begin $reports/3_place_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
sta::redirect_file_end

write_stage_db $::env(TOP_BUILD)/3_3_place.odb
