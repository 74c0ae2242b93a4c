source flow/slice/settings.tcl
set build $::env(SLICE_BUILD)
set source $::env(SLICE_VIEW_SOURCE)
set corner $::env(SLICE_CORNER)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
read_db $build/$source.odb
set corners [list $corner]
source flow/common/libraries.tcl
source flow/common/parasitics.tcl

# The view leaves the port driver out: a model written with it counts the
# driving cell into every arc, and the top level adds its own driver. Its
# delays are nominal, since the top level derates the view's arcs itself. The
# functional SDC is read without its set_driving_cell and set_timing_derate
# lines.
set sdc [open constraints/qps_slice_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set sdc_file $build/views/qps_slice_model.sdc
set sdc [open $sdc_file w]
puts $sdc "# written by flow/slice/views.tcl from constraints/qps_slice_func.sdc"
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $sdc

# parasitics of the routed slice, or estimates before the tree
if {[file exists $build/$source.spef]} {
  set ::clock_tree_built 1
  source flow/common/constraints.tcl
  read_spef $build/$source.spef
} else {
  source flow/common/constraints.tcl
  estimate_parasitics -placement
}

# The fast view, which the top level signs hold with, is written from the
# early arrivals (flow/common/timing_model.tcl). The input checks take the
# functional SDC's derates, which the model itself is measured without.
source flow/common/timing_model.tcl
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate}]
regexp -line {^\s*set_timing_derate -late ([0-9.]+) -cell_delay\s*$} [join $lines \n] -> late_derate
set comment "Estimate: the register file has a typical view only. Setup and hold include the [format %.0f [expr {($late_derate - 1) * 100}]]% on-chip variation, clock-to-output takes the user's derate."
write_block_model qps_slice_$corner qps_slice $build/views/qps_slice_$corner.lib $corner ff $derates $comment

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/qps_slice.lef

  # supply pins in pieces
  # The top level's IR analysis loads a block's current at the centre of each
  # of its supply pin shapes. Each M6 strap is written as abutting pieces one
  # M7 pitch long, so that the slice's current enters along its straps as it
  # does through the top's M7 crossings, not at the slice's centre line.
  set strap_pitch 5.4
  set lef [open $build/views/qps_slice.lef]
  set lines [split [read $lef] \n]
  close $lef
  set supply 0
  set layer ""
  set written {}
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$supply && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [expr {max(1, round(($x1 - $x0) / $strap_pitch))}]
      set step [expr {($x1 - $x0) / $pieces}]
      set left $x0
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set right [expr {$piece == $pieces ? $x1 : round(($x0 + $piece * $step) * 1000) / 1000.0}]
        lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
        set left $right
      }
    } else {
      lappend written $line
    }
  }
  set lef [open $build/views/qps_slice.lef w]
  puts -nonewline $lef [join $written \n]
  close $lef
}
