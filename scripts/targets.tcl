# usage: openroad -no_init -exit scripts/targets.tcl, from the project's root
# Each level is read from its latest database in build/LEVEL, or from
# TARGETS_qps_slice and TARGETS_qps_top. TARGETS_OUT names the folder for the
# logs and the table, TARGETS_TIMEOUT bounds each session (seconds).
set levels {qps_slice qps_top}
set out build/checks/targets
set limit 1800
foreach {name variable} {TARGETS_OUT out TARGETS_TIMEOUT limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set slices 4
set period 1000.0
set skew_limit [expr {0.05 * $period}]
set slvt_limit 32.0

# one session for each level
# A session holds one database, so each level is read in a session of its own
# that runs this script again and prints its figures.
if {![info exists ::env(TARGETS_LEVEL)]} {
  file mkdir $out
  set passed 0
  set failed 0
  set rows {}
  set figures {}
  foreach level $levels {
    set ::env(TARGETS_LEVEL) $level
    catch {exec timeout $limit openroad -no_init -threads 2 -exit [info script] > $out/$level.log 2>@1}
    set log [open $out/$level.log]
    set closed 0
    while {[gets $log line] >= 0} {
      if {[regexp {^row (.*)$} $line -> row]} {
        lappend rows $row
      } elseif {[regexp {^figure (\S+) (.*)$} $line -> name value]} {
        dict set figures $level $name $value
      } elseif {[regexp {^(\d+) passed, (\d+) failed$} $line -> level_passed level_failed]} {
        incr passed $level_passed
        incr failed $level_failed
        set closed 1
      }
    }
    close $log
    if {!$closed} {
      lappend rows [list $level session "" "ended early, see $out/$level.log" FAIL]
      incr failed
    }
  }

  # SLVT over the whole design, each slice counted once for each instance
  if {[dict exists $figures qps_slice cells] && [dict exists $figures qps_top cells]} {
    set cells [expr {[dict get $figures qps_top cells] + $slices * [dict get $figures qps_slice cells]}]
    set slvt [expr {[dict get $figures qps_top slvt] + $slices * [dict get $figures qps_slice slvt]}]
    set share [expr {100.0 * $slvt / $cells}]
    set ok [expr {$share <= $slvt_limit}]
    lappend rows [list all "SLVT cells" "<= $slvt_limit%" [format "%.1f%% (%d of %d)" $share $slvt $cells] \
      [expr {$ok ? "ok" : "FAIL"}]]
  } else {
    lappend rows [list all "SLVT cells" "<= $slvt_limit%" "no cell counts" FAIL]
    set ok 0
  }
  incr passed $ok
  incr failed [expr {!$ok}]

  # Flat clock arrival at the port registers: each slice's own registers come
  # after the top's arrival at that slice's clock pin.
  foreach corner {ss ff} {
    set ok 0
    set text "no clock tree at both levels"
    if {[dict exists $figures qps_slice ports_$corner] && [dict exists $figures qps_top ports_$corner] &&
        [dict exists $figures qps_top pins_$corner]} {
      lassign [dict get $figures qps_slice ports_$corner] slice_count slice_mean slice_min slice_max
      lassign [dict get $figures qps_top ports_$corner] top_count top_mean top_min top_max
      set sum [expr {$top_count * $top_mean}]
      set low $top_min
      set high $top_max
      foreach pin [dict get $figures qps_top pins_$corner] {
        set sum [expr {$sum + $slice_count * ($slice_mean + $pin)}]
        set low [expr {min($low, $slice_min + $pin)}]
        set high [expr {max($high, $slice_max + $pin)}]
      }
      set mean [expr {$sum / ($top_count + $slices * $slice_count)}]
      set spread [expr {max($high - $mean, $mean - $low)}]
      set ok [expr {$spread <= $skew_limit}]
      set text [format "mean %.1f ps, %.1f to %.1f ps, %.1f ps off" $mean $low $high $spread]
    }
    lappend rows [list flat "port register clock, $corner" "<= [format %.0f $skew_limit] ps off the mean" $text \
      [expr {$ok ? "ok" : "FAIL"}]]
    incr passed $ok
    incr failed [expr {!$ok}]
  }

  # table
  set table [open $out/targets.txt w]
  foreach channel [list stdout $table] {
    puts $channel [format "%-10s %-34s %-26s %-50s %s" Level Target Limit Measured Result]
    foreach row $rows {
      puts $channel [format "%-10s %-34s %-26s %-50s %s" {*}$row]
    }
  }
  close $table
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set level $::env(TARGETS_LEVEL)
set passed 0
set failed 0
proc row {target limit measured ok} {
  global level passed failed
  puts "row [list $level $target $limit $measured [expr {$ok ? "ok" : "FAIL"}]]"
  incr passed [expr {$ok != 0}]
  incr failed [expr {$ok == 0}]
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# latest database
set database ""
if {[info exists ::env(TARGETS_$level)]} {
  set database $::env(TARGETS_$level)
} else {
  set database [lindex [lsort [glob -nocomplain build/$level/\[3-6\]_*.odb]] end]
}
if {![file exists $database]} {
  row database "placed or later" "no database '$database'" 0
  finish
}
puts "database $database"
read_db $database
set block [ord::get_db_block]
set stage [string index [file tail $database] 0]

# cells, macros and physical-only cells aside
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  incr slvt [regexp {_ASAP7_75t_SL$} [$master getName]]
}
puts "figure cells $cells"
puts "figure slvt $slvt"
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
row "SLVT cells" "<= $slvt_limit%" [format "%.1f%% (%d of %d)" $share $slvt $cells] [expr {$share <= $slvt_limit}]

# utilization
# The flow sized the core for 54%, and the floorplan check allows 4 points
# either side, which is held here too.
if {$level eq "qps_slice"} {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  row utilization "54% +/- 4" [format "%.1f%%" $utilization] [expr {abs($utilization - 54.0) <= 4.0}]
}

# channels
# Each side of a slice faces the next slice across a channel, or the die's
# outer edge. A side whose nearest edge is the notch's faces top logic and is
# no channel.
if {$level eq "qps_top"} {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qps_slice"} {
      lappend instances $inst
    }
  }
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [list [um [[$points get $i] x]] [um [[$points get $i] y]]]
  }
  set edges {}
  foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    set outer [expr {$xa == $xb && ($xa == [um [$die xMin]] || $xa == [um [$die xMax]]) ||
                     $ya == $yb && ($ya == [um [$die yMin]] || $ya == [um [$die yMax]])}]
    if {$xa == $xb} {
      lappend edges [list y $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}] $outer]
    } else {
      lappend edges [list x $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}] $outer]
    }
  }
  set widest 0.0
  set channels 0
  foreach inst $instances {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    foreach {axis from sign low high} [list y $x0 -1 $y0 $y1 y $x1 1 $y0 $y1 x $y0 -1 $x0 $x1 x $y1 1 $x0 $x1] {
      set nearest 1e9
      set outer 0
      foreach other $instances {
        set other_box [$other getBBox]
        if {$axis eq "y"} {
          lassign [list [um [$other_box xMin]] [um [$other_box xMax]] [um [$other_box yMin]] [um [$other_box yMax]]] \
            near far span_low span_high
        } else {
          lassign [list [um [$other_box yMin]] [um [$other_box yMax]] [um [$other_box xMin]] [um [$other_box xMax]]] \
            near far span_low span_high
        }
        set gap [expr {$sign > 0 ? $near - $from : $from - $far}]
        if {$other ne $inst && min($high, $span_high) > max($low, $span_low) && $gap >= 0 && $gap < $nearest} {
          set nearest $gap
          set outer 1
        }
      }
      foreach edge $edges {
        lassign $edge edge_axis face span_low span_high edge_outer
        set gap [expr {$sign * ($face - $from)}]
        if {$edge_axis eq $axis && min($high, $span_high) > max($low, $span_low) && $gap >= 0 && $gap < $nearest} {
          set nearest $gap
          set outer $edge_outer
        }
      }
      if {$outer} {
        incr channels
        set widest [expr {max($widest, $nearest)}]
      }
    }
  }
  row "channels" "<= 12 um" [format "%d channels, widest %.2f um" $channels $widest] \
    [expr {[llength $instances] == $slices && $channels > 0 && $widest <= 12.0 + 1e-6}]
}

# routing layers
# The routed wires are read from a DEF, signal nets apart from supply nets.
set signal_limit [expr {$level eq "qps_slice" ? 6 : 7}]
set supply_limit [expr {$level eq "qps_slice" ? 6 : 9}]
if {$stage >= 5 && [file tail $database] ne "5_1_grt.odb"} {
  write_def $out/$level.def
  set def [open $out/$level.def]
  set section ""
  set signal {}
  set supply {}
  while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M(\d+)} $line] {
      if {$section eq "NETS"} {
        dict set signal $layer 1
      } elseif {$section eq "SPECIALNETS"} {
        dict set supply $layer 1
      }
    }
  }
  close $def
  set signal [lsort -integer [dict keys $signal]]
  set supply [lsort -integer [dict keys $supply]]
  row "signal routing layers" "M1 to M$signal_limit" "M[join $signal { M}]" \
    [expr {[llength $signal] > 0 && [lindex $signal end] <= $signal_limit}]
  row "supply routing layers" "M1 to M$supply_limit" "M[join $supply { M}]" \
    [expr {[llength $supply] > 0 && [lindex $supply end] <= $supply_limit}]
} else {
  row "routing layers" "routed database" "[file tail $database] is not routed" 0
}

# clock arrival at the port registers, from the stage's extracted parasitics
# or else from placement
if {$stage < 4} {
  row "port register clock" "after the tree" "[file tail $database] has no clock tree" 0
  finish
}
set corners {ss ff}
set sdc_file constraints/${level}_func.sdc
set ::clock_tree_built 1
source flow/common/libraries.tcl
if {$level eq "qps_top"} {
  foreach corner $corners {
    read_liberty -corner $corner build/qps_slice/views/qps_slice_$corner.lib
  }
}
source flow/common/parasitics.tcl
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[file exists $spef]} {
  puts "parasitics $spef"
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
foreach corner $corners {
  sta::worst_slack_scene [sta::find_scene $corner] max
}

# Port registers: every port is captured in or driven by a flip-flop, at
# most behind buffers and inverters. Only signal pins lead on: a supply pin
# would walk the whole supply net, fillers and all.
proc port_registers {net input} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] != $input} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach next [$inst getITerms] {
        set onward [expr {$input ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend found {*}[port_registers [$next getNet] $input]
        }
      }
    }
  }
  return $found
}
set ports [expr {$level eq "qps_slice" ? {^(up_|dn_|rst_n|module_id)} : {^(s_axis_|dma_stall|m_axis_)}}]
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || ![regexp $ports [$bterm getName]]} {
    continue
  }
  foreach register [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set registers $register 1
  }
}
set registers [dict keys $registers]

proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
foreach corner $corners {
  set times [lmap register $registers {arrival $register/CLK $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts "figure ports_$corner [llength $times] $mean $low $high"
  row "port register clock, $corner" "<= [format %.0f $skew_limit] ps off the mean" \
    [format "%d registers, mean %.1f ps, %.1f to %.1f ps" [llength $times] $mean $low $high] \
    [expr {max($high - $mean, $mean - $low) <= $skew_limit}]

  if {$level eq "qps_top"} {
    set names [lsort [lmap cell [get_cells -filter "ref_name == qps_slice" *] {get_full_name $cell}]]
    set pins [lmap slice $names {arrival $slice/clk $corner}]
    puts "figure pins_$corner $pins"
    set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    row "slice clock pins, $corner" "<= [format %.0f $skew_limit] ps apart" \
      [format "%s ps, %.1f ps apart" [join [lmap pin $pins {format %.1f $pin}] ", "] $spread] \
      [expr {[llength $pins] == $slices && $spread <= $skew_limit}]
  }
}
finish
