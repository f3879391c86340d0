# Timing reports of a top stage, one corner a session
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set reports $::env(TOP_REPORTS)
open_top $::env(INPUT_DB) $corner
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "groute"} {
  source flow/fbc_top/groute_layers.tcl
  estimate_parasitics -global_routing
} elseif {$parasitics ne "placement"} {
  read_spef $parasitics
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set prefix $reports/${stage}_$corner
report_checks -path_delay [expr {$corner eq "ss" ? "max" : "min"}] -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_paths.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > ${prefix}_check_setup.txt
sta::redirect_file_begin ${prefix}_summary.txt
puts "stage $stage, corner $corner, func mode, $parasitics parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts [format "cells %d (taps aside), flops %d" [expr {[count_cells *] - [count_cells TAPCELL*]}] [count_cells SDFH*]]
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
puts [read [set file [open ${prefix}_summary.txt]]]
close $file
