source flow/top/settings.tcl
set stage $::env(TOP_STAGE)

# The typical corner is loaded for the clock slew limit, which is judged
# there, once the slice has a typical view.
read_db $build/$stage.odb
set corners {ss ff}
if {[file exists $slice_views/qps_slice_tt.lib]} {
  lappend corners tt
}
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# parasitics of the stage
switch $::env(TOP_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $corners {
      read_spef -corner $corner $build/6_final.spef
    }
  }
}

# Port budgets count from the mean clock arrival with the stage's wires.
set ::clock_tree_built 1
set sdc_file constraints/qps_top_func.sdc
source flow/common/constraints.tcl

set report [open $build/${stage}.rpt w]

# slack
foreach {corner side check} {ss max setup ff min hold ss min hold} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s %s: worst slack %.1f ps, tns %.1f ps" $check $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
puts $report [format "limits: %d slew, %d capacitance" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# clock arrival at a pin, the mean of its early and late arrival at a corner
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# clock pins of the top's own registers: slew at the slowest corner loaded
# last, and the spread of the port registers about the mean
set slew_corner [lindex $corners end]
set slowest_slew 0.0
set slowest_pin ""
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend clock_pins $pin
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $slew_corner]] max 0 3])}]
  }
  if {$slew > $slowest_slew} {
    set slowest_slew $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew %s: worst %.1f ps at %s" $slew_corner $slowest_slew $slowest_pin]

set port_pins {}
foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path_end endpoint_clock_pin]
  if {$pin ne "NULL" && $pin ne "" && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend port_pins $pin
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 2000 -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $path_end startpoint]]
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend port_pins [get_pins -of_objects $inst -filter "is_clock"]
  }
}

# A slice's flip-flops are clocked its insertion delay after its clk pin.
# The delay is the mean of the view's rising maximum and minimum clock tree
# paths.
proc insertion_delay {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "report: no $type in $file"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

set block [ord::get_db_block]
foreach corner $corners {
  set times {}
  foreach pin $clock_pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early 0.0
  set late 0.0
  foreach pin [lsort -unique $port_pins] {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set early [expr {min($early, $time - $mean)}]
      set late [expr {max($late, $time - $mean)}]
    }
  }
  puts $report [format "clock %s: mean arrival %.1f ps over %d registers, port registers %+.1f to %+.1f ps" \
    $corner [sta::time_sta_ui $mean] [llength $times] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]

  set insertion [insertion_delay $slice_views/qps_slice_$corner.lib]
  set line [format "  slices %s, insertion %.1f ps:" $corner $insertion]
  foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "qps_slice" ? [$inst getName] : [continue]}}]] {
    set pin [get_pins $inst/clk]
    set arrival [expr {[sta::time_sta_ui [clock_arrival $pin $corner]] + $insertion}]
    append line [format " %s %+.1f" $inst [expr {$arrival - [sta::time_sta_ui $mean]}]]
  }
  puts $report $line
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set time [clock_arrival [get_pins [$inst getName]/rclk] $corner]
      lappend regfile_offsets($corner) [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui $mean]}]
    }
  }
  puts $report [format "  register files %s: %+.1f to %+.1f ps" $corner \
    [tcl::mathfunc::min {*}$regfile_offsets($corner)] [tcl::mathfunc::max {*}$regfile_offsets($corner)]]
}

# area
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area] / double($dbu * $dbu)}]
}
puts $report [format "cells %d, area cells %.1f um2, macros and slices %.1f um2, rows %.1f%% filled" \
  $cells $cell_area $macro_area [expr {100.0 * $cell_area / $row_area}]]
close $report

# paths and limits
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $build/${stage}_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded >> $build/${stage}_paths.rpt
report_checks -scenes ss -path_delay max -group_path_count 30 -format end > $build/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt
report_clock_skew > $build/${stage}_skew.rpt
