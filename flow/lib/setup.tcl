# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set lib_dir [file join $platform_dir lib NLDM]

# Synthesis maps to L and SL, and to R for the clock gates only. Repair may
# use all three flavours.
set vt_flavours {R L SL}
set lib_groups {AO INVBUF OA SIMPLE SEQ}

# Corner name and the Liberty tag of each; only the slow corner is loaded before the tree
set flow_corners {ss}
array set corner_tag {ss SS tt TT ff FF}

set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}

proc flow_cell_lefs {} {
  global platform_dir vt_flavours
  set lefs {}
  foreach vt $vt_flavours {
    lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $lefs
}

# MEMORIES
# The level's memory masters, in the order of its design file. Make reads
# them from there and passes them as FLOW_MEMORIES; no script names one.
proc flow_memories {} {
  if {![info exists ::env(FLOW_MEMORIES)] || [string trim $::env(FLOW_MEMORIES)] eq ""} {
    error "FLOW_MEMORIES is not set: make passes the memories that the level's design file names"
  }
  return $::env(FLOW_MEMORIES)
}

# The master of a family (fakeram*, fakeregfile*) among the level's memories,
# which must hold exactly one of it
proc flow_memory_of {family} {
  set found [lsearch -all -inline -glob [flow_memories] $family]
  if {[llength $found] != 1} {
    error "expected one memory of the family $family among the level's memories ([flow_memories]), found [llength $found]"
  }
  return [lindex $found 0]
}

proc flow_read_lefs {macro_masters} {
  global tech_lef platform_dir
  read_lef $tech_lef
  foreach lef [flow_cell_lefs] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
}

# MEMORY VIEWS
# The kit times the memories at typical only. The slow and fast corners read
# the views that make memory-views derives from it; MEMORY_VIEWS=typical gives
# the kit's typical view at every corner, the model of releases 1.0 to 1.4.
set memory_views build/memory
if {[info exists ::env(MEMORY_VIEWS)] && $::env(MEMORY_VIEWS) ne ""} {
  set memory_views $::env(MEMORY_VIEWS)
}
array set memory_view_role {ss slow ff fast}

proc flow_macro_lib {master corner} {
  global lib_dir memory_views memory_view_role
  if {$corner eq "tt" || $memory_views eq "typical"} {
    return [file join $lib_dir $master.lib]
  }
  set view [file join $memory_views ${master}_$memory_view_role($corner).lib]
  if {![file exists $view]} {
    error "no $memory_view_role($corner) view of $master in $memory_views (make memory-views)"
  }
  return $view
}

proc flow_read_libraries {macro_masters} {
  global lib_dir vt_flavours lib_groups flow_corners corner_tag
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
  }
  foreach corner $flow_corners {
    set corner_option {}
    if {[llength $flow_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    set tag $corner_tag($corner)
    foreach vt $vt_flavours {
      foreach group $lib_groups {
        set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
        if {[llength $files] == 0} {
          error "no Liberty file for $group ${vt}VT $tag in $lib_dir"
        }
        # Two releases of some groups ship side by side: take the oldest, as the platform does
        read_liberty {*}$corner_option [lindex [lsort $files] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$corner_option [flow_macro_lib $master $corner]
    }
  }
}

# WIRE FIGURES
# The figures that the flow's wire estimates and its extraction use, for
# every stage and every script that times on them (run wires-1.7). The
# platform's RC settings give per-layer figures that the estimates alone
# use; on release 1.6's layouts they read the clk tree up to 34 ps late
# against the extraction on global routes and up to 20 ps late on placement,
# and no set of per-layer figures brought both within 3 ps (clock trunks on
# double spacing, the global router's trunks on M4 and M5 where the
# detailed router takes M6 and M7, leaves priced by the signal wire). The
# estimates therefore foretell the extraction from its own rules and cut
# resistances, where the router can (flow_estimate_from_rules, one of the
# router's hooks); the platform's figures stay beneath for any that cannot.
#   flow_extraction_rules  the extraction rules, in the platform's folder
#   flow_cut_resistances   ohm a cut; the technology LEF gives the cuts none,
#                          and these are the platform's via figures, which
#                          sign-off's extraction takes too
#   flow_layer_figures     ohm/um of layers that the platform leaves without
#                          resistance (the supply straps), from the rules
set flow_extraction_rules rcx_patterns.rules
set flow_cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set flow_layer_figures {M8 8.4 M9 8.9}

proc flow_set_cut_resistances {} {
  global flow_cut_resistances
  set tech [ord::get_db_tech]
  dict for {cut ohm} $flow_cut_resistances {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "cut resistance given for an unknown layer $cut"
    }
    $layer setResistance $ohm
  }
}

# RC: applied after the technology is read (read_db), before any timing.
proc flow_set_rc {} {
  flow_set_figures
  flow_set_cut_resistances
  flow_estimate_on_rules
}

# The per-layer figures: the platform's, and the supply layers' resistances
proc flow_set_figures {} {
  global platform_dir flow_layer_figures
  source [file join $platform_dir setRC.tcl]
  dict for {layer ohm_um} $flow_layer_figures {
    set_layer_rc -layer $layer -resistance [expr {$ohm_um / 1000.0}]
  }
}

# The estimates foretell the extraction from its rules, where the router can
proc flow_estimate_on_rules {} {
  global platform_dir flow_extraction_rules
  set rules [file join $platform_dir $flow_extraction_rules]
  if {![file exists $rules]} {
    error "no extraction rules $rules"
  }
  flow_estimate_from_rules $rules
}

# EXTRACTION
# The cuts carry the library's resistances (flow_set_rc); without them the
# clock arrivals came out about 10 ps early against the sign-off extraction.
proc flow_extract {spef_file} {
  global platform_dir flow_extraction_rules
  flow_set_cut_resistances
  extract_parasitics -ext_model_file [file join $platform_dir $flow_extraction_rules]
  write_spef $spef_file
  read_spef $spef_file
}

# Cells that repair may not add: the smallest sizes, which the platform bars
# for congestion, and every flop that has no scan twin.
proc flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICGx*DC_*}
}

# The padding is no part of the database, so every stage that places sets it
proc flow_padding {} {
  set_placement_padding -masters $::adder_padding_masters \
    -left $::adder_padding_sites -right $::adder_padding_sites
}

# CONSTRAINTS
# Every object query in the constraints must match something. The queries are
# wrapped while the file is read, so that a stale name stops the flow instead
# of dropping a constraint with a warning.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# PORT REFERENCE
# Sign-off times each corner in a session of its own, and there the port
# budgets count from the register nearest the mean clock arrival of that
# corner. With both corners loaded, the constraints' helper picks one register
# for both, and its FF arrival put the flow's port hold up to 13 ps above
# sign-off's. In such a session the flow takes the register that sign-off takes
# at FF, where hold is judged; a session with one corner keeps the helper's own.
set flow_reference_corner ff

proc flow_port_reference {clock} {
  global flow_reference_corner
  if {[info commands ::clock_arrival::sinks] eq "" || [info commands ::clock_arrival::mean] eq ""} {
    error "the constraints' clock-arrival helper has no sink list in this tool"
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] == 0} {
    return [list -clock $clock]
  }
  set corner $flow_reference_corner
  if {[dict size $found] == 1} {
    set corner [lindex [dict keys $found] 0]
  }
  if {![dict exists $found $corner]} {
    error "no clock arrivals of $clock at corner $corner"
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

proc flow_read_sdc {sdc_file} {
  global sdc_queries
  foreach query $sdc_queries {
    rename $query flow_sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list flow_sdc_QUERY {*}$args]]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }

  # The helper defines at_mean_arrival each time the constraints source it
  rename source flow_sdc_source
  proc source {args} {
    set status [catch {uplevel 1 [list flow_sdc_source {*}$args]} result options]
    if {[info commands at_mean_arrival] ne "" && [info procs at_mean_arrival] ne "" &&
        [string trim [info body at_mean_arrival]] ne {return [flow_port_reference $clock]}} {
      rename at_mean_arrival {}
      proc at_mean_arrival {clock} {return [flow_port_reference $clock]}
    }
    return -options $options $result
  }

  set status [catch {read_sdc $sdc_file} message]
  rename source {}
  rename flow_sdc_source source
  foreach query $sdc_queries {
    rename $query {}
    rename flow_sdc_$query $query
  }
  if {$status} {
    error "reading $sdc_file: $message"
  }
}

# HOLD REPAIR
# Repairs the ends whose hold slack is under the margin, in ps. The router's
# hooks may replace this with its own form of the same repair.
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# WIRE ESTIMATES FROM THE RULES
# A router whose estimates can foretell extraction from its rules file does
# so in its hook of this name; without one, its estimates keep the
# platform's per-layer figures, and the wire study (make wire-study) shows
# how far these miss.
proc flow_estimate_from_rules {rules} {
  puts "flow: this router's estimates keep the platform's per-layer figures"
}

# The estimates on the per-layer figures alone, until the next
# flow_estimate_on_rules: figures given again after the rules replace them.
# The tree stage builds its tree on them.
proc flow_estimate_from_figures {} {
  flow_set_figures
}

# ROUTER HOOKS
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
