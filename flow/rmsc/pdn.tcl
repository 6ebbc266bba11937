# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 straps carry the supply in from above and are the block's supply
# pins; signals keep to M7 and below.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $supply_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $supply_strap_pitch -offset $supply_strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the deck: V6 and
# V7 need a 78 nm pitch, V8 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars; the core's M5 straps cross them.
set macro_halos [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {$line_buffer_strap_pitch eq ""} {
  define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $ram_master $regfile_master] -halo $macro_halos
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $ram_master] -halo $macro_halos
  add_pdn_connect -grid macros -layers {M4 M5}

  # The drop peaks at the line buffers, whose narrow supply bars meet a
  # core M5 strap only every 5.4 um. Their own M5 straps cross the bars
  # at a finer pitch.
  define_pdn_grid -name line_buffers -voltage_domains CORE -macro -cells [list $regfile_master] \
    -halo $macro_halos
  add_pdn_stripe -grid line_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch $line_buffer_strap_pitch \
    -offset 0.3
  add_pdn_connect -grid line_buffers -layers {M4 M5}
  add_pdn_connect -grid line_buffers -layers {M5 M6}
}

pdngen
