# Timing views of the top: the kit's cells, the lane's view of each corner and the header SRAM
proc read_top_libs {corners} {
  read_platform_libs $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(LANE_LIB_[string toupper $corner])
    # The SRAM has a typical view only, which the SDC derates.
    read_liberty -corner $corner $::env(RAM_LIB)
  }
}

# Pin-dense cells (five inputs or more) keep a free site on each side through every legalization.
# Without it the merge stages' OA222 muxes stood packed at 61 to 69% of their rows and gave the
# detailed route most of its markers there (run T8); padded, the first two rounds read 28,898
# and 10,474 violations against 36,198 and 16,981.
proc pad_pin_dense_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} continue
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr pins }
      }
      if {$pins >= 6} { lappend masters [$master getName] }
    }
  }
  puts "[llength $masters] pin-dense masters padded by a site on each side"
  set_placement_padding -masters $masters -left 1 -right 1
}

proc open_top {database corners} {
  read_top_libs $corners
  read_db $database
  set_platform_rc
  set_dont_use [read_dont_use]
  pad_pin_dense_cells
}
