source flow/top/settings.tcl

read_db $build/4_1_cts.odb
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl

# Port delays count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again with the tree in place, and after the wire
# estimate, which moves the mean by about 9 ps at FF.
estimate_parasitics -placement
set ::clock_tree_built 1
set sdc_file $::env(TOP_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# scan_en stays free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# setup and hold at both corners
# Hold repair takes about 2,500 buffers, over the resizer's default limit of
# 20% of the top's instances. Most go to the input ports, whose hold budget
# of 0 ps is charged with the derate of the whole register tree, and to the
# queue register files' inputs, whose model asks for 50 ps of hold.
repair_design -max_wire_length 100
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
  -max_buffer_percent 40

# legal placement
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose

write_db $build/4_2_cts_repair.odb
