# Final database of the top, its DEF, extracted parasitics and reports
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
open_top $::env(INPUT_DB) {ss ff}

set final $::env(TOP_BUILD)/6_final
write_db $final.odb.partial
write_def $final.def.partial
file rename -force $final.def.partial $final.def
file rename -force $final.odb.partial $final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

report_stage 6_final
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(TOP_REPORTS)/6_final_electrical.txt
