source flow/top/settings.tcl
source flow/common/spares.tcl

read_db $build/3_1_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# spare clusters
# Where global placement puts the top's own logic, and along the chain's
# path round the L's corner:
# - T1 (ingress, ingress queue, dispatcher): a 3 x 3 grid over the area
#   right of slice 0 up to the notch, above slice 2;
# - the channel crossing right of the gap between slices 0 and 1, which
#   holds the reset synchronizer and the foot of the dispatcher;
# - egress: three points in the channel between slice 3 and the right edge,
#   where its registers sit beside slice 3's down side, and one in the
#   channel under the notch, on the way to the m_axis pins;
# - the chain: three points in the left channel, beside slice 0's down side,
#   at the turn between slices 0 and 1 and beside slice 1's up side, and one
#   in each channel between slices 1, 2 and 3.
# A point on a register file moves to the nearest free row.
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [expr {[$point x] / double($dbu)}]
    set notch_y [expr {[$point y] / double($dbu)}]
  }
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# slices by place: 0 upper left, 1 lower left, 2 and 3 along the bottom arm
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qps_slice"} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[lindex $bounds 1] > $notch_y / 2} {
    set upper $bounds
  } else {
    lappend lower $bounds
  }
}
set lower [lsort -real -index 0 $lower]
if {![info exists upper] || [llength $lower] != 3} {
  error "spares: expected one upper and three lower slices"
}
lassign $upper s0_x0 s0_y0 s0_x1 s0_y1
lassign [lindex $lower 0] s1_x0 s1_y0 s1_x1 s1_y1
lassign [lindex $lower 1] s2_x0 s2_y0 s2_x1 s2_y1
lassign [lindex $lower 2] s3_x0 s3_y0 s3_x1 s3_y1

set points {}
set t1_x0 [expr {$s0_x1}]
set t1_y0 [expr {$s0_y0}]
set t1_dx [expr {($notch_x - $t1_x0) / 3}]
set t1_dy [expr {($core_top - $t1_y0) / 3}]
for {set j 0} {$j < 3} {incr j} {
  for {set i 0} {$i < 3} {incr i} {
    lappend points [list "T1 $i,$j" [expr {$t1_x0 + ($i + 0.5) * $t1_dx}] [expr {$t1_y0 + ($j + 0.5) * $t1_dy}]]
  }
}
set turn_y [expr {($s1_y1 + $s0_y0) / 2}]
lappend points [list "crossing" [expr {($s0_x1 + $s2_x0) / 2}] $turn_y]
set egress_x [expr {($s3_x1 + $core_right) / 2}]
set egress_dy [expr {($s3_y1 - $s3_y0) / 3}]
for {set i 0} {$i < 3} {incr i} {
  lappend points [list "egress $i" $egress_x [expr {$s3_y0 + ($i + 0.5) * $egress_dy}]]
}
lappend points [list "egress pins" [expr {($notch_x + $core_right) / 2}] [expr {($s3_y1 + $notch_y) / 2}]]
set left_x [expr {($core_left + $s0_x0) / 2}]
lappend points [list "chain slice 0" $left_x [expr {($s0_y0 + $s0_y1) / 2}]]
lappend points [list "chain turn" $left_x $turn_y]
lappend points [list "chain slice 1" $left_x [expr {($s1_y0 + $s1_y1) / 2}]]
lappend points [list "chain 1-2" [expr {($s1_x1 + $s2_x0) / 2}] [expr {($s1_y0 + $s1_y1) / 2}]]
lappend points [list "chain 2-3" [expr {($s2_x1 + $s3_x0) / 2}] [expr {($s2_y0 + $s2_y1) / 2}]]

set placed [spare_place $block $points $clock_net 10.0]
puts [format "spares: %d clusters" [llength $placed]]

write_db $build/3_1_spares.odb
