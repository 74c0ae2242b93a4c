source flow/slice/settings.tcl
source flow/slice/closure.tcl
set build $::env(SLICE_BUILD)

read_db $build/5_3_fill.odb
source flow/common/libraries.tcl
source flow/common/parasitics.tcl
set ::clock_tree_built 1
set sdc_file $::env(SLICE_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# parasitics of the routed wires, extracted after filling
foreach corner $corners {
  read_spef -corner $corner $build/5_3_fill.spef
}

proc violations {} {
  set found {}
  foreach {corner side} {ss max ss min ff min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    if {$slack < 0} {
      lappend found [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set limits [regexp -all {VIOLATED} [utl::teeStringEnd]]
  if {$limits > 0} {
    lappend found "$limits slew, capacitance or fanout"
  }
  return $found
}

set found [violations]
puts "eco: before, [expr {[llength $found] ? [join $found {, }] : {nothing to repair}}]"
if {![llength $found]} {
  write_db $build/5_4_eco.odb
  exit
}

# places before the repair
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# The repair keeps every cell in its place and every wire as it is, and only
# changes flavors. A detailed route of the routed slice stops on a pin
# without access point (DRT-1231), and a new route from the guides takes
# about an hour.

# The timer's names escape brackets that the database's names may not.
proc db_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the database"
}

# A cell becomes its SLVT twin, which has the same footprint and pins.
proc swap_to_slvt {inst} {
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
  if {$twin eq "NULL" || $twin eq [$inst getMaster] || [[$inst getMaster] isSequential]} {
    return 0
  }
  $inst swapMaster $twin
  puts "eco: [$inst getName] $master to [$twin getName]"
  return 1
}

# slew: the driver of each net that breaks the limit
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  swap_to_slvt [db_inst $name]
}

# setup: the cells on each path within the margin, worst paths first, until
# none is left or nothing more can be swapped
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -scenes ss -path_delay max -slack_max [sta::time_ui_sta $setup_margin] \
    -group_path_count 200 -endpoint_path_count 1]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr swapped [swap_to_slvt [db_inst [get_full_name [get_cells -of_objects $pin]]]]
      }
    }
  }
  puts "eco: setup round $round, [llength $paths] paths within the margin, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# hold: the cells on each failing path take their next slower flavor (SLVT to
# LVT, LVT to RVT), where their own setup slack leaves room for it
proc swap_slower {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(SL|L)$} $master -> stem flavor] || [[$inst getMaster] isSequential]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${stem}_[expr {$flavor eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  puts "eco: [$inst getName] $master to [$twin getName]"
  return 1
}
set outputs {}
foreach corner {ff ss} {
  foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
}
set swapped 0
foreach name [dict keys $outputs] {
  if {[get_property [get_pins $name] slack_max] > 100} {
    incr swapped [swap_slower [db_inst [get_full_name [get_cells -of_objects [get_pins $name]]]]]
  }
}
puts "eco: hold, $swapped cells slowed"

# hold that no data cell can mend: an input port's path whose only cell is its
# port buffer, already the slowest flavor. The leaf buffer that clocks the
# capturing flip-flop takes its next faster flavor (RVT to LVT, LVT to SLVT),
# so that the capture edge comes earlier. The swap stays only if no worst
# slack of setup at SS or of hold at SS and FF ends lower than before it and
# below zero, since the leaf's other flip-flops capture and launch earlier too.
proc worst_slacks {} {
  set slacks {}
  foreach {corner side} {ss max ss min ff min} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return $slacks
}
proc slack_list {slacks} {
  return [join [lmap slack $slacks {format %.1f $slack}] /]
}
proc swap_faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $master -> stem flavor]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_[expr {$flavor eq "R" ? "L" : "SL"}]]
  if {$twin eq "NULL"} {
    return ""
  }
  $inst swapMaster $twin
  return $master
}
set leaves {}
foreach path [find_timing_paths -scenes ff -path_delay min -slack_max 0 -group_path_count 100 \
  -endpoint_path_count 1] {
  set flop [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set kept 0
foreach name [dict keys $leaves] {
  set before [worst_slacks]
  set inst [db_inst $name]
  set master [swap_faster $inst]
  if {$master eq ""} {
    continue
  }
  set after [worst_slacks]
  set worse 0
  foreach old_slack $before new_slack $after {
    if {$new_slack < 0 && $new_slack < $old_slack} {
      set worse 1
    }
  }
  if {$worse} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "eco: [$inst getName] stays $master, SS setup, SS hold, FF hold [slack_list $before] would become [slack_list $after] ps"
  } else {
    puts "eco: [$inst getName] $master to [[$inst getMaster] getName], SS setup, SS hold, FF hold [slack_list $before] to [slack_list $after] ps"
    incr kept
  }
}
puts "eco: hold at the capture clock, [dict size $leaves] leaf buffers, $kept swapped"

# nothing moved
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "eco: [$inst getName] moved"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  error "eco: the repair added or removed cells"
}

write_db $build/5_4_eco.odb

set found [violations]
puts "eco: after, [expr {[llength $found] ? [join $found {, }] : {nothing left}}]"
