# floorplan
set slice_master dir_slice
set spine_width 36.0
set row_channel 8.0
set placement_grid 0.432

# slice slots
# Slice s sits in row s/2 and column s mod 2, the west column in R0 and the east one in MY, so
# both columns face the spine with their pins.
proc slice_number {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {(\d+)\D*$} $name -> number]} {
    return $number
  }
  error "no slice number in $name"
}

# pins
set south_pins {clk rst_n req_valid req_data* req_ready rsp_valid rsp_data* rsp_ready}
set north_pins {inv_valid inv_data* inv_credit ack_valid ack_data* ack_ready}
set west_pins {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en test_mode scan_in* scan_out*}
set west_span 160.0

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
