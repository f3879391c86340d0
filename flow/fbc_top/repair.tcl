# Top timing repair on the built trees, one corner a session
# With both corners in one session, ctl_clk, generated on its gate, takes the
# slow corner's latency at the fast one too. Hold between the core and control
# registers then read 320 ps short where a session with one corner, as
# sign-off times it, reads them met. Setup, slew and hold are repaired at SS,
# then hold at FF, each corner in a session of its own.
source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/fbc_top/libs.tcl
set ::env(BUILD_DIR) $::env(TOP_BUILD)
set corner $::env(REPAIR_CORNER)
open_top $::env(INPUT_DB) $corner
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set stage [file rootname [file tail $::env(OUTPUT_DB)]]

# Setup is repaired in func mode. The shift paths get hold repair too, so the shift enable is
# left free at FF.
if {$corner eq "ss"} {
  # The lane views give their input pins no slew limit, so the library's limit is set on the
  # whole design, with a fifth in hand for the routed wires.
  set_max_transition 320 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 100
  # With 540 ps of insertion at SS, the 5% derates part registers on different
  # leaves by about 50 ps, and hold at SS fell 27 ps short on the padded tree
  # (run T5) where FF was met. Hold is repaired here too, shift paths included.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
} else {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

write_stage_db $::env(OUTPUT_DB)
