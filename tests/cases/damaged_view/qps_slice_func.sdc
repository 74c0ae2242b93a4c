# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is tied low in functional operation, so the scan multiplexers and the
# clock gates' test enable take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the stall store macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# upstream interface
set up_inputs [get_ports {up_vaild up_meta[*] up_data[*]}]
set_input_delay {*}$outside -max 600 $up_inputs
set_input_delay {*}$outside -min 0 $up_inputs
set_output_delay {*}$outside -max 600 [get_ports {up_stall[*]}]
set_output_delay {*}$outside -min 0 [get_ports {up_stall[*]}]

# downstream interface
set dn_outputs [get_ports {dn_valid dn_meta[*] dn_data[*]}]
set_output_delay {*}$outside -max 600 $dn_outputs
set_output_delay {*}$outside -min 0 $dn_outputs
set_input_delay {*}$outside -max 600 [get_ports {dn_stall[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dn_stall[*]}]

# reset and strap
set control_inputs [get_ports {rst_n module_id[*]}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan chain ports
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
