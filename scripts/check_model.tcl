set out $::env(MODEL_OUT)
set corner $::env(MODEL_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set limit 2.0

# the kit's own Liberty warnings, with sta's spelling of openroad's command
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
set kit_corner [string toupper $corner]
foreach flavor {RVT LVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# worst setup and hold slack through each port, in ps
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list $name [get_property $port direction]]
    foreach side {max min} {
      set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        lappend row [format %.2f [get_property [lindex $ends 0] slack]]
      } else {
        lappend row -
      }
    }
    lappend slacks $row
  }
  return $slacks
}

# clock arrival after the clock port's driver, at its nearest load, in ps
proc pin_clock_arrival {net side} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL"} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# delay of each input's driver on its worst path, in ps
proc driver_delays {} {
  set delays {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] eq "clk"} {
      continue
    }
    set row [list [get_full_name $port]]
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        set points [get_property [lindex $ends 0] points]
        lappend row [format %.3f [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]]
      } else {
        lappend row 0
      }
    }
    lappend delays $row
  }
  return $delays
}

# port budgets as the specification gives them, from the registers' mean
# clock arrival
set budgets {
  input  s_axis_*    400 0
  input  wr_stall*   450 0
  input  scan_in*    400 0
  output dma_stall*  450 0
  output m_axis_*    500 0
  output scan_out*   500 0
}

if {$::env(MODEL_STEP) eq "run"} {
  # The top as signed off, with its own constraints, in openroad: the budgets'
  # reference register is chosen there with the macros left out.
  read_liberty $::env(MODEL_SLICE_LIB)
  read_db $::env(MODEL_ODB)
  read_spef $::env(MODEL_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/qps_top_func.sdc

  # The budgets refer to one register's clock arrival. The offset that it
  # adds to each budget is read back from a path of every group, so that the
  # wrapper is given the same external timing.
  set offsets [open $out/offsets_$corner.tsv w]
  foreach {direction pattern max min} $budgets {
    set port [lindex [get_ports $pattern] 0]
    foreach side {max min} budget [list $max $min] {
      if {$direction eq "input"} {
        set path_end [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
        set first [lindex [get_property $path_end points] 0]
        set offset [expr {[get_property $first arrival] - $budget}]
      } else {
        set path_end [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1] 0]
        set last [lindex [get_property $path_end points] end]
        if {$side eq "max"} {
          set offset [expr {[get_property $last arrival] + [get_property $path_end slack] - 1000 + 30 + $budget}]
        } else {
          set offset [expr {[get_property $last arrival] - [get_property $path_end slack] - 8 + $budget}]
        }
      }
      puts $offsets [format "%s\t%s\t%.3f" $pattern $side $offset]
    }
  }
  close $offsets

  set table [open $out/run_$corner.tsv w]
  foreach row [port_slacks] {
    puts $table [join $row \t]
  }
  close $table
  set table [open $out/run_drivers_$corner.tsv w]
  puts $table [join [list clk [pin_clock_arrival clk min] [pin_clock_arrival clk max]] \t]
  foreach row [driver_delays] {
    puts $table [join $row \t]
  }
  close $table

  # wrapper with the top's ports
  set channel [open $::env(MODEL_NETLIST)]
  set text [read $channel 200000]
  close $channel
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $out/qps_top_wrapper.v w]
  puts $wrapper "module qps_top_wrapper ([join [lmap item $connections {string range [lindex [split $item (] 1] 0 end-1}] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  qps_top u_top (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  puts "run: [llength [get_ports *]] ports timed at $corner"
  exit
}

# the top's model in the wrapper
read_liberty $::env(MODEL_LIB)
read_verilog $out/qps_top_wrapper.v
link_design qps_top_wrapper

# The clock is propagated, as in the run. With an ideal clock OpenSTA takes
# the model's clock tree path off its checks and leaves it in the
# clock-to-output arcs.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports m_axis_*]
set_load 4 [get_ports {dma_stall[*] scan_out[*]}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set channel [open $out/offsets_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] pattern side offset
  set offsets($pattern,$side) $offset
}
close $channel
# A later reference register delays the data at the inputs and relaxes the
# outputs, so the offset is added to input budgets and taken off output ones.
foreach {direction pattern max min} $budgets {
  if {$direction eq "input"} {
    set_input_delay -clock clk -max [expr {$max + $offsets($pattern,max)}] [get_ports $pattern]
    set_input_delay -clock clk -min [expr {$min + $offsets($pattern,min)}] [get_ports $pattern]
  } else {
    set_output_delay -clock clk -max [expr {$max - $offsets($pattern,max)}] [get_ports $pattern]
    set_output_delay -clock clk -min [expr {$min - $offsets($pattern,min)}] [get_ports $pattern]
  }
}

# The run's drivers see the extracted port nets, the wrapper's the model's
# lumped pin capacitance. Their difference is measured on both sides and kept
# apart from the model's own.
set channel [open $out/run_drivers_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name max min
  set run_driver($name) [list $max $min]
}
close $channel
lassign $run_driver(clk) run_clock_early run_clock_late
set clock_early [pin_clock_arrival clk min]
set clock_late [pin_clock_arrival clk max]
foreach row [driver_delays] {
  lassign $row name max min
  set driver($name) [list $max $min]
}

# comparison
# The slow view holds the late clock-to-output and the fast view the early one,
# so output hold at SS and output setup at FF are reported without a limit.
# rst_n has no clocked budget, only a max delay that ignores clock latency, so
# its setup arc is left as write_timing_model gives it and is reported too.
set unlimited [expr {$corner eq "ff" ? "output setup" : "output hold"}]
set channel [open $out/run_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction setup hold
  set run($name) [list $setup $hold]
}
close $channel
set table [open $out/model_$corner.tsv w]
puts $table [join {port direction run_setup model_setup driver_setup run_hold model_hold driver_hold} \t]
set rows {}
set status 0
foreach row [port_slacks] {
  lassign $row name direction setup hold
  lassign $run($name) run_setup run_hold
  if {$direction eq "input"} {
    set data [expr {[lindex $driver($name) 0] - [lindex $run_driver($name) 0]}]
    set data_early [expr {[lindex $driver($name) 1] - [lindex $run_driver($name) 1]}]
    set parts [list [expr {$clock_early - $run_clock_early - $data}] [expr {$data_early - ($clock_late - $run_clock_late)}]]
  } else {
    set parts [list [expr {$run_clock_late - $clock_late}] [expr {$clock_early - $run_clock_early}]]
  }
  puts $table [join [list $name $direction $run_setup $setup [format %.2f [lindex $parts 0]] $run_hold $hold [format %.2f [lindex $parts 1]]] \t]
  foreach side {setup hold} model [list $setup $hold] own [list $run_setup $run_hold] part $parts {
    if {$model eq "-" || $own eq "-"} {
      if {$model ne $own} {
        puts "FAIL $corner $side $name: run $own ps, model $model ps"
        set status 1
      }
      continue
    }
    set class "$direction $side"
    if {$name eq "rst_n"} {
      set class "rst_n $side"
    }
    lappend rows [list $class $name $own $model $part [expr {$model - $own - $part}]]
  }
}
close $table

# worst difference of each class of port
foreach class [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set members [lsearch -all -inline -index 0 $rows $class]
  set worst [lindex [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 5 $members] 0]
  lassign $worst class name own model part rest
  set limited [expr {$class ne $unlimited && ![string match rst_n* $class]}]
  puts [format "port %s %-12s %3d ports, worst %-20s run %7.2f model %7.2f driver %+6.2f model alone %+6.2f ps%s" \
    $corner $class [llength $members] $name $own $model $part $rest [expr {$limited ? "" : " (no limit)"}]]
  if {$limited && abs($rest) > $limit} {
    set status 1
  }
}
foreach row [lrange [lsort -real -index 2 $rows] 0 3] {
  lassign $row class name own model part rest
  puts [format "worst %s %-20s %-12s run %7.2f model %7.2f" $corner $name $class $own $model]
}
if {$status} {
  puts [format "FAIL model %s: a port differs from the run by more than %.1f ps beyond its driver" $corner $limit]
  exit 1
}
puts [format "PASS model %s: %d port slacks within %.1f ps of the run beyond their drivers" $corner [llength $rows] $limit]
