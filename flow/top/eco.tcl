source flow/top/settings.tcl

read_db $build/5_3_fill.odb
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl

# parasitics of the routed wires, extracted by the fill stage
foreach corner $corners {
  read_spef -corner $corner $build/5_3_fill.spef
}

set ::clock_tree_built 1
set sdc_file $::env(TOP_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports scan_en]

proc violations {} {
  set found {}
  foreach {corner side} {ss max ss min ff min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    if {$slack < 0} {
      lappend found [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  # The timer crashes counting fanout where neither the SDC nor Liberty sets a
  # limit, as here.
  foreach {check count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
      lappend found "$count $check"
    }
  }
  return $found
}

set found [violations]
puts "eco: before, [expr {[llength $found] ? [join $found {, }] : {nothing to repair}}]"
if {![llength $found]} {
  write_db $build/5_4_eco.odb
  exit
}

# places and sizes before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design -max_wire_length 100
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100

# Only new and resized cells move: every other cell is locked while the new
# ones are legalized. Left free, legalization moved enough cells to touch
# 2,735 nets, and the incremental router lost pins on many of them. The new
# and resized cells keep two free sites on each side. Without them the router
# stopped on a flip-flop's SI pin that had no access point once the repair's
# 94 cells were placed (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![$inst isFixed]} {
    dpl::set_padding_inst $inst 2 2
  }
}
detailed_placement -max_displacement $legal_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each net on a new, moved or resized cell loses its wires, so that the
# router reconnects it. The router otherwise keeps wires that end at old pin
# places.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A flip-flop whose pin the router found without an access point in an
# earlier try is listed in 5_4_eco_reroute.txt, and its nets are rerouted too.
# The stopped pins kept their wires, and no new cell lay near them.
if {[file exists $build/5_4_eco_reroute.txt]} {
  set channel [open $build/5_4_eco_reroute.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name in 5_4_eco_reroute.txt not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    puts "eco: nets of $name rerouted after a pin access stop"
  }
  close $channel
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/5_4_eco_congestion.rpt

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $build/5_4_eco_drc.rpt -output_maze $build/5_4_eco_maze.log

# fill again
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/5_4_eco.odb
