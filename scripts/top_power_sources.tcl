# Prints the [power] sources of signoff/qps_top.toml: points on each bump's
# own M9 straps under its landing.
#   TOP_ODB=build/qps_top/6_final.odb openroad -no_init -exit scripts/top_power_sources.tcl

source flow/top/bumps.tcl
set pitch $bump_pitch
set landing $bump_landing

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die outline and the notch's inside corner
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [expr {[$point x] / double($dbu)}]
    set notch_y [expr {[$point y] / double($dbu)}]
  }
}

# M9 straps of each supply net, as x spans
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

# bumps off the notch
set half [expr {$landing / 2}]
set bumps {}
set columns [bump_rows $width]
set rows [bump_rows $height]
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    if {$x + $half > $notch_x && $y + $half > $notch_y} {
      continue
    }
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
  }
}

# Each bump feeds every strap of its net whose centre line crosses the
# landing, at three points along it.
foreach net {VDD VSS} {
  set sources($net) {}
  set count($net) 0
}
foreach bump $bumps {
  lassign $bump net x y
  set fed 0
  foreach strap $straps($net) {
    lassign $strap left right bottom top
    set centre [expr {($left + $right) / 2}]
    if {abs($centre - $x) > $half || $bottom > $y - $half || $top < $y + $half} {
      continue
    }
    foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
      lappend sources($net) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
    }
    incr fed
  }
  if {!$fed} {
    error "power sources: the $net bump at ($x, $y) lands on no $net strap"
  }
  incr count($net)
}

puts [format "# %d VDD and %d VSS bumps at %.0f um pitch, %.0f um landings" $count(VDD) $count(VSS) $pitch $landing]
foreach net {VDD VSS} {
  puts "sources.$net = \["
  for {set i 0} {$i < [llength $sources($net)]} {incr i 4} {
    puts "  [join [lrange $sources($net) $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
}
