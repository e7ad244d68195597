# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test inputs
# scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]
# test mode is high while shifting
set_case_analysis 1 [get_ports test_mode]

# environment
set slice_inputs [get_ports -filter "direction == input && name != clk"]
set slice_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 $slice_outputs

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# spine interface
# The spine takes 60% of the shift period on the maximum side. The minimum is that of the
# functional mode, since both modes share the clock tree and the functional paths are timed in
# shift too.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set_input_delay {*}$spine -max 6000 $slice_inputs
set_input_delay {*}$spine -min 0 $slice_inputs
set_output_delay {*}$spine -max 6000 $slice_outputs
set_output_delay {*}$spine -min 0 $slice_outputs

# request, credit, configuration, reset and acknowledgment inputs
set_input_delay {*}$spine -min -50 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$spine -min -40 [get_ports rsp_credit]
set_input_delay {*}$spine -min 0 [get_ports inv_credit]
set_input_delay {*}$spine -min -20 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$spine -min -40 [get_ports rst_n]
set_input_delay {*}$spine -min -20 [get_ports {ack_valid ack_data[*]}]

# scan inputs, from the top's own scan ports
set_input_delay {*}$spine -min 0 [get_ports {scan_in[*]}]

# request credit, responses, error events and status
set_output_delay {*}$spine -min 0 [get_ports req_credit]
set_output_delay {*}$spine -min -40 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$spine -min -20 [get_ports {inv_valid inv_data[*]}]
set_output_delay {*}$spine -min -20 [get_ports {err_*}]
set_output_delay {*}$spine -min -20 [get_ports {init_done inject_armed}]
