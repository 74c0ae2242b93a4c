source flow/top/settings.tcl

read_db $build/4_2_cts_repair.odb
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set sdc_file $::env(TOP_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# notch
# The routers work on the die's bounding box, so the pcie controller's notch
# is blocked on every signal layer. The blockage starts 0.05 um beyond the
# notch edges, clear of the pins drawn against them and too narrow for a
# wire.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [$point x]
    set notch_y [$point y]
  }
}
set gap [expr {round(0.05 * $dbu)}]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $gap}] [expr {$notch_y + $gap}] [$die xMax] [$die yMax]
  }
}

# layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first route
# Any overflow stops the stage here, with the congestion map in the report.
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/5_1_congestion.rpt

# repair on routed parasitics
# Slew and capacitance keep a 10% margin here, because extraction after
# detailed routing found four slews over the limit that this estimate had
# passed.
estimate_parasitics -global_routing
repair_design -max_wire_length 100 -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
check_placement -verbose

# antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode, so this
# only confirms that nothing needs repair.
if {[check_antennas -report_file $build/5_1_antennas.rpt] > 0} {
  error "antennas: violations after global routing, see $build/5_1_antennas.rpt"
}

write_db $build/5_1_grt.odb
