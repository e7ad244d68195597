# floorplan
set slice_master dir_slice
set spine_width 36.0
set row_channel 8.0
set placement_grid 0.432
set spine_rail_gap 1.0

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
# the channels, counted from the south, whose west half holds the APB and test pins and their
# port buffers and repeaters, the APB pins in the first
set west_channels {0 1}

proc matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# scan
set chain_limit 1000
set sync_first_stage {stage1_q}

# ready and valid outputs
# Each of the four is the AND of its register and its end's copy of the core reset. They and rst_n
# keep their places on the spine's centre line, so that the pin map does not move.
set gated_outputs {req_ready rsp_valid ack_ready inv_valid}

# scan enable at the shift pace
# The flow leaves scan_en free, and its input delay counts from clk, so the bound on crossings
# from clk to pclk would hold it to one core period at the APB block's scan flops. scan_en changes
# only between shift and capture, at the 10 ns shift pace, and gets that bound there too.
proc scan_enable_pace {} {
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]
}

# spine stations
# The registers of each station are held to a band of the spine, so that the ports' logic stands
# at the ports and the mid station in the channel between rows 1 and 2. Each band is named with
# its extent in um and the registers and clock gates that it holds. The response queues' bodies
# stay free: they are one full cycle from both their slice and their head register.
set stations {
  south {0 80} {
    u_spine.u_request.* u_spine.u_errors.* u_spine.u_apb.* u_spine.u_reset_sync.* u_spine.reset_south_q*
    u_spine.u_config_gate.* u_spine.config_* u_spine.slice_reset* u_spine.u_response.u_* u_spine.u_response.output*
    u_spine.u_response.skid* u_spine.u_response.slice_credit* u_spine.u_response.g_queue*.u_queue.head*
    u_spine.u_response.g_queue*.u_queue.nonempty* u_spine.u_response.g_queue*.u_queue.u_head_gate*
  }
  mid {-40 40} {
    u_spine.u_mid.*
  }
  north {-80 0} {
    u_spine.u_invalidation.* u_spine.u_ack.* u_spine.north_reset_n*
  }
}

# core reset carry
# The synchronizer at the south end, the south end's two copies, the mid station's relay and own
# copy, and the north end's copy, by station. Each register must end placement inside its
# station's band, because the relay segments and the pin gates are timed from there.
set reset_carry {
  south {u_spine.u_reset_sync.* u_spine.reset_south_q*}
  mid {u_spine.u_mid.reset_chain_out* u_spine.u_mid.reset_local_q*}
  north {u_spine.north_reset_n*}
}

# lower and upper edge of a station's band in dbu, once the slices are placed
# The south band counts up from the south edge, the mid band from the middle of the channel
# between rows 1 and 2, and the north band down from the north edge.
proc station_band {station} {
  global stations slice_master
  set block [ord::get_db_block]
  set slice_height [[[ord::get_db] findMaster $slice_master] getHeight]
  set row_1 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master && [slice_number [$inst getName]] == 2} {
      set row_1 [lindex [$inst getLocation] 1]
    }
  }
  if {$row_1 eq ""} {
    error "station_band: no slice 2 placed"
  }
  set base [dict get [list south 0 mid [expr {$row_1 + $slice_height + ($row_1 - $slice_height) / 2}] \
    north [[$block getDieArea] yMax]] $station]
  foreach {name extent patterns} $stations {
    if {$name eq $station} {
      lassign $extent low high
      return [list [expr {$base + int(round($low * 1e3))}] [expr {$base + int(round($high * 1e3))}]]
    }
  }
  error "station_band: no station $station"
}
