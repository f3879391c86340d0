# Hand-off views of the top from its final database, one corner a session
source flow/common/platform.tcl
source flow/fbc_top/libs.tcl

set design fbc_top
set folder $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $folder

if {$view eq "lef"} {
  read_db $::env(INPUT_DB)
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef.partial
  file rename -force $folder/$design.lef.partial $folder/$design.lef
  exit
}

# Netlist with the lanes and the SRAM as instances, without fill, decap and taps
if {$view eq "netlist"} {
  read_db $::env(INPUT_DB)
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $folder/$design.v.partial
  file rename -force $folder/$design.v.partial $folder/$design.v
  exit
}

# Liberty of one corner
# With several corners loaded every view gets the slow clock-to-output, so a
# session reads the one corner that it writes.
set corner [dict get {slow ss fast ff typical tt} $view]
read_top_libs $corner
read_db $::env(INPUT_DB)
set_platform_rc
read_spef $::env(SPEF)

# SDC commands left out of the model's session
# write_timing_model counts the clock port's driving cell into every arc,
# which chip integration would add a second time, so the drivers are left
# out. The model sets its own port delays, and without the SDC's the control
# clock can be deleted below: OpenSTA crashes in a later search once an input
# delay with a reference pin has gone with its clock.
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
  rename $command ${command}_in_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach command $skipped {
  rename $command {}
  rename ${command}_in_sdc $command
}

# write_timing_model keeps only the arcs of clocks defined on a port, and
# ctl_clk is generated on the control clock gate's output. With it deleted
# the AXI4-Lite and irq arcs relate to clk through the gate. They remain
# two-cycle paths, launched and captured on the control clock's edges.
delete_generated_clock [get_clocks ctl_clk]

# The model carries the top's own latency, from the clock port to its flops
# and the lanes' clock pins.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib.partial
file rename -force $folder/${design}_$view.lib.partial $folder/${design}_$view.lib
