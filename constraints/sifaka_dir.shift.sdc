# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# test inputs
# scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]
# test mode is high while shifting
set_case_analysis 1 [get_ports test_mode]

# environment
set request_ports [get_ports {req_valid req_data[*] req_ready rsp_valid rsp_data[*] rsp_ready}]
set recall_ports [get_ports {inv_valid inv_data[*] inv_credit ack_valid ack_data[*] ack_ready}]
set apb_ports [get_ports {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# request and response, south edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports -filter "direction == input" $request_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $request_ports]
set_output_delay {*}$core -max 4000 [get_ports -filter "direction == output" $request_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $request_ports]

# invalidation and acknowledgment, north edge
set_input_delay {*}$core -max 4000 [get_ports -filter "direction == input" $recall_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $recall_ports]
set_output_delay {*}$core -max 4000 [get_ports -filter "direction == output" $recall_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $recall_ports]

# apb, west edge
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" $apb_ports]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" $apb_ports]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" $apb_ports]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" $apb_ports]

# scan ports
# The APB block's flops form the last chain (scan_in[73] to scan_out[73]), because the stitch
# orders the clock domains by name and pclk needs one chain, so those two ports count from pclk.
set core_scan_in [get_ports -filter "name != scan_in\[73\]" {scan_in[*]}]
set core_scan_out [get_ports -filter "name != scan_out\[73\]" {scan_out[*]}]
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[73]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[73]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[73]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[73]}]

# resets
# rst_n is asynchronous and its only load is the d input of the core reset synchronizer's first
# stage at the south end, so it is bounded to one shift period without hold
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, the synchronizer's second stage takes the metastability
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and lands on the apb reset synchronizer, so it is bounded to one apb period without hold
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold check, its synchronizer takes care of metastability
set_false_path -hold -from [get_ports presetn]

# apb crossings
# Every chain holds the flops of one clock, so no shift path crosses between clk and pclk. The
# functional crossings keep the handshake's bound of the functional constraints, here one shift
# period, and no hold check between the two clocks, since the data pins that they reach are not
# selected while scan_en is high.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
