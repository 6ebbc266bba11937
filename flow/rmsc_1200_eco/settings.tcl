source [file join $flow_dir rmsc_1200 settings.tcl]

# DESIGN
# The metal-only change of release 1.2, on the routed base of rmsc_1200
set base_build_dir build/rmsc_1200
if {[info exists ::env(ECO_BASE_BUILD)]} {
  set base_build_dir $::env(ECO_BASE_BUILD)
}
if {![info exists ::env(RMSC_BUILD)]} {
  set build_dir build/rmsc_1200_eco
}
set eco_change eco/held_event.tcl
