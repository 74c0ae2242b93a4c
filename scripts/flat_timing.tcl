# usage: sta -no_init -exit scripts/flat_timing.tcl, from the project's root
# FLAT_SLICE and FLAT_TOP name the levels' signoff folders when they are not
# build/signoff/qps_slice and build/signoff/qps_top, FLAT_OUT the folder for
# the logs. FLAT_MODES narrows the modes, FLAT_SDC replaces the mode's SDC and
# FLAT_TIMEOUT bounds each session (seconds). The mode "latency" reads the
# functional SDC without port drivers and derates and writes the clock latency
# of every corner to clock_latency.tsv.
set modes {func shift latency}
set out build/checks/flat_timing
set limit 3600
foreach {name variable} {FLAT_MODES modes FLAT_OUT out FLAT_TIMEOUT limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# one session for each mode
# OpenSTA keeps one set of constraints a session, so each mode is timed in a
# session of its own that runs this script again.
if {![info exists ::env(FLAT_MODE)]} {
  set passed 0
  set failed 0
  file mkdir $out
  foreach mode $modes {
    set ::env(FLAT_MODE) $mode
    catch {exec timeout $limit sta -no_init -threads 2 -exit [info script] > $out/$mode.log 2>@1}
    set log [open $out/$mode.log]
    set output [read $log]
    close $log
    set closed 0
    foreach line [split $output \n] {
      if {[regexp {^(\d+) passed, (\d+) failed$} $line -> mode_passed mode_failed]} {
        incr passed $mode_passed
        incr failed $mode_failed
        set closed 1
      } elseif {[regexp {^(ok|FAIL) } $line]} {
        puts $line
      }
    }
    if {!$closed} {
      puts "FAIL $mode: the session ended early, see $out/$mode.log"
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set mode $::env(FLAT_MODE)
set slice_out build/signoff/qps_slice
set top_out build/signoff/qps_top
set sdc constraints/qps_top_$mode.sdc
foreach {name variable} {FLAT_SLICE slice_out FLAT_TOP top_out FLAT_SDC sdc} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {$mode eq "latency"} {
  set channel [open constraints/qps_top_func.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set sdc $out/qps_top_latency.sdc
  set channel [open $sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
  close $channel
}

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
set corners {ss ff}
set missing 0
foreach file [list $slice_out/layout/final.v $top_out/layout/final.v $sdc \
  {*}[lmap corner $corners {string cat $slice_out/parasitics/[string toupper $corner].spef}] \
  {*}[lmap corner $corners {string cat $top_out/parasitics/[string toupper $corner].spef}]] {
  if {![file exists $file]} {
    result 0 "$mode: $file missing"
    set missing 1
  }
}
if {$missing} {
  finish
}

# netlists and libraries
# OpenSTA crashes when the corners are defined before a netlist is read.
# The kit's FF SIMPLE library is a later release than its SS one, and every
# arc that only one of them has is reported.
suppress_msg 1111 1212
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
define_corners {*}$corners
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach flavor {RVT LVT SLVT} {
    read_liberty -corner $corner $liberty/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $liberty/fakeregfile_128x64.lib
}
link_design qps_top

# parasitics, each slice's under its instance
# A read with -corner replaces the corner's parasitics, so the top's SPEF is
# read that way and each slice's is added to the same set by its name. The
# SPEF files give '|' as divider because cell names hold a slash. Against a
# Verilog netlist those are flat names, which a read under -path splits at
# the slash, so each slice is read from a copy with the slash escaped.
set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "qps_slice"} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
result [expr {[llength $slices] == 4}] "$mode: [llength $slices] slices linked ([join $slices {, }])"
foreach corner $corners {
  set kit_corner [string toupper $corner]
  read_spef -corner $corner $top_out/parasitics/$kit_corner.spef
  set copy $out/${kit_corner}_slice_escaped.spef
  exec sed {/^\*NAME_MAP/,$ s#/#\\/#g} $slice_out/parasitics/$kit_corner.spef > $copy
  foreach slice $slices {
    read_spef -name $corner -path $slice $copy
  }
}

# A driver whose net has no load, such as an unread input port or an unused
# register file output, has no wire and so no parasitics: it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $driver] && $loads == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
result [expr {$unannotated >= 0 && $partial == 0 && [llength $loaded] == 0}] \
  "$mode: parasitics for every driver with a load ([llength $loaded] without, $partial in part, $unloaded drivers without a load)"
foreach name [lrange $loaded 0 9] {
  puts "  no parasitics: $name"
}

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock latency from the clk pin to every register clock pin, rise and fall
if {$mode eq "latency"} {
  set table [open $out/clock_latency.tsv w]
  puts $table [join {corner edge min max min_pin max_pin} \t]
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner -digits 3
    set report [sta::redirect_string_end]
    puts $report
    set found 0
    set lines [split $report \n]
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set line [string trim [lindex $lines $i]]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edges "$from $to"
        set pins {}
      } elseif {[regexp {network latency (\S+)$} $line -> pin]} {
        lappend pins $pin
      } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency$} $line -> source_min source_max]} {
      } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> latency_min latency_max]} {
        if {$from eq $to} {
          puts $table [join [list $corner $from [format %.3f [expr {$latency_min - $source_min}]] \
            [format %.3f [expr {$latency_max - $source_max}]] {*}$pins] \t]
          result 1 [format "latency %s %s: %.1f to %.1f ps (%s, %s)" $corner $from \
            [expr {$latency_min - $source_min}] [expr {$latency_max - $source_max}] {*}$pins]
          incr found
        }
      }
    }
    if {$found != 2} {
      result 0 "latency $corner: $found of 2 edges in the clock latency report"
    }
  }
  close $table
  finish
}

# slack
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    if {$worst > 1e20} {
      result 0 "$mode $corner $check: no path timed"
    } else {
      result [expr {$worst >= 0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
    }
  }
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
finish
