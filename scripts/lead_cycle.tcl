# usage: sta -no_init -exit scripts/lead_cycle.tcl, from the project's root
# LEAD_SLICE names the slice's signoff folder when it is not
# build/signoff/qps_slice, LEAD_SDC replaces its functional SDC and LEAD_OUT
# is the folder for the path reports.
set slice_out build/signoff/qps_slice
set sdc constraints/qps_slice_func.sdc
set out build/checks/lead_cycle/slack
foreach {name variable} {LEAD_SLICE slice_out LEAD_SDC sdc LEAD_OUT out} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $out

set passed 0
set failed 0
proc result {ok text} {
  global passed failed
  if {$ok} {
    puts "ok   $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# inputs
set netlist $slice_out/layout/final.v
set spef $slice_out/parasitics/SS.spef
set missing 0
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    result 0 "$file missing"
    set missing 1
  }
}
if {$missing} {
  finish
}

# netlist and slow libraries
suppress_msg 1111 1212
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $liberty/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty $liberty/fakeregfile_128x64.lib
read_verilog $netlist
link_design qps_slice

read_spef $spef

# A driver whose net has no load gets no parasitics and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
result [expr {[regexp {Found 0 partially} $annotation] && [llength $loaded] == 0}] \
  "parasitics on every loaded net of $spef ([llength $loaded] drivers with a load lack them)"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# result registers
# Each result is loaded at the edge that brings its chunk's data into the
# stage, so its setup slack is what is left of the lead cycle.
set groups {
  "free test"     {^decoder/lead_valid\$}
  "stream decode" {^aggregator/stream(_out)?\[[0-7]\]\$}
  "stall lookup"  {^stall_buffer/capture_valid\$}
}
set registers [all_registers -edge_triggered -cells]
foreach {group pattern} $groups {
  set cells {}
  foreach cell $registers {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  set data_pins {}
  foreach cell $cells {
    lappend data_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0" -quiet]
  }
  if {[llength $cells] == 0} {
    result 0 "$group: no register matches $pattern"
    continue
  }

  set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    result 0 "$group: no path timed into [llength $cells] registers"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  result [expr {$slack >= 0}] [format "%s: worst setup slack %.1f ps at SS over %d registers, %s to %s" \
    $group $slack [llength $cells] $from $to]

  set file [string map {" " _} $group].rpt
  report_checks -to $data_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $out/$file
}
finish
