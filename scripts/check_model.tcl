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

create_clock -name clk -period 1000 [get_ports clk]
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
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set channel [open $out/offsets_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] pattern side offset
  set offsets($pattern,$side) $offset
}
close $channel
foreach {direction pattern max min} $budgets {
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  $command -clock clk -max [expr {$max + $offsets($pattern,max)}] [get_ports $pattern]
  $command -clock clk -min [expr {$min + $offsets($pattern,min)}] [get_ports $pattern]
}

# comparison
set channel [open $out/run_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction setup hold
  set run($name) [list $setup $hold]
}
close $channel
set table [open $out/model_$corner.tsv w]
puts $table "port\tdirection\trun_setup\tmodel_setup\trun_hold\tmodel_hold"
set differences {}
set worst {}
foreach row [port_slacks] {
  lassign $row name direction setup hold
  lassign $run($name) run_setup run_hold
  puts $table [join [list $name $direction $run_setup $setup $run_hold $hold] \t]
  foreach side {setup hold} model [list $setup $hold] own [list $run_setup $run_hold] {
    if {$model eq "-" || $own eq "-"} {
      if {$model ne $own} {
        puts "FAIL $corner $side $name: run $own ps, model $model ps"
      }
      continue
    }
    lappend differences [list [expr {$model - $own}] $name $side $own $model]
    lappend worst [list $own $name $side $model]
  }
}
close $table

foreach item [lrange [lsort -real -index 0 $worst] 0 5] {
  lassign $item own name side model
  puts [format "worst %s %-20s %-5s run %7.2f model %7.2f difference %+6.2f ps" $corner $name $side $own $model [expr {$model - $own}]]
}
set sorted [lsort -real -index 0 [lmap item $differences {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]]
foreach item [lrange [lreverse $sorted] 0 9] {
  lassign $item size name side own model
  puts [format "port %s %-20s %-5s run %7.2f model %7.2f difference %+6.2f ps" $corner $name $side $own $model [expr {$model - $own}]]
}
set largest [lindex [lreverse $sorted] 0 0]
if {$largest > $limit} {
  puts [format "FAIL model %s: ports differ from the run by up to %.2f ps (limit %.1f)" $corner $largest $limit]
  exit 1
}
puts [format "PASS model %s: %d port slacks within %.2f ps of the run" $corner [llength $differences] $largest]
