# Filler cells and detailed route of the top
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
open_top $::env(TOP_BUILD)/5_1_repair.odb ss
set reports $::env(TOP_REPORTS)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
require_supplies

# Signals from M2 to M7; M8 and M9 carry power only, and the global route left no guide on M8.
set_routing_layers -signal M2-M7 -clock M4-M7
# TOP_DR_END_ITER, when given, stops the router after that many rounds, violations or not.
set rounds [expr {[info exists ::env(TOP_DR_END_ITER)] ? [list -droute_end_iter $::env(TOP_DR_END_ITER)] : {}}]
# Each round writes its markers beside the final report, so a slow route shows where it sticks.
detailed_route -output_drc $reports/5_2_detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$rounds
check_antennas -report_file $reports/5_2_detail_route_antennas.rpt

write_stage_db $::env(TOP_BUILD)/5_2_detail_route.odb
