source flow/top/settings.tcl
set_thread_count 2
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS_OUT)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
read_db $build/6_final.odb
set corners [list $corner]
source flow/common/libraries.tcl
read_liberty -corner $corner $slice_views/qps_slice_$corner.lib
source flow/common/parasitics.tcl

# The signed-off parasitics are read ahead of the constraints, as the sign-off
# run reads them, so that the budgets refer to the same register.
read_spef $::env(TOP_SPEF)

# model constraints without the port driver and the derates, as for the slice
set sdc [open constraints/qps_top_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set sdc_file $views/qps_top_model.sdc
set sdc [open $sdc_file w]
puts $sdc "# written by flow/top/views.tcl from constraints/qps_top_func.sdc"
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $sdc
set ::clock_tree_built 1
source flow/common/constraints.tcl
foreach name [array names ::clock_arrival::chosen] {
  puts "views: budgets refer to $name"
}

source flow/common/timing_model.tcl
set lib_file $views/qps_top_$corner.lib
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate}]
regexp -line {^\s*set_timing_derate -late ([0-9.]+) -cell_delay\s*$} [join $lines \n] -> late_derate
set comment "Estimate: the register file has a typical view only. Setup and hold include the [format %.0f [expr {($late_derate - 1) * 100}]]% on-chip variation, clock-to-output takes the user's derate."
write_block_model qps_top_$corner qps_top $lib_file $corner ff $derates $comment

# clock latency, rise and fall, least and greatest
# write_timing_model chooses the sinks of least and greatest latency counting
# each slice's own insertion from its view, but writes only the part up to the
# chosen pin, so a slice pin and a top flip-flop gave figures 300 ps apart.
# The clock tree paths are replaced by the whole latency to the register, read
# here without derates or port driver, as the model itself is measured.
sta::redirect_string_begin
report_clock_latency -clocks clk -include_internal_latency -digits 3
set latency_report [sta::redirect_string_end]
puts $latency_report
set clock_latency [dict create]
foreach line [split $latency_report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
    set edges "$from $to"
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency} $line -> source_min source_max]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> latency_min latency_max]} {
    dict set clock_latency $edges min [expr {$latency_min - $source_min}]
    dict set clock_latency $edges max [expr {$latency_max - $source_max}]
  }
}
foreach edges {{rise rise} {fall fall}} {
  if {![dict exists $clock_latency $edges]} {
    error "views: no clock latency [join $edges { -> }] in the report"
  }
}

# The arcs are moved to the signed-off timing, with the functional drivers and
# derates put back, because write_timing_model drops the derates and times the
# pins at zero slew. Every figure counts from the pin, after its driver. The
# checks keep the on-chip variation, because the level above derates only cell
# delays. The clock-to-output tables are divided by the derate that the level
# above applies to them again.
set side [expr {$corner eq "ff" ? "min" : "max"}]
foreach line [lsearch -all -inline -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] {
  eval $line
}
regexp -line {^\s*set_timing_derate -early ([0-9.]+) -cell_delay\s*$} [join $lines \n] -> early_derate
regexp -line {^\s*set_clock_uncertainty -setup ([0-9.]+)} [join $lines \n] -> setup_uncertainty
regexp -line {^\s*set_clock_uncertainty -hold ([0-9.]+)} [join $lines \n] -> hold_uncertainty
set derate [expr {$side eq "min" ? $early_derate : $late_derate}]
set period [get_property [get_clocks clk] period]

# The clock pin's arrival is its driver's delay, read at the nearest load
# because the port's own vertex holds no driver delay.
proc pin_clock_arrival {side} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL"} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  return [tcl::mathfunc::min {*}$times]
}
set clock_early [pin_clock_arrival min]
set clock_late [pin_clock_arrival max]
set clock_side [expr {$side eq "min" ? $clock_early : $clock_late}]

# clock-to-output of each output at its signed-off load, rise and fall
set targets [dict create]
set loads [dict create]
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  foreach rise_fall {rise fall} {
    set signed [timing_model_port_arrival $port $side $rise_fall]
    if {$signed ne ""} {
      dict set targets $name $rise_fall [expr {($signed - $clock_side) / $derate}]
    }
  }
  if {![dict exists $targets $name]} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
    error "views: no capacitance for $name in: $report"
  }
  dict set loads $name $load
}

# linear in the load, as the timer reads a table of one axis
proc table_value {index values load} {
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# setup and hold of each input with a clocked budget, from its pin
set checks [dict create]
foreach port [get_ports -quiet * -filter "direction == input"] {
  foreach rise_fall {rise fall} {
    foreach check {setup hold} path_side {max min} {
      set ends [find_timing_paths -path_delay $path_side -${rise_fall}_from $port -group_path_count 1]
      if {[llength $ends] != 1 || [get_property [lindex $ends 0] startpoint_clock] eq ""} {
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set pin_arrival [get_property [lindex $points 1] arrival]
      set slack [get_property [lindex $ends 0] slack]
      if {$check eq "setup"} {
        set margin [expr {$period - $setup_uncertainty + $clock_early - $pin_arrival - $slack}]
      } else {
        set margin [expr {$pin_arrival - $slack - $clock_late - $hold_uncertainty}]
      }
      dict set checks [get_full_name $port] $check $rise_fall $margin
    }
  }
}

# rewrite the model
set channel [open $lib_file]
set text [split [read $channel] \n]
close $channel
set written {}
set pin ""
set type ""
set table ""
set moved 0
set replaced 0
foreach line $text {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);\s*$} $line -> index]} {
    set index [lmap value [split $index ,] {string trim $value}]
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [dict exists $targets $pin $edge]} {
      set values [lmap value [split $values ,] {string trim $value}]
      set shift [expr {[dict get $targets $pin $edge] - [table_value $index $values [dict get $loads $pin]]}]
      set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
      set line "${indent}values(\"[join $values ,]\");"
      incr moved
    } elseif {$type in {setup_rising hold_rising} && [dict exists $checks $pin [string range $type 0 end-7] $edge]} {
      set line [format {%svalues("%.5f");} $indent [dict get $checks $pin [string range $type 0 end-7] $edge]]
      incr replaced
    }
  }
  lappend written $line
}
set channel [open $lib_file w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "views: %s clock pin at %.2f / %.2f ps, %d clock-to-output tables and %d checks moved to the signed-off timing" \
  $corner $clock_early $clock_late $moved $replaced]

# clock tree paths at the measured latency
set channel [open $lib_file]
set text [split [read $channel] \n]
close $channel
set written {}
set type ""
set sense ""
set replaced 0
foreach line $text {
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set type ""
    set sense positive_unate
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+)\s*;} $line -> sense]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$type in {min_clock_tree_path max_clock_tree_path}
            && [regexp {^(\s*)values\("[^"]*"\);\s*$} $line -> indent]} {
    set from [expr {$sense eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set side [string range $type 0 2]
    if {![dict exists $clock_latency "$from $edge" $side]} {
      error "views: no $side clock latency $from -> $edge for $type"
    }
    set value [dict get $clock_latency "$from $edge" $side]
    puts [format "views: %s %s %s from %s, %s" $corner $type $edge [string trim [lindex [regexp -inline {"([^"]*)"} $line] 1]] [format %.3f $value]]
    set line [format {%svalues("%.3f");} $indent $value]
    incr replaced
  }
  lappend written $line
}
if {$replaced < 4} {
  error "views: $replaced clock tree path values in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $written \n]
close $channel

if {$corner ne "ss"} {
  exit
}

# abstract
# write_abstract_lef gives the bounding box as the outline and covers it
# whole on every layer. The pins and obstructions below are drawn again from
# the database so that the notch stays free and the supply enters only where
# the chip's bumps land.
set raw_lef $views/qps_top_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [expr {[$point x] / double($dbu)}]
    set notch_y [expr {[$point y] / double($dbu)}]
  }
}
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $box
      continue
    }
    if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $cx0)}]
    set right [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend kept [list $left $y0 $right $cy0] }
    if {$cy1 < $y1} { lappend kept [list $left $cy1 $right $y1] }
  }
  return $kept
}

proc rects {boxes indent} {
  set lines {}
  foreach box $boxes {
    lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
  }
  return $lines
}

# signal pin shapes, widened across their track by the layer's spacing
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [um [$layer getSpacing]]
      set cut [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lset cut 1 [expr {[lindex $cut 1] - $space}]
        lset cut 3 [expr {[lindex $cut 3] + $space}]
      } else {
        lset cut 0 [expr {[lindex $cut 0] - $space}]
        lset cut 2 [expr {[lindex $cut 2] + $space}]
      }
      lappend pin_cuts([$layer getName]) $cut
    }
  }
}

# M9 straps of each supply net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}

# supply pins
# Each bump off the notch gives its rail a port made of the rail's own M9
# straps under the 16 um landing. The other rail's straps under the landing
# stay obstructions.
source flow/top/bumps.tcl
set half [expr {$bump_landing / 2}]
set columns [bump_rows $width]
set rows [bump_rows $height]
foreach net {VDD VSS} {
  set ports($net) {}
  set landed($net) $straps($net)
}
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    if {$x + $half > $notch_x && $y + $half > $notch_y} {
      continue
    }
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set port {}
    foreach strap $straps($net) {
      lassign $strap x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $x) > $half || $y0 > $y - $half || $y1 < $y + $half} {
        continue
      }
      set landing [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
      lappend port $landing
      set landed($net) [subtract $landed($net) $landing]
    }
    if {![llength $port]} {
      error "views: the $net bump at ($x, $y) lands on no $net strap"
    }
    lappend ports($net) $port
  }
}

# rewrite the abstract
set channel [open $raw_lef]
set lines [split [read $channel] \n]
close $channel
set written {}
set skip 0
set obstruction_layers {}
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
    set skip 1
  } elseif {$skip == 1 && [regexp {^\s*END (VDD|VSS)\s*$} $line]} {
    set skip 0
    continue
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set skip 2
  } elseif {$skip == 2 && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend obstruction_layers $layer
  } elseif {$skip == 2 && [regexp {^\s*END\s*$} $line]} {
    set skip 0
    continue
  } elseif {[regexp {^END qps_top} $line]} {
    break
  }
  if {!$skip} {
    lappend written $line
  }
}
foreach {net use} {VDD POWER VSS GROUND} {
  lappend written "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
  foreach port $ports($net) {
    lappend written "    PORT" "      LAYER M9 ;" {*}[rects $port "        "] "    END"
  }
  lappend written "  END $net"
}

# The kit's technology LEF keeps its OVERLAP layer commented out, so a reader
# needs that layer defined to take the outline below.
lappend written "  OBS" "    LAYER OVERLAP ;" {*}[rects $outline "      "]
foreach layer $obstruction_layers {
  # the chip's bumps come down from the pad layer
  if {$layer eq "Pad"} {
    continue
  }
  if {$layer eq "M9"} {
    set boxes [concat $landed(VDD) $landed(VSS)]
  } else {
    set boxes $outline
    if {[info exists pin_cuts($layer)]} {
      foreach cut $pin_cuts($layer) {
        set boxes [subtract $boxes $cut]
      }
    }
  }
  lappend written "    LAYER $layer ;" {*}[rects $boxes "      "]
}
lappend written "  END" "END qps_top" "" "END LIBRARY" ""

set channel [open $views/qps_top.lef w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "views: abstract with %d VDD and %d VSS bump ports, obstructions on %d layers" \
  [llength $ports(VDD)] [llength $ports(VSS)] [expr {[llength $obstruction_layers] + 1}]]
