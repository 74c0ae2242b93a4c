# Prints the [power] sources of signoff/qps_slice.toml: the points where the
# top level's M7 straps cross the slice's M6 supply pins.
#   SLICE_ODB=build/qps_slice/6_final.odb openroad -no_init -exit scripts/slice_power_sources.tcl

# top grid's M7 straps over the slices (flow/top/grid.tcl): a VDD and a VSS
# strap in every pitch, the VSS strap one width and one spacing right of VDD
set pitch 5.4
set strap_width 0.544
set strap_spacing 0.544
set step 0.054

read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M6 pins of each supply net
set pins {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        dict lappend pins $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
}

proc crossings {left right first pitch} {
  set found {}
  set x [expr {$first - ceil(($first - $left) / $pitch) * $pitch}]
  for {} {$x <= $right} {set x [expr {$x + $pitch}]} {
    if {$x >= $left} {
      lappend found $x
    }
  }
  return $found
}

# Where the top level puts the slice decides the straps' phase. The phase
# taken is the one that leaves the longest length of pin away from its
# nearest crossing, so the points hold for any placement.
set offsets [dict create VDD 0.0 VSS [expr {$strap_width + $strap_spacing}]]
set worst_phase 0.0
set worst_reach -1.0
for {set index 0} {$index < round($pitch / $step)} {incr index} {
  set phase [expr {$index * $step}]
  set reach 0.0
  dict for {net boxes} $pins {
    foreach box $boxes {
      lassign $box left right
      set xs [crossings $left $right [expr {$left + $phase + [dict get $offsets $net]}] $pitch]
      if {![llength $xs]} {
        set reach $pitch
        continue
      }
      set reach [expr {max($reach, [lindex $xs 0] - $left, $right - [lindex $xs end], ([llength $xs] > 1 ? $pitch / 2 : 0))}]
    }
  }
  if {$reach > $worst_reach + 1e-6} {
    set worst_reach $reach
    set worst_phase $phase
  }
}

puts [format "# M7 pitch %.1f um, first VDD strap %.3f um right of the pins' left end, farthest pin point %.2f um from a crossing" \
  $pitch $worst_phase $worst_reach]
# Lines stay short: openroad garbles its standard output in long ones.
dict for {net boxes} $pins {
  set points {}
  foreach box [lsort -real -index 2 $boxes] {
    lassign $box left right y
    foreach x [crossings $left $right [expr {$left + $worst_phase + [dict get $offsets $net]}] $pitch] {
      lappend points [format {["M6", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
}
