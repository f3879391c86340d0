# Procedures that the routing and timing ECO stages share (5_2_route_repair, 5_4, 5_5)

# Guard slacks by cell. Each timing session of the ECO writes a file with the columns cell,
# setup_ss_ps, hold_ff_ps and hold_ff_out_ps (write_slacks in eco.tcl; "-" where the session's
# corner gives no value); the sessions that change cells take one column as their guard, the
# worst value of a cell over the files given.
proc read_guard {paths column} {
  set guard {}
  foreach path $paths {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header [split [lindex $lines 0] "\t"]
    set index [lsearch -exact $header $column]
    if {[lindex $header 0] ne "cell" || $index < 1} { error "no column $column in $path" }
    set rows 0
    foreach line [lrange $lines 1 end] {
      set fields [split $line "\t"]
      set value [lindex $fields $index]
      if {[llength $fields] != [llength $header] || ($value ne "-" && ![string is double -strict $value])} {
        error "unreadable line in $path: $line"
      }
      if {$value eq "-"} continue
      set cell [lindex $fields 0]
      if {![dict exists $guard $cell] || $value < [dict get $guard $cell]} { dict set guard $cell $value }
      incr rows
    }
    if {$rows == 0} { error "no $column in $path" }
  }
  return $guard
}

# Nets named by a detailed route's markers, as {markers {nets}}. A marker's sources are the nets
# and obstructions it touches. The supply nets stay as they are: their wires are the grid, which
# every marker beside a strap also names.
proc marker_nets {report} {
  if {![file isfile $report]} { error "no marker report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  set markers 0
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  return [list $markers [dict keys $nets]]
}
