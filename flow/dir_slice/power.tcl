source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 4_taps.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M1 and M2 rails follow the rows, and M5 straps cross the whole slice. The straps are the block's
# supply pins, and over the macros they land on the macros' own M4 stripes.
set rail_width 0.018
set strap_width 0.12
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# no signal wire on M5 over a macro
# A macro's pins are 24 nm squares on M4 at its edge, inside its M4 obstruction. A via from M5
# onto such a pin puts its M4 landing into the obstruction, which the router left as 22 violations
# at the pin edges (runs/slice_route_third.rst). M5 is blocked over each macro and 0.3 um beyond its
# pin edge, so that pins are reached on M4 from the channel. The supply straps are already there.
set blocked_layer [[ord::get_db_tech] findLayer M5]
set reach [expr {int(round(0.3 * 1e3))}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  if {[$inst getOrient] eq "MY"} {
    incr high $reach
  } else {
    incr low -$reach
  }
  odb::dbObstruction_create [ord::get_db_block] $blocked_layer $low [$box yMin] $high [$box yMax]
}

report_stage power
save_stage 5_power.odb
