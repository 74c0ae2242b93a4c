# usage: openroad -no_init -threads 3 -exit scripts/hold_classes.tcl, from the project's root
# HOLD_DB names the top's database when it is not build/qps_top/4_1_cts.odb,
# HOLD_VIEWS the slice's views when they are not build/qps_slice/views, and
# HOLD_SLICE_SS or HOLD_SLICE_FF one view alone. HOLD_OUT is the folder for the
# endpoint lists and paths, HOLD_SPEF a parasitics file to read in place of
# the placement estimate.
set database build/qps_top/4_1_cts.odb
set views build/qps_slice/views
set out build/checks/hold_classes
set spef ""
set scan_enable free
foreach {name variable} {HOLD_DB database HOLD_VIEWS views HOLD_OUT out HOLD_SPEF spef HOLD_SCAN_EN scan_enable} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set slice_libs [dict create ss $views/qps_slice_ss.lib ff $views/qps_slice_ff.lib]
foreach {name corner} {HOLD_SLICE_SS ss HOLD_SLICE_FF ff} {
  if {[info exists ::env($name)]} {
    dict set slice_libs $corner $::env($name)
  }
}

# inputs
set sdc_file constraints/qps_top_func.sdc
set inputs [list $database $sdc_file {*}[dict values $slice_libs]]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "hold classes: cannot read $file"
    exit 1
  }
}
file mkdir $out

# design and constraints, read as the clock tree repair reads them
set ::env(TOP_BUILD) [file dirname $database]
set ::env(SLICE_VIEWS) $views
source flow/top/settings.tcl
read_db $database
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner [dict get $slice_libs $corner]
}
source flow/common/parasitics.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
source flow/common/constraints.tcl

# The repair stage frees scan_en, so the shift paths are timed at the core
# clock. HOLD_SCAN_EN=0 keeps the functional SDC's constant instead.
if {$scan_enable ne "0"} {
  unset_case_analysis [get_ports scan_en]
}

# classes
# A slice's path starts at its clk pin, so the port that it leaves by is the
# second point of the path.
proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc hold_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set launch $start
  if {[llength $points] > 1 && ![get_property $start is_port]} {
    set launch [get_property [lindex $points 1] pin]
  }
  set launch_name [get_full_name $launch]
  set end_name [get_full_name $end]
  set from [instance_of $start]
  set to [instance_of $end]

  if {(![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI")
      || [regexp {^u_slice\d/scan_out} $launch_name] || [regexp {^u_slice\d/scan_in} $end_name]
      || [regexp {^scan_(in|out)} $launch_name] || [regexp {^scan_(in|out)} $end_name]} {
    return scan
  }
  if {[regexp {^u_slice\d$} $from] && [regexp {^u_slice\d$} $to]} {
    return chain
  }
  if {$to ne "" && [get_property [get_cells $to] ref_name] eq "fakeregfile_128x64"} {
    return register_file
  }
  if {$from eq "" || $to eq ""} {
    return ports
  }
  foreach {slice side} {u_slice0 {^u_(ingress|ingress_queue|dispatcher)/} u_slice3 {^u_egress/}} {
    if {($from eq $slice && [regexp $side "$to/"]) || ($to eq $slice && [regexp $side "$from/"])} {
      return $slice
    }
  }
  return other
}

set classes {chain u_slice0 u_slice3 scan register_file ports other}
set labels [dict create chain "slice to slice" u_slice0 "T1 and slice 0" u_slice3 "slice 3 and egress" \
  scan "scan segments" register_file "register file inputs" ports "top ports" other "other"]

# endpoints below the repair margin, each with its worst path
set failed 0
set below_margin {}
foreach corner {ff ss} {
  if {![llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]]} {
    puts "hold classes: no hold paths timed at $corner"
    set failed 1
    continue
  }
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach class $classes {
    dict set table $class {count 0 negative 0 total 0.0 worst "" endpoint ""}
  }
  set list [open $out/endpoints_$corner.txt w]
  foreach path_end $ends {
    set class [hold_class $path_end]
    set slack [get_property $path_end slack]
    set end [get_property $path_end endpoint]
    puts $list [format "%-14s %8.2f %s %s" $class $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name $end]]
    dict lappend below_margin [get_full_name $end] $corner
    dict with table $class {
      incr count
      if {$slack < 0} {
        incr negative
        set total [expr {$total + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint $end
      }
    }
  }
  close $list

  set report [open $out/classes_$corner.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "hold %s, slice view %s, scan_en %s, margin %.1f ps" $corner \
      [dict get $slice_libs $corner] $scan_enable $hold_margin]
    puts $channel [format "%-22s %8s %10s %13s %9s  %s" class "below 0" "tns ps" "below margin" "worst ps" "worst endpoint"]
    foreach class $classes {
      dict with table $class {
        puts $channel [format "%-22s %8d %10.1f %13d %9s  %s" [dict get $labels $class] $negative $total $count \
          [expr {$worst eq "" ? "-" : [format %.2f $worst]}] [expr {$endpoint eq "" ? "" : [get_full_name $endpoint]}]]
      }
    }
    puts $channel [format "%-22s %8d %10.1f %13d" all [tcl::mathop::+ {*}[lmap class $classes {dict get $table $class negative}]] \
      [tcl::mathop::+ {*}[lmap class $classes {dict get $table $class total}]] [llength $ends]]
  }
  close $report

  file delete $out/paths_$corner.rpt
  foreach class $classes {
    set endpoint [dict get $table $class endpoint]
    if {$endpoint eq ""} {
      continue
    }
    puts "\nworst $corner path, [dict get $labels $class]"
    report_checks -path_delay min -scenes $corner -to $endpoint -format full_clock_expanded -digits 2
    report_checks -path_delay min -scenes $corner -to $endpoint -format full_clock_expanded -digits 2 \
      >> $out/paths_$corner.rpt
  }
}
puts [format "\nendpoints below the %.1f ps margin at either corner: %d" $hold_margin [dict size $below_margin]]
exit $failed
