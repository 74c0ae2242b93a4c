# bump array
# The chip's bumps stand at a 50 um pitch. The array is centred on the die,
# and a bump exists wherever its 16 um landing lies on the M8 and M9 mesh,
# which ends 1 um inside the die, and off the notch. Bumps alternate between
# VDD and VSS in both directions.
set bump_pitch 50.0
set bump_landing 16.0
set bump_margin 1.5

proc bump_rows {length} {
  global bump_pitch bump_landing bump_margin
  set count [expr {int(floor(($length - 2 * $bump_margin - $bump_landing) / $bump_pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $bump_pitch) / 2}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $bump_pitch}]
  }
  return $positions
}
