# SLICE_ODB names the placed slice, SLICE_SETTINGS the flow's settings when
# they are not flow/slice/settings.tcl.
set database $::env(SLICE_ODB)
set settings flow/slice/settings.tcl
if {[info exists ::env(SLICE_SETTINGS)]} {
  set settings $::env(SLICE_SETTINGS)
}

# targets
set utilization_target 54.0
set utilization_window 4.0
set channel_width 5.4
set macro_halo_top 1.0
set scan_chains 8
set top_layer 6

set misses 0
proc result {ok text} {
  global misses
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $utilization_target) <= $utilization_window}] \
  [format "utilization %.1f%% (target %.0f%% +/- %.0f)" $utilization $utilization_target $utilization_window]

# macros
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set grid [$tech getManufacturingGrid]
result [expr {[llength $macros] == 5}] "[llength $macros] stall store macros (5)"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getOrigin] x y
  result [expr {[$macro getOrient] eq "R0"}] "$name orientation [$macro getOrient] (R0, pins on the left edge)"
  result [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$macro getPlacementStatus])"
  result [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_width == 0 \
    && ($y - [$core yMin]) % $row_height == 0}] \
    [format "%s origin (%.3f, %.3f) on the site and row grid" $name [microns $x] [microns $y]]
  result [expr {[$box yMin] == [$core yMin]}] "$name flush with the core's bottom edge"
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"

  # The signal pins must face the logic, and rows and cells must keep a
  # channel clear in front of them and a halo above.
  set pin_side ""
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [[$iterm getMTerm] getMPins] {
      foreach pin_box [$geometry getGeometry] {
        set pin_x [expr {$x + [$pin_box xMin]}]
        lappend pin_side [expr {$pin_x - [$box xMin] <= 100 ? "left" : "other"}]
      }
    }
  }
  result [expr {[lsort -unique $pin_side] eq "left"}] "$name signal pins on its left edge"
  set keep_out [list [expr {[$box xMin] - round($channel_width * [$block getDbUnitsPerMicron])}] [$box yMin] \
    [$box xMax] [expr {[$box yMax] + round($macro_halo_top * [$block getDbUnitsPerMicron])}]]
  set blocked 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep_out]} {
      incr blocked
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst ne $macro && ![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] {*}$keep_out]} {
      incr intruders
    }
  }
  result [expr {$blocked == 0 && $intruders == 0}] \
    "$name keep-out (channel $channel_width um, halo $macro_halo_top um): $blocked rows, $intruders cells inside"
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] {*}$keep_out]} {
      result 0 "$name keep-out clear of [$other getName]"
    }
  }
}

# pin sides
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(up_valid|up_meta|up_data|up_stall)} $name]} {
    set side left
  } elseif {[regexp {^(dn_valid|dn_meta|dn_data|dn_stall)} $name]} {
    set side right
  } else {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {($side eq "left" && [$box xMin] != [$die xMin]) || ($side eq "right" && [$box xMax] != [$die xMax])} {
      lappend wrong $name
    }
  }
}
result [expr {[llength $unplaced] == 0}] "up and down side pins placed [lrange $unplaced 0 4]"
result [expr {[llength $wrong] == 0}] "up side on the left edge, down side on the right [lrange $wrong 0 4]"

# scan chains
# Each chain is followed from scan_in through buffers and inverters, flip-flop
# by flip-flop (QN to SI), to scan_out.
proc next_hop {net out_port} {
  set scan_inputs {}
  set reached_port 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        set reached_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $scan_inputs $reached_port]
}

set flops {}
set clock_gates 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp {^ICG} [$master getName]]} {
    incr clock_gates
  } elseif {[regexp {^SDFH} [$master getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^SDFH} [$master getName]]} {
    dict set flops $inst 0
  } else {
    result 0 "[$inst getName] is a [$master getName], not a scan flip-flop"
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$port_in eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    result 0 "chain $chain has its scan_in and scan_out ports"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set status "ends at $out_port"
  while 1 {
    lassign [next_hop $net $out_port] scan_inputs reached_port
    if {$reached_port && [llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] != 1 || $reached_port} {
      set status "breaks after $length flip-flops ([llength $scan_inputs] scan inputs, port reached $reached_port)"
      break
    }
    set flop [lindex $scan_inputs 0]
    if {![dict exists $flops $flop] || [dict get $flops $flop]} {
      set status "meets [$flop getName] a second time"
      break
    }
    dict set flops $flop 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  result [string match "ends at*" $status] "chain $chain: $length flip-flops, $status"
}
result [expr {$chained == [dict size $flops]}] "$chained of [dict size $flops] scan flip-flops on a chain"
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chain lengths within one flip-flop of each other (spread $spread)"
}
puts "      $clock_gates clock gates, on no chain"
puts "      $spare_flops spare flip-flops, on no chain"

# routing layers
# The flow's settings and every shape in the database stay on M1 to M6.
source $settings
foreach {use layers} [list signal $signal_layers clock $clock_layers] {
  set levels {}
  foreach layer $layers {
    lappend levels [[$tech findLayer $layer] getRoutingLevel]
  }
  result [expr {[tcl::mathfunc::min {*}$levels] >= 1 && [tcl::mathfunc::max {*}$levels] <= $top_layer}] \
    "$use routing layers [join $layers -] within M1-M$top_layer"
}
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no pin or supply wire above M$top_layer [lrange [lsort -unique $high] 0 4]"

if {$misses} {
  error "check_floorplan: $misses misses in $database"
}
puts "check_floorplan: all targets met in $database"
