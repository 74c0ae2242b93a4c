# usage: CASE_OUT=DIR sta -no_init -exit tests/cases/clock_tree_path/run.tcl, from the project's root
# A top flip-flop and a block, each behind one buffer, the block with three
# more inside. Prints the clock latency report and the clock tree paths that
# write_timing_model gives the block and then the top, one session each, and
# writes the top's latency as the flat timing run does (measured.tsv).
set out $::env(CASE_OUT)
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1111 1212
read_liberty $liberty/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

proc clock_tree_paths {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
    puts [format "%s %s rise %.1f" [file rootname [file tail $file]] $type $value]
  }
}

if {![info exists ::env(CASE_LEVEL)]} {
  file mkdir $out
  foreach level {block top} {
    set ::env(CASE_LEVEL) $level
    puts [exec sta -no_init -exit [info script] 2>@1]
  }
  exit
}

set level $::env(CASE_LEVEL)
if {$level eq "top"} {
  read_liberty $out/block.lib
}
read_verilog tests/cases/clock_tree_path/$level.v
link_design $level
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 1 [get_ports -filter "direction == output" *]
sta::redirect_string_begin
report_clock_latency -clocks clk -include_internal_latency -digits 3
set report [sta::redirect_string_end]
puts $report
if {$level eq "top"} {
  set table [open $out/measured.tsv w]
  puts $table [join {corner edge min max} \t]
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> latency_min latency_max] && $from eq $to} {
      puts $table [join [list ss $from $latency_min $latency_max] \t]
    }
  }
  close $table
}
write_timing_model -library_name ${level}_lib -cell_name $level $out/$level.lib
clock_tree_paths $out/$level.lib
