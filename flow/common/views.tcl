# Abstract and timing views of a hardened level, one corner a session
source flow/common/platform.tcl

set design $::env(DESIGN)
set views $::env(BUILD_DIR)/views
set view $::env(VIEW)
file mkdir $views

# Abstract: every occupied layer blocked whole, except the top signal layer, which the
# abstract leaves open and the level above blocks by a routing obstruction of its own. The
# global router halves the capacity of the layer above a macro's top obstruction, so M7 over a
# lane blocked on M6 had four tracks a gcell of nine, too few for the lane outputs that cross
# there: about 500 of them went round by other columns, some 900 um long (run T7). An
# obstruction of the top's own takes M6 from the router as fully and leaves M7 whole.
if {$view eq "lef"} {
  read_db $::env(INPUT_DB)
  set open_layer $::env(VIEW_OPEN_LAYER)
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.whole
  set file [open $views/$design.lef.whole]
  set text [read $file]
  close $file
  file delete $views/$design.lef.whole
  set obs [string first "  OBS" $text]
  set start [string first "    LAYER $open_layer ;" $text $obs]
  if {$obs < 0 || $start < 0} { error "no $open_layer obstruction in the abstract" }
  set end [string first "    LAYER " $text [expr {$start + 10}]]
  set obs_end [string first "  END" $text $start]
  if {$end < 0 || $end > $obs_end} { set end $obs_end }
  set file [open $views/$design.lef.partial w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]][string range $text $end end]
  close $file
  file rename -force $views/$design.lef.partial $views/$design.lef
  exit
}

# Netlist for flat timing at the top, without fill, decap and taps
if {$view eq "netlist"} {
  read_db $::env(INPUT_DB)
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$design.v.partial
  file rename -force $views/$design.v.partial $views/$design.v
  exit
}

# With several corners loaded every view gets the slow clock-to-output, so a
# session reads the one corner that it writes.
set corner [dict get {slow ss fast ff typical tt} $view]
read_platform_libs $corner
read_db $::env(INPUT_DB)

# A routed level is timed on its built tree and extracted parasitics.
if {[info exists ::env(SPEF)]} { set ::clock_tree_built 1 }

# write_timing_model counts the clock port's driving cell into every arc,
# which the top would add a second time. The drivers are left out here.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

set_platform_rc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The model carries the lane's own latency, from the clock pin to its flops.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib.partial
file rename -force $views/${design}_$view.lib.partial $views/${design}_$view.lib
