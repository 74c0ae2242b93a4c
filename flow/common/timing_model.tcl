# OpenSTA's write_timing_model gives each output one clock-to-output table,
# from the late arrival, and each input the largest capacitance of its range.
# The level above times hold with those figures, and ASAP7's rise and fall
# pin capacitances differ enough that the slice's clock-to-output was 4%
# shorter on the early path, which hid a hold miss at the top level. The view
# of the early corner is therefore moved to the early arrivals and the least
# capacitances, measured in the same session at the model's load.

proc timing_model_port_arrival {port min_max rise_fall} {
  set ends [find_timing_paths -path_delay $min_max -${rise_fall}_to $port -group_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc timing_model_min_capacitance {port} {
  # a port's net carries the port's name
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] == 0} {
    return ""
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {[regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    return $low
  }
  if {[regexp {Total capacitance: ([0-9.]+)} $text -> low]} {
    return $low
  }
  error "timing model: no capacitance for [get_full_name $port] in: $text"
}

# Margin of an input's setup or hold check, counted from the data's arrival
# at the port, up to a constant that does not depend on the derates.
proc timing_model_input_margin {port check rise_fall} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $path_delay -${rise_fall}_from $port -group_path_count 1]
  if {[llength $ends] != 1 || [get_property [lindex $ends 0] startpoint_clock] eq ""} {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  set arrival [get_property [lindex $points 0] arrival]
  set slack [get_property [lindex $ends 0] slack]
  if {$check eq "setup"} {
    return [expr {-$arrival - $slack}]
  }
  return [expr {$arrival - $slack}]
}

# write_timing_model measures without the SDC's derates, and the level above
# derates a model's cell arcs but never its checks. Each input's setup and hold
# value is therefore moved by the change in its margin when the derates are
# put back, which covers the block's own clock latency and data path.
proc timing_model_derate_checks {file derates} {
  set ports [get_ports -quiet * -filter "direction == input"]
  set nominal [dict create]
  foreach port $ports {
    foreach check {setup hold} {
      foreach rise_fall {rise fall} {
        set margin [timing_model_input_margin $port $check $rise_fall]
        if {$margin ne ""} {
          dict set nominal [get_full_name $port] $check $rise_fall $margin
        }
      }
    }
  }

  foreach line $derates {
    uplevel #0 $line
  }
  set shifts [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {setup hold} {
      foreach rise_fall {rise fall} {
        if {![dict exists $nominal $name $check $rise_fall]} {
          continue
        }
        set margin [timing_model_input_margin $port $check $rise_fall]
        if {$margin eq ""} {
          error "timing model: $name $check $rise_fall: no derated path"
        }
        dict set shifts $name $check $rise_fall [expr {$margin - [dict get $nominal $name $check $rise_fall]}]
      }
    }
  }
  unset_timing_derate

  # rewrite the check values
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set written {}
  set pin ""
  set check ""
  set table ""
  set moved 0
  set largest [dict create setup 0.0 hold 0.0]
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table]} {
    } elseif {$check ne "" && [dict exists $shifts $pin $check $table]
              && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
      set shift [dict get $shifts $pin $check $table]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "${indent}values(\"[join $values ,]\");"
      dict set largest $check [expr {max([dict get $largest $check], $shift)}]
      incr moved
    }
    lappend written $line
  }
  set measured 0
  dict for {name checks} $shifts {
    dict for {check edges} $checks {
      incr measured [dict size $edges]
    }
  }
  if {$moved != $measured} {
    error "timing model: $moved check tables moved for $measured derated margins"
  }
  set out [open $file w]
  puts -nonewline $out [join $written \n]
  close $out
  puts [format "timing model: %d input checks at the derated margin (largest move setup %.2f ps, hold %.2f ps)" \
    $moved [dict get $largest setup] [dict get $largest hold]]
}

proc write_block_model {lib_name cell_name file corner early_corner derates comment} {
  write_timing_model -library_name $lib_name -cell_name $cell_name $file
  if {$corner eq $early_corner} {
    timing_model_early_outputs $file
  }
  timing_model_derate_checks $file $derates

  # library comment
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -line {^(\s*)comment\s*:.*$} $text "\\1comment : \"$comment\";" text]
  if {$count != 1} {
    error "timing model: $count library comments in $file"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

proc timing_model_early_outputs {file} {
  # early minus late arrival of each clocked output, rise and fall
  set shifts [dict create]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set shift {}
    foreach rise_fall {rise fall} {
      set early [timing_model_port_arrival $port min $rise_fall]
      set late [timing_model_port_arrival $port max $rise_fall]
      if {$early eq "" || $late eq ""} {
        set shift {}
        break
      }
      if {$early > $late + 1e-3} {
        error "timing model: $name $rise_fall: early arrival $early after late $late"
      }
      lappend shift [expr {$early - $late}]
    }
    if {[llength $shift] == 2} {
      dict set shifts $name $shift
    }
  }
  set capacitances [dict create]
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set low [timing_model_min_capacitance $port]
    if {$low ne ""} {
      dict set capacitances [get_full_name $port] $low
    }
  }

  # rewrite the tables and capacitances
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set written {}
  set pin ""
  set table ""
  set edge 0
  set moved 0
  set arcs 0
  set capacitance_lines 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set edge 0
      set table ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set edge 0
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      set edge 1
      incr arcs
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s*)capacitance\s*:\s*[0-9.]+\s*;\s*$} $line -> indent] && [dict exists $capacitances $pin]} {
      set line [format "%scapacitance : %.4f;" $indent [dict get $capacitances $pin]]
      incr capacitance_lines
    } elseif {$edge && $table in {cell_rise cell_fall} && [dict exists $shifts $pin]
              && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
      set shift [lindex [dict get $shifts $pin] [expr {$table eq "cell_rise" ? 0 : 1}]]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "${indent}values(\"[join $values ,]\");"
      incr moved
    }
    lappend written $line
  }
  if {$moved != 2 * $arcs || $moved != 2 * [dict size $shifts]} {
    error "timing model: $moved tables moved for $arcs clock-to-output arcs and [dict size $shifts] measured outputs"
  }
  set out [open $file w]
  puts -nonewline $out [join $written \n]
  close $out
  set largest 0.0
  dict for {name shift} $shifts {
    foreach value $shift {
      set largest [expr {min($largest, $value)}]
    }
  }
  puts [format "timing model: %d clock-to-output arcs at the early arrival (largest move %.2f ps), %d input capacitances at their least" \
    $arcs $largest $capacitance_lines]
}
