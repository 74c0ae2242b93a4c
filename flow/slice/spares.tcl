source flow/slice/settings.tcl
source flow/common/spares.tcl
set build $::env(SLICE_BUILD)

read_db $build/3_2_stitched.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# spare clusters
# An 8 x 7 grid over the core, one point at the centre of each of its cells.
# The chains are stitched already, so the spare flip-flops stay out of them.
# A point on the register files moves to the nearest free row, above or
# beside them, and adds no cluster if one already stands within half a pitch.
set columns 8
set rows 7
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $rows}]
set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend points [list "$i,$j" [expr {$x0 + ($i + 0.5) * $pitch_x}] [expr {$y0 + ($j + 0.5) * $pitch_y}]]
  }
}
set placed [spare_place $block $points $clock_net [expr {min($pitch_x, $pitch_y) / 2.0}]]
puts [format "spares: %d clusters, grid pitch %.2f x %.2f um" [llength $placed] $pitch_x $pitch_y]

write_db $build/3_2_spares.odb
