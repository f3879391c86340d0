# Static drop per rail at 1.25 times the power-virus power
# Every instance draws 1.25 times the power that sign-off's drop check gives it, so each rail's worst
# figure must be sign-off's times 1.25, which the check holds to within agree_pct. It needs sign-off's
# run on the same database (IR_SIGNOFF, default build/signoff/LEVEL).
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 2
}
source flow/common/platform.tcl

set level $::env(LEVEL)
set database $::env(IR_DB)
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/own-checks/ir/$level"}]
# Sign-off's run on the same database: its power table, and its drop figures, which this check
# must read times 1.25
set signoff_dir [expr {[info exists ::env(IR_SIGNOFF)] ? $::env(IR_SIGNOFF) : "build/signoff/$level"}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "$signoff_dir/power/instances.tsv"}]
set signoff_report $signoff_dir/report.json
set lane_report [expr {[info exists ::env(IR_LANE_REPORT)] ? $::env(IR_LANE_REPORT) : "build/signoff/fbc_lane/report.json"}]
set bumps [expr {[info exists ::env(IR_BUMPS)] ? $::env(IR_BUMPS) : "signoff/fbc_top.bumps.toml"}]
set limits [expr {[info exists ::env(IR_LIMITS)] ? $::env(IR_LIMITS) : "signoff/$level.limits.toml"}]
set scale 1.25
set target_pct 3.0
# The requirements count the header SRAM as 4 mW (an estimate)
set ram_min_w 0.004
# This check at 1.25 times and sign-off's figure times 1.25 may differ by this share of the latter
set agree_pct 2.0

# The power table is at the typical corner, so currents and percentages are taken at its 0.7 V.
set supply 0.70

proc fail {message} {
  puts "FAIL  ir_drop $::level: $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Results of an earlier run go first, so a run that stops leaves none behind.
file mkdir $out
file delete {*}[glob -nocomplain $out/V??.* $out/outline.csv $out/result.txt $out/ir_V??.png $out/maps.log]
foreach path [list $database $power_table $limits] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# Share of the level at the virus power, scaled to 1.25 times
if {![regexp -line {^ir_drop_pct = ([0-9.]+)} [read_text $limits] -> share_pct]} {
  fail "$limits has no ir_drop_pct"
}
set limit_pct [expr {$scale * $share_pct}]

# No Liberty is read. With cells bound to Liberty, analyze_power_grid adds the timer's own power at
# default activity to the power set below, about 0.6 W on a lane.
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances
# The platform's layer values are per micron of minimum-width wire and go into the database
# per square. The platform has none for M8 and M9, which take M7's sheet resistance as in
# signoff's ir check.
set rules [read_text $platform_dir/setRC.tcl]
foreach {-> name kohm} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $rules] {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohm * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
  dict set resistance $name 1
}
foreach {-> name kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $rules] {
  [$tech findLayer $name] setResistance [expr {$kohm * 1e3}]
  dict set resistance $name 1
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists resistance] || ![dict exists $resistance $name]} {
    fail "no resistance for $name in $platform_dir/setRC.tcl"
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power at the power virus, taken as sign-off takes it: each instance's figure in sign-off's power
# table, plus the limits' macro_mw for each instance of a macro named there. A lane copy at the top,
# which the table gives 0, adds the lane's own virus power, sign-off's default for a hardened block.
# The header SRAM's Liberty power and its macro_mw must come to the requirements' 4 mW at least.
set macro_w [dict create]
set macro_lines [regexp -all -inline -line {^macro_mw\s*=.*$} [read_text $limits]]
if {[llength $macro_lines] > 1} {
  fail "$limits: more than one macro_mw line"
}
foreach line $macro_lines {
  if {![regexp {^macro_mw\s*=\s*\{(.*)\}\s*(#.*)?$} $line -> entries]} {
    fail "$limits: unparsed line: $line"
  }
  foreach entry [split $entries ","] {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $entry -> name mw]} {
      fail "$limits: unparsed macro_mw entry: $entry"
    }
    dict set macro_w $name [expr {$mw / 1e3}]
  }
}
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set lines [split [string trimright [read_text $power_table] "\n"] "\n"]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_table: unknown header"
}
set power [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$power_table: unparsed line: $line"
  }
  if {![dict exists $names [lindex $fields 0]]} {
    fail "$power_table: no instance [lindex $fields 0] in $database"
  }
  dict set power [dict get $names [lindex $fields 0]] [lindex $fields 5]
}
if {[dict size $power] == 0} {
  fail "$power_table: no instances"
}

set lane_w ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $power $inst]} {
    fail "$power_table: no row for the macro [$inst getName]"
  }
  if {[dict exists $macro_w $master]} {
    dict set power $inst [expr {[dict get $power $inst] + [dict get $macro_w $master]}]
  } elseif {$master eq "fbc_lane"} {
    if {$lane_w eq ""} {
      if {![regexp {"power_mw": ([0-9.eE+-]+)} [read_text $lane_report] -> lane_mw]} {
        fail "no power_mw in $lane_report"
      }
      set lane_w [expr {$lane_mw / 1e3}]
    }
    dict set power $inst [expr {[dict get $power $inst] + $lane_w}]
  }
  if {$master eq "fakeram7_256x32"} {
    set ram_w [dict get $power $inst]
    puts [format "header SRAM %s: %.4f mW in the power table, %.4f mW with macro_mw (at least %.1f)" \
            [$inst getName] [expr {1e3 * ($ram_w - ([dict exists $macro_w $master] ? [dict get $macro_w $master] : 0))}] \
            [expr {1e3 * $ram_w}] [expr {1e3 * $ram_min_w}]]
    if {$ram_w < $ram_min_w} {
      fail [format "the header SRAM counts %.4f mW, below the requirements' %.1f mW" [expr {1e3 * $ram_w}] \
              [expr {1e3 * $ram_min_w}]]
    }
  }
}

set total_w 0.0
dict for {inst watts} $power {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $watts}]
  set total_w [expr {$total_w + $scale * $watts}]
}

# Sources
# A lane is fed over its supply pins (the M6 straps). The top is fed at the bump points on M9,
# each a square as wide as the strap under it.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$level eq "fbc_lane" && ($bterm eq "NULL" || [llength [$bterm getBPins]] == 0)} {
    fail "no $net supply pins on $database"
  }
}
if {$level eq "fbc_top"} {
  set net ""
  set points [dict create VDD {} VSS {}]
  foreach line [split [read_text $bumps] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line] || $line eq {[power.sources]}} {
      continue
    } elseif {[regexp {^(VDD|VSS) = \[$} $line -> net]} {
      continue
    } elseif {$net ne "" && [regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
      dict lappend points $net [list $x $y]
    } elseif {$line eq "\]"} {
      set net ""
    } else {
      fail "$bumps: unparsed line: $line"
    }
  }
  foreach net {VDD VSS} {
    if {[llength [dict get $points $net]] == 0} {
      fail "$bumps: no $net points"
    }
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $out/$net.vsrc w]
    foreach point [dict get $points $net] {
      lassign $point x y
      set x_dbu [ord::microns_to_dbu $x]
      set y_dbu [ord::microns_to_dbu $y]
      set width ""
      foreach strap $straps {
        lassign $strap x_low y_low x_high y_high
        if {$x_low <= $x_dbu && $x_dbu <= $x_high && $y_low <= $y_dbu && $y_dbu <= $y_high} {
          set width [ord::dbu_to_microns [expr {min($x_high - $x_low, $y_high - $y_low)}]]
          break
        }
      }
      if {$width eq ""} {
        close $file
        fail "$bumps: the $net point ($x, $y) is on no $net strap on M9 of $database"
      }
      puts $file [format "%s, %s, %.3f, %.2f" $x $y $width $voltage]
    }
    close $file
  }
}

# Outlines of the die and the macros for the drop maps
set file [open $out/outline.csv w]
set die [$block getDieArea]
puts $file [format "die,R0,%.3f,%.3f,%.3f,%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                                                     {ord::dbu_to_microns $value}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [$inst getOrient] \
                  {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
  }
}
close $file

# Sign-off's drop figure of each rail, from its run on the same database
package require json
set report [::json::json2dict [read_text $signoff_report]]
if {![dict exists $report inputs]} {
  fail "$signoff_report: no inputs"
}
set digest [lindex [exec sha256sum $database] 0]
set same 0
dict for {path hash} [dict get $report inputs] {
  if {$hash eq $digest} { set same 1 }
}
if {!$same} {
  fail "$signoff_report: sign-off's run did not read $database"
}
set signoff_pct [dict create]
if {[dict exists $report checks ir items]} {
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net] && [regexp {^([0-9.]+) %} [dict get $item text] -> pct]} {
      dict set signoff_pct $net $pct
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $signoff_pct $net]} {
    fail "$signoff_report: no drop figure for $net"
  }
}

# Analysis
set failed 0
set results [list "database $database" "power $power_table" "supply $supply"]
foreach net {VDD VSS} {
  set command [list analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv]
  if {$level eq "fbc_top"} {
    lappend command -vsrc $out/$net.vsrc
  }
  if {[catch {tee -variable analysis -quiet $command} message]} {
    fail "analyze_power_grid on $net: $message"
  }
  set file [open $out/$net.rpt w]
  puts $file $analysis
  close $file
  if {![regexp {Worstcase IR drop: *([-0-9.e+]+)} $analysis -> worst]} {
    fail "no drop reported for $net"
  }

  # Worst cell pin, from the voltage file
  set worst_mv [expr {$worst * 1e3}]
  set place "no cell pin"
  set pin_mv -1.0
  set lines [split [string trimright [read_text $out/$net.voltage.csv] "\n"] "\n"]
  foreach line [lrange $lines 1 end] {
    lassign [split $line ","] inst terminal layer x y voltage
    set drop_mv [expr {1e3 * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
    if {$drop_mv > $pin_mv} {
      set pin_mv $drop_mv
      set place "$inst ($x, $y)"
    }
    if {[string match u_lane_* $inst]} {
      dict set lane_pin_mv $net $inst $drop_mv
    }
  }

  set worst_pct [expr {100.0 * $worst / $supply}]
  lappend results "$net $worst_mv"
  set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  ir_drop %s %s: worst %.2f mV (%.3f%% of %.2f V), worst pin %.2f mV at %s, at %.2f mW\
                (1.25 x virus from %s), limit %.3f%%" \
          $verdict $level $net $worst_mv $worst_pct $supply $pin_mv $place [expr {$total_w * 1e3}] $power_table \
          $limit_pct]
  set expected_pct [expr {$scale * [dict get $signoff_pct $net]}]
  set off_pct [expr {100.0 * abs($worst_pct - $expected_pct) / $expected_pct}]
  set verdict [expr {$off_pct <= $agree_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  ir_drop %s %s agrees with sign-off: %.3f%% against sign-off's %.4f%% x %.2f = %.3f%%, %.2f%% apart\
                (at most %.1f%%)" $verdict $level $net $worst_pct [dict get $signoff_pct $net] $scale $expected_pct \
          $off_pct $agree_pct]
}

set file [open $out/result.txt w]
puts $file [join $results "\n"]
close $file

# Lane and top drops add up
# Each lane copy adds the lane's own worst drop to the top's drop at that copy's pins, which the
# analysis joins into one node. The sum is held to the target per rail.
if {$level eq "fbc_top"} {
  set lane_results [file dirname $out]/fbc_lane/result.txt
  if {![file exists $lane_results]} {
    puts "FAIL  ir_drop combined: no lane result $lane_results"
    exit 1
  }
  set lane [read_text $lane_results]
  foreach net {VDD VSS} {
    if {![regexp -line "^$net (\[0-9.e+-\]+)$" $lane -> lane_mv]} {
      puts "FAIL  ir_drop combined $net: no figure in $lane_results"
      exit 1
    }
    if {![info exists lane_pin_mv] || [dict size [dict get $lane_pin_mv $net]] != 8} {
      puts "FAIL  ir_drop combined $net: the voltage file does not hold the pins of eight lanes"
      exit 1
    }
    set copy ""
    set copy_mv -1.0
    dict for {inst top_mv} [dict get $lane_pin_mv $net] {
      if {$top_mv > $copy_mv} {
        set copy $inst
        set copy_mv $top_mv
      }
    }
    set sum_mv [expr {$lane_mv + $copy_mv}]
    set sum_pct [expr {100.0 * $sum_mv / ($supply * 1e3)}]
    set verdict [expr {$sum_pct <= $target_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s  ir_drop combined %s: worst lane copy %s, top %.2f at its pins + lane %.2f = %.2f mV (%.3f%%),\
                  target %.1f%%" $verdict $net $copy $copy_mv $lane_mv $sum_mv $sum_pct $target_pct]
  }
}
exit $failed
