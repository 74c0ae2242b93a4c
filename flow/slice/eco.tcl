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

# Setup and slew are repaired by flavor alone, with every cell in its place
# and every wire as it is: a new route from the guides takes about an hour.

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

# nothing moved
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "eco: [$inst getName] moved"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  error "eco: the repair added or removed cells"
}

# hold: a buffer ahead of each endpoint under the margin
# Flavor swaps cannot slow a path enough, so each such endpoint gets an LVT
# buffer beside it, and only the nets that gain a pin are routed again.
# Endpoints with little setup slack are left alone.
set failing {}
foreach corner {ff ss} {
  foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max [sta::time_ui_sta $hold_margin] \
    -group_path_count 200 -endpoint_path_count 1] {
    lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}
puts "eco: [expr {[llength $failing] / 2}] hold endpoints under [format %.0f $hold_margin] ps at FF and SS"
set endpoints {}
foreach {name slack} $failing {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup > 50} {
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name [format %.1f $slack]
    }
  } else {
    puts "eco: hold at $name left, setup slack [format %.1f $setup] ps"
  }
}

# slew: a buffer halfway along each net still over the limit
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set slow_loads {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
  if {[get_property [get_pins $pin] direction] eq "input"} {
    lappend slow_loads $pin
  }
}

if {[dict size $endpoints] || [llength $slow_loads]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set count 0
  dict for {name slack} $endpoints {
    set pin [get_pins $name]
    set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    puts "eco: hold buffer eco_hold_$count ahead of $name, slack $slack ps"
    incr count
  }
  foreach name $slow_loads {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    set from [[db_inst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set to [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [ord::dbu_to_microns [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    puts "eco: slew buffer eco_hold_$count halfway to $name"
    incr count
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added] != $count} {
    error "eco: [llength $added] cells added for $count buffers"
  }
  puts "eco: added [lmap inst $added {$inst getName}]"
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  # A routed ASAP7 block can stop the router on a pin that lost its access
  # point (DRT-1231), on a net that was not touched. That net's wire is
  # taken up too and the route run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/5_4_eco_drc.rpt} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 6 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name term_name]} {
      error "eco: detailed route: $message"
    }
    set iterm [[db_inst $inst_name] findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route: $message, and no net at $inst_name/$term_name"
    }
    puts "eco: $inst_name/$term_name has no access point, net [[$iterm getNet] getName] is routed again"
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  if {[check_antennas -report_file $build/5_4_antennas.rpt] > 0} {
    error "antennas: violations after the repair, see $build/5_4_antennas.rpt"
  }
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^FILLER(xp5)?_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  puts "eco: $count buffers placed and routed"
  write_db $build/5_4_eco.odb

  # slack on the new wires, extracted after the database is written
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/5_4_eco_check.spef
  foreach corner $corners {
    read_spef -corner $corner $build/5_4_eco_check.spef
  }
} else {
  write_db $build/5_4_eco.odb
}

set found [violations]
puts "eco: after, [expr {[llength $found] ? [join $found {, }] : {nothing left}}]"
