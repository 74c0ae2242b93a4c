# usage: sta -no_init -exit scripts/scan_enable_delay.tcl, from the project's root
set levels {slice top}
set corners {ss ff}
set out build/checks/scan_enable
set limit 3600
foreach {name variable} {SCAN_EN_LEVELS levels SCAN_EN_CORNERS corners SCAN_EN_OUT out SCAN_EN_TIMEOUT limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# one session for each level and corner
# With several corners loaded, OpenSTA mixes their arrivals, so each corner is
# measured in a session of its own that runs this script again.
if {![info exists ::env(SCAN_EN_SESSION)]} {
  set columns {level corner class transition count earliest_ps latest_ps earliest_pin latest_pin}
  set passed 0
  set failed 0
  set rows {}
  file mkdir $out
  foreach level $levels {
    foreach corner $corners {
      set session ${level}_$corner
      set ::env(SCAN_EN_SESSION) "$level $corner"
      file delete $out/$session.tsv
      set start [clock seconds]
      catch {exec timeout $limit sta -no_init -threads 2 -exit [info script] > $out/$session.log 2>@1}
      set seconds [expr {[clock seconds] - $start}]

      set log [open $out/$session.log]
      set output [read $log]
      close $log
      set closed 0
      foreach line [split $output \n] {
        if {[regexp {^(\d+) passed, (\d+) failed$} $line -> session_passed session_failed]} {
          incr passed $session_passed
          incr failed $session_failed
          set closed 1
        } elseif {[regexp {^(ok|FAIL) } $line]} {
          puts $line
        }
      }
      if {!$closed} {
        puts "FAIL $level $corner: the session ended early after $seconds s, see $out/$session.log"
        incr failed
        continue
      }
      puts "     $level $corner: $seconds s"

      if {![file exists $out/$session.tsv]} {
        if {$session_failed == 0} {
          puts "FAIL $level $corner: no table written"
          incr failed
        }
        continue
      }
      set table [open $out/$session.tsv]
      set lines [split [string trimright [read $table] \n] \n]
      close $table
      foreach line $lines {
        set fields [split $line \t]
        lassign $fields row_level row_corner class transition count earliest latest
        if {[llength $fields] != [llength $columns] || $row_level ne $level || $row_corner ne $corner
            || $transition ni {rise fall} || ![string is integer -strict $count]
            || ![string is double -strict $earliest] || ![string is double -strict $latest]} {
          puts "FAIL $level $corner: table line not understood: $line"
          incr failed
        } else {
          lappend rows $line
        }
      }
    }
  }

  set table [open $out/scan_enable_delay.tsv w]
  puts $table [join $columns \t]
  foreach row $rows {
    puts $table $row
  }
  close $table

  # hold-side separation of each level and corner
  # A change of scan_en must reach no SE pin before the edge of clk that it
  # follows has reached every register.
  set table [open $out/hold_side.tsv w]
  puts $table [join {level corner latest_clk_ps latest_clk_pin earliest_se_ps earliest_se_pin separation_ps} \t]
  foreach level $levels {
    foreach corner $corners {
      set clock ""
      set enable ""
      foreach row $rows {
        lassign [split $row \t] row_level row_corner class transition count earliest latest earliest_pin latest_pin
        if {$row_level ne $level || $row_corner ne $corner} {
          continue
        }
        if {[string match "clk at *" $class]} {
          if {$clock eq "" || $latest > [lindex $clock 0]} {
            set clock [list $latest $latest_pin]
          }
        } elseif {$enable eq "" || $earliest < [lindex $enable 0]} {
          set enable [list $earliest $earliest_pin]
        }
      }
      if {$clock eq "" || $enable eq ""} {
        puts "FAIL $level $corner: no clock or no scan_en arrival for the hold-side separation"
        incr failed
        continue
      }
      set separation [format %.1f [expr {[lindex $clock 0] - [lindex $enable 0]}]]
      puts "ok   $level $corner hold-side separation: clk latest [lindex $clock 0] ps ([lindex $clock 1]) less scan_en earliest [lindex $enable 0] ps ([lindex $enable 1]), $separation ps"
      incr passed
      puts $table [join [list $level $corner {*}$clock {*}$enable $separation] \t]
    }
  }
  close $table
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

lassign $::env(SCAN_EN_SESSION) level corner
set slice_out build/signoff/qps_slice
set top_out build/signoff/qps_top
foreach {name variable} {SCAN_EN_SLICE slice_out SCAN_EN_TOP top_out} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set passed 0
set failed 0
proc result {ok text} {
  global passed failed level corner
  if {$ok} {
    puts "ok   $level $corner $text"
    incr passed
  } else {
    puts "FAIL $level $corner $text"
    incr failed
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# inputs
set kit_corner [string toupper $corner]
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {RVT LVT SLVT} {
  lappend libraries $liberty/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz \
    $liberty/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
}
lappend libraries $liberty/fakeregfile_128x64.lib
set netlists [list $slice_out/layout/final.v]
set slice_spef $slice_out/parasitics/$kit_corner.spef
set top_spef $top_out/parasitics/$kit_corner.spef
set spefs [list $slice_spef]
if {$level eq "top"} {
  lappend netlists $top_out/layout/final.v
  lappend spefs $top_spef
}
set sdc constraints/qps_${level}_func.sdc
set missing 0
foreach file [list {*}$netlists {*}$libraries {*}$spefs $sdc] {
  if {![file exists $file]} {
    result 0 "$file missing"
    set missing 1
  }
}
if {$missing} {
  finish
}

# netlists and libraries
# The corner is defined after the netlists are read, or OpenSTA crashes.
suppress_msg 1111 1212
foreach netlist $netlists {
  read_verilog $netlist
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
link_design qps_$level

# parasitics
# At the top each slice's SPEF is added under its instance to the corner's
# set, from a copy with the slash in cell names escaped, as in the flat timing
# run.
read_spef -corner $corner [lindex $spefs end]
if {$level eq "top"} {
  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "qps_slice"} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort $slices]
  result [expr {[llength $slices] == 4}] "[llength $slices] slices linked ([join $slices {, }])"
  set copy $out/${kit_corner}_slice_escaped.spef
  exec sed {/^\*NAME_MAP/,$ s#/#\\/#g} $slice_spef > $copy
  foreach slice $slices {
    read_spef -name $corner -path $slice $copy
  }
  file delete $copy
}

# port driver and derates of the functional mode
# Only these lines of the SDC are read. Without its clocks, its budgets and
# the case analysis on scan_en, an arrival can only come from scan_en.
set channel [open $sdc]
set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*(set_driving_cell|set_timing_derate)}]
close $channel
result [expr {[llength [lsearch -all -regexp $lines {^\s*set_driving_cell}]] > 0}] \
  "port driver and derates from $sdc ([llength $lines] lines)"
set kept $out/${level}_$corner.sdc
set channel [open $kept w]
puts $channel [join $lines \n]
close $channel
read_sdc $kept
create_clock -name scan_en_launch -period 1000
set port [get_ports scan_en]
set port_pin [sta::get_port_pin $port]

# SE pins, spares apart
# A spare flip-flop has SE tied low until an ECO takes it into use.
set classes {flip-flops SDF* {clock gates} ICG*}
set sinks {}
foreach {class pattern} $classes {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  set pins($class) {}
  set spares($class) 0
  set found_pins {}
  if {[llength $cells]} {
    set found_pins [get_pins -of_objects $cells -filter "lib_pin_name == SE"]
  }
  foreach pin $found_pins {
    if {[regexp {(^|/)spare_[^/]*/SE$} [get_full_name $pin]]} {
      incr spares($class)
    } else {
      lappend pins($class) $pin
    }
  }
  set expected($class) [expr {[llength $cells] - $spares($class)}]
  lappend sinks {*}$pins($class)
}

# fan-in of the SE pins
# An SE pin with no driver is its own startpoint and is reported as unreached
# below, so it is left out here.
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set sources {}
foreach pin [get_fanin -to $sinks -flat -startpoints_only] {
  set name [get_full_name $pin]
  if {$name ne "scan_en" && ![dict exists $sink_names $name]} {
    lappend sources $name
  }
}
result [expr {[llength $sources] == 0}] "SE fan-in starts at scan_en only ([llength $sources] other startpoints)"
foreach name [lrange [lsort $sources] 0 9] {
  puts "  other startpoint: $name"
}

set repeaters {}
set others {}
foreach cell [get_fanin -to $sinks -flat -only_cells] {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell eq "NULL"} {
    continue
  }
  set reference [get_property $library_cell name]
  if {[string match SDF* $reference] || [string match ICG* $reference]} {
    continue
  }
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    lappend repeaters $cell
  } else {
    lappend others "[get_full_name $cell] ($reference)"
  }
}
result [expr {[llength $others] == 0}] \
  "SE fan-in: [llength $repeaters] buffers and inverters, [llength $others] other cells"
foreach name [lrange [lsort $others] 0 9] {
  puts "  other cell: $name"
}

# parasitics of the scan_en tree
set drivers [dict create scan_en 1]
foreach pin [get_pins -of_objects $repeaters -filter "direction == output"] {
  dict set drivers [get_full_name $pin] 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set unknown {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend unknown $name
  } elseif {[dict exists $drivers [get_full_name $driver]]} {
    lappend bare [get_full_name $driver]
  }
}
result [expr {[regexp {Found \d+ unannotated} $annotation] && [regexp {Found \d+ partially} $annotation]
  && [llength $unknown] == 0}] "parasitic annotation report read ([llength $unknown] names not found)"
result [expr {[llength $bare] == 0}] \
  "parasitics on the scan_en tree: [expr {[dict size $drivers] - [llength $bare]}] of [dict size $drivers] drivers"
foreach name [lrange $bare 0 9] {
  puts "  no parasitics: $name"
}

# arrivals, one port edge at a time
# An input delay on one edge only starts no path on the other, so each SE
# pin's figures belong to that edge of scan_en whatever the tree inverts.
# Times count from the edge at the input of the SDC's port driver, so they
# include its delay into the port's net.
# Only arrivals tagged with the launch clock are taken: OpenSTA also
# propagates unclocked ones from every input without an input delay, clk
# among them.
proc arrivals {pin} {
  set early ""
  set late ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> clock]} {
          lappend ::unread "[get_full_name $pin]: [$path tag]"
          continue
        }
        if {$clock ne "scan_en_launch"} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list $early $late]
}

set unread {}
set rows {}
foreach edge {rise fall} {
  set_input_delay -$edge -clock scan_en_launch 0 $port
  sta::find_timing_cmd 1
  set port_times [arrivals $port_pin]
  if {![llength $port_times]} {
    result 0 "scan_en $edge: no arrival at the port"
    finish
  }
  puts [format "     scan_en %s: slew %.1f ps at the port" $edge [get_property $port_pin slew_max_$edge]]

  foreach {class pattern} $classes {
    set reached 0
    set unreached {}
    set earliest ""
    set latest ""
    foreach pin $pins($class) {
      set times [arrivals $pin]
      if {![llength $times]} {
        lappend unreached [get_full_name $pin]
        continue
      }
      incr reached
      lassign $times early late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
        set latest_object $pin
      }
    }
    set found($class,$edge) $unreached

    if {$reached == 0} {
      puts "     $class $edge: no SE pin reached"
      continue
    }
    result 1 [format "%s %s: %d SE pins, %.1f to %.1f ps (%s, %s)" \
      $class $edge $reached $earliest $latest $earliest_pin $latest_pin]
    lappend rows [join [list $level $corner $class $edge $reached [format %.1f $earliest] [format %.1f $latest] \
      $earliest_pin $latest_pin] \t]
    report_checks -from $port -to $latest_object -path_delay max -unconstrained -fields {slew cap fanout} -digits 1
  }
  unset_input_delay -$edge -clock scan_en_launch $port
}
result [expr {[llength $unread] == 0}] "arrival tags: [llength $unread] not understood"
foreach line [lrange $unread 0 9] {
  puts "  tag not understood: $line"
}

# reach
foreach {class pattern} $classes {
  set unreached [lsort -unique [concat $found($class,rise) $found($class,fall)]]
  set count [expr {[llength $pins($class)] - [llength $unreached]}]
  set text "$class: $count of $expected($class) SE pins reached from scan_en on both edges"
  if {$spares($class)} {
    append text " ($spares($class) spares left out)"
  }
  result [expr {[llength $unreached] == 0 && $count == $expected($class)}] $text
  foreach name [lrange $unreached 0 9] {
    puts "  unreached: $name"
  }
}

# rising edge of clk at the same registers
# It is timed on the basis of the scan_en arrivals, from the input of the port
# driver with the functional derates, so that the hold-side separation is the
# latest clock arrival less the earliest SE arrival. Arrivals of the falling
# source edge and of falling pin edges are left out.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
sta::find_timing_cmd 1

proc clock_arrival {pin} {
  set late ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock source_edge]} {
      continue
    }
    if {$clock ne "clk" || $source_edge ne "^"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  $paths finish
  return $late
}

foreach {class pattern} $classes {
  set reached 0
  set earliest ""
  set latest ""
  foreach se_pin $pins($class) {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $se_pin] -filter "lib_pin_name == CLK"]
    set time ""
    if {[llength $clock_pin]} {
      set time [clock_arrival $clock_pin]
    }
    if {$time eq ""} {
      continue
    }
    incr reached
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set earliest_pin [get_full_name $clock_pin]
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set latest_pin [get_full_name $clock_pin]
    }
  }
  set count [llength $pins($class)]
  result [expr {$reached == $count && $count > 0}] "clk at $class: $reached of $count clock pins reached by the rising edge"
  if {$reached > 0} {
    puts [format "     clk at %s: %.1f to %.1f ps (%s, %s)" $class $earliest $latest $earliest_pin $latest_pin]
    lappend rows [join [list $level $corner "clk at $class" rise $reached [format %.1f $earliest] [format %.1f $latest] \
      $earliest_pin $latest_pin] \t]
  }
}

set table [open $out/${level}_$corner.tsv w]
foreach row $rows {
  puts $table $row
}
close $table
finish
