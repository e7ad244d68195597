# floorplan
set utilization 0.56
set macro_master fakeram_256x128
set channel_width 14.0
set macro_halo 2.0
set repair_allowance 0.075
# die height fixed at RTL freeze
set frozen_die_height 178.992

# pins
set pin_layer M4
set pin_pitch 0.096
set pin_margin 1.0

# routing
set min_signal_layer M2
set max_signal_layer M5
set min_clock_layer M4

# scan
set chain_limit 1000
set sync_first_stage {stage1_q}

# macro slots
# Returns the bank (0 even, 1 odd) and the column pair of a fakeram instance from its name.
proc macro_slot {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_bank\[(\d)\]\.g_pair\[(\d)\]} $name -> bank pair]} {
    return [list $bank $pair]
  }
  error "no bank and pair in macro name $name"
}

# pin order along the east edge, south to north
set pin_groups {
  {req_valid req_data* req_credit rsp_valid rsp_data* rsp_credit}
  {clk rst_n slice_id* init_done inject_* cfg_valid cfg_data* err_* scan_en test_mode scan_in* scan_out*}
  {inv_valid inv_data* inv_credit ack_valid ack_data*}
}
