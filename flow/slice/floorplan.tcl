source flow/slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/1_synth.odb

# measured area
# Flip-flops are counted at the size of their scan twins, which replace them
# before placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core is 2 um wider than it is tall, the shape that fits both arms of the
# top level's L. The margin is a whole number of rows and of M4 tracks, so that
# macros flush with the core edge have their pins on track.
# Repair, the clock tree and hold buffers add about 4% to the area by
# placement and 13% by routing, so the core is sized at 50% of the scan
# netlist's area, which lands near 52% placed and 56% routed.
set utilization 0.50
set row_height 0.270
set site_width 0.054
set margin 2.160
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil((sqrt(1.0 + $core_target) - 1.0) / $row_height) * $row_height}]
set core_width [expr {ceil(($core_height + 2.0) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
