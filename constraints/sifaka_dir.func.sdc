# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# test inputs
# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]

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
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" $request_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $request_ports]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" $request_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $request_ports]

# invalidation and acknowledgment, north edge
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" $recall_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $recall_ports]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" $recall_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $recall_ports]

# apb, west edge
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" $apb_ports]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" $apb_ports]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" $apb_ports]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" $apb_ports]

# scan ports, quiet in functional operation
set_input_delay {*}$core -max 450 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_out carries chain data only while scan_en is high in shift mode, and nothing samples it in
# functional operation, so its functional setup check from clk is cut; its hold check stays, and
# the pclk chain keeps the crossing bound below
set_false_path -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
# scan_in reaches only the scan inputs of the chains' first flops, which ignore it while scan_en is
# low, so its functional setup check to clk is cut too; its hold check stays, and the pclk chain
# keeps the crossing bound below
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks clk]

# resets
# rst_n is asynchronous and its only load is the d input of the core reset synchronizer's first
# stage at the south end, so it is bounded to one core period without hold
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, the synchronizer's second stage takes the metastability
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and lands on the apb reset synchronizer, so it is bounded to one apb period without hold
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold check, its synchronizer takes care of metastability
set_false_path -hold -from [get_ports presetn]

# apb crossings
# configuration crosses from pclk to clk on a four-phase handshake with two-stage synchronizers,
# so the held data needs only to arrive within one core period of its request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between unrelated clocks on the handshake
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the pclk scan chain ends on a scan_out port timed from clk, and its data matter only in shift
# mode, where both clocks run at 10 ns, so that crossing is bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_ports {scan_out[*]}]
# scan_in reaches the pclk chain's first flop, whose scan input matters only in shift mode, so
# that crossing is bounded to one shift period too. Its input delay counts from the clock tree's
# mean arrival, which a bound of one core period would spend on the tree alone.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks pclk]
# status crosses from clk to pclk on the same kind of handshake, bounded the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between unrelated clocks on the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
