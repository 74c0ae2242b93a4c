source flow/top/settings.tcl

read_db $build/3_1_spares.odb
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl
set sdc_file $::env(TOP_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The flow leaves scan_en free. Held low, its net would carry no timing, and
# neither buffer_ports nor repair_design would drive it. The sign-off modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# electrical repair
# Wires are cut at 100 um. With the ports' slew limit alone, repair_design left
# the wires of up to 220 um from the egress to its pins with 670 ps edges.
estimate_parasitics -placement
repair_design -max_wire_length 100

# setup on a legal placement, with ideal clocks; hold waits for the tree
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

write_db $build/3_2_repair.odb
