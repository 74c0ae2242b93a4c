source flow/slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/3_2_spares.odb
source flow/common/libraries.tcl
source flow/common/parasitics.tcl
set sdc_file $::env(SLICE_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# electrical repair and setup, with ideal clocks
# Every port that switches gets a buffer of its own beside the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_3_place.odb
