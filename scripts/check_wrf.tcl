source [file join [file dirname [file dirname [file normalize [info script]]]] flow rmsc setup.tcl]

# INPUTS
# The routed database with the slow corner's parasitics of a sign-off run.
# CHECK_FIGURES asks for the full figures of the register-file report as
# well, which need the fast corner's parasitics (CHECK_FF_SPEF).
foreach name {CHECK_DB CHECK_SPEF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_wrf: $name is not set"
  }
}
set figures_file ""
if {[info exists ::env(CHECK_FIGURES)]} {
  set figures_file $::env(CHECK_FIGURES)
}
set input_files [list $::env(CHECK_DB) $::env(CHECK_SPEF)]
if {$figures_file ne ""} {
  if {![info exists ::env(CHECK_FF_SPEF)] || $::env(CHECK_FF_SPEF) eq ""} {
    error "check_wrf: CHECK_FF_SPEF is not set"
  }
  lappend input_files $::env(CHECK_FF_SPEF)
}
foreach file_name $input_files {
  if {![file exists $file_name]} {
    error "check_wrf: $file_name is missing"
  }
}
set unit u_wrf
set consumers $wrf_consumers
set scan_pins {SI SE}

set flow_corners {ss}
if {$figures_file ne ""} {
  lappend flow_corners ff
}
flow_read_libraries $macro_masters
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
if {$figures_file eq ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  read_spef -corner ss $::env(CHECK_SPEF)
  read_spef -corner ff $::env(CHECK_FF_SPEF)
}

proc scene {corner} {
  if {[llength $::flow_corners] > 1} {
    return [list -scenes $corner]
  }
  return {}
}

set errors {}

# REGISTERS
set block [ord::get_db_block]
set registers [dict create]
set sources {}
foreach cell [all_registers -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  dict set registers $name 1
  if {[string match $unit/* $name]} {
    lappend sources $cell
  }
}

# READ ENDPOINTS
# Data pins outside the file that a path from one of its registers reaches.
# The scan chain also runs from the file into its consumers, which is no
# read path.
proc consumer_of {name} {
  foreach {group pattern} $::consumers {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

set endpoints [dict create]
if {[llength $sources] > 0} {
  foreach path [find_timing_paths -from $sources -path_delay max {*}[scene ss] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    # A chain that ends on a flop of the file reaches its scan output port.
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
      if {![string match scan_out* [get_full_name $pin]]} {
        lappend errors "read path ends at the port [get_full_name $pin]"
      }
      continue
    }
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$db_inst eq "NULL"} {
      lappend errors "read path ends at [get_full_name $pin], which is not a cell of the layout"
      continue
    }
    set inst [$db_inst getName]
    if {[string match $unit/* $inst] || [get_name $pin] in $scan_pins} {
      continue
    }
    set group [consumer_of $inst]
    if {$group eq ""} {
      lappend errors "read path ends at [get_full_name $pin], outside every consumer"
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    dict set endpoints [get_full_name $pin] [list $group $inst [get_name $pin] $cell_name $pin]
  }
}

# READ MUXES
# Each endpoint is traced back through logic to the first cell of the file on
# every branch, which drives one bit of a read port. From these port drivers
# the cone of the muxes runs back to the slot and select registers. Repair
# buffers keep the name that repair gave them, also inside the file.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc sequential {inst} {
  return [expr {[dict exists $::registers [$inst getName]] || [[$inst getMaster] isBlock]}]
}

set port_bits [dict create]
set link_cells [dict create]
set mux_cells [dict create]
set mux_sources [dict create]
set mux_macros {}
dict for {pin_name entry} $endpoints {
  lassign $entry group inst_name term_name
  set stack [list [[$block findInst $inst_name] findITerm $term_name]]
  set visited [dict create]
  set bits {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack iterm]
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[string match $unit/* $name]} {
      lappend bits $name
      dict lappend port_bits $name $group
    } elseif {![sequential $inst]} {
      dict set link_cells $name 1
      lappend stack {*}[input_terms $inst]
    }
  }
  if {[llength $bits] == 0} {
    lappend errors "no read port of $unit drives $pin_name"
  }
}

set stack {}
foreach name [dict keys $port_bits] {
  lappend stack [$block findInst $name]
}
set visited [dict create]
while {[llength $stack] > 0} {
  set stack [lassign $stack inst]
  set name [$inst getName]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  if {[[$inst getMaster] isBlock]} {
    lappend mux_macros $name
  } elseif {[dict exists $registers $name]} {
    dict set mux_sources $name 1
  } else {
    dict set mux_cells $name 1
    foreach iterm [input_terms $inst] {
      set driver [driver_of $iterm]
      if {$driver ne ""} {
        lappend stack [$driver getInst]
      }
    }
  }
}
if {[llength $mux_macros] > 0} {
  lappend errors "the read muxes are fed by macros: [join $mux_macros {, }]"
}

# Slot registers hold the pixels, select registers the one-hot slot addresses
set slot_registers {}
set select_registers {}
set source_kinds [dict create]
foreach name [dict keys $mux_sources] {
  set cell [sta::db_inst_to_sta [$block findInst $name]]
  if {[string match $unit/g_slot*.pair* $name]} {
    lappend slot_registers $cell
    dict set source_kinds [get_full_name $cell] slot
  } elseif {1 in [lmap pattern $wrf_select_registers {string match $unit/$pattern $name}]} {
    lappend select_registers $cell
    dict set source_kinds [get_full_name $cell] select
  } else {
    lappend errors "register $name feeds the read muxes but is neither slot nor select"
  }
}

# PARASITICS
# A stale or foreign parasitics file leaves nets of the read paths without
# wires. The report may escape the brackets of a level, so both spellings of
# a name are looked up.
proc unannotated_drivers {cells} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    error "check_wrf: unexpected parasitic annotation report:\n$text"
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)} $line -> pin] || [string match Found* $pin]} {
      continue
    }
    set inst [file dirname $pin]
    if {[dict exists $cells $inst]} {
      lappend found $pin
    }
  }
  return $found
}

set read_cells [dict create]
foreach name [concat [dict keys $mux_cells] [dict keys $link_cells] [dict keys $mux_sources]] {
  dict set read_cells $name 1
  dict set read_cells [get_full_name [sta::db_inst_to_sta [$block findInst $name]]] 1
}
set unannotated [unannotated_drivers $read_cells]
if {[llength $unannotated] > 0} {
  lappend errors "[llength $unannotated] drivers on the read paths have no parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# AREA
set dbu [$block getDbUnitsPerMicron]
foreach kind {flop mux rest outside} {
  set count($kind) 0
  set area($kind) 0.0
}
set gates 0
set mux_types [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![string match $unit/* $name]} {
    if {([dict exists $mux_cells $name] || [dict exists $link_cells $name])
        && [consumer_of $name] eq ""} {
      incr count(outside)
      set area(outside) [expr {$area(outside) + $cell_area}]
    }
    continue
  }
  if {[dict exists $registers $name]} {
    set kind flop
  } elseif {[dict exists $mux_cells $name]} {
    set kind mux
    dict incr mux_types [$master getName]
  } else {
    set kind rest
    if {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}
set cells [expr {$count(flop) + $count(mux) + $count(rest)}]
set cells_area [expr {$area(flop) + $area(mux) + $area(rest)}]
if {$cells == 0} {
  lappend errors "no cell of $unit in the database"
}

# READ PATHS
# The worst path into every endpoint, from any register of the file and from
# the selects and the slots apart.
proc read_paths {from corner delay} {
  if {[llength $from] == 0 || [dict size $::endpoints] == 0} {
    return {}
  }
  set to [lmap entry [dict values $::endpoints] {lindex $entry 4}]
  return [find_timing_paths -from $from -to $to -path_delay $delay {*}[scene $corner] \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

# A path touches a memory when a pin of its launch clock or data path sits
# on one. The capture clock ends at a flop of a consumer.
proc path_macros {path} {
  set found 0
  foreach pin [[$path path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell ref_name] in $::macro_masters} {
      set found 1
    }
  }
  return $found
}

set worst ""
set setup_paths [read_paths $sources ss max]
foreach path $setup_paths {
  set slack [expr {[$path slack] * 1e12}]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [$path pin]]]
  }
}
if {[llength $setup_paths] == 0} {
  lappend errors "no read path of $unit was timed"
} elseif {[llength $setup_paths] != [dict size $endpoints]} {
  lappend errors "[dict size $endpoints] read endpoints but [llength $setup_paths] timed paths"
}

# FIGURES
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]: $value"
  }
  return "{[join $members {, }]}"
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc path_record {path corner} {
  set start_pin [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start_pin]
  foreach pin [get_pins -of_objects $start_cell] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$corner eq "ss"} {
    set launch [get_property $clock_pin arrival_max_rise]
  } else {
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
    lappend stages [json_list [list [json_string [get_full_name $pin]] [json_string $master] \
                                 [format %.2f [get_property $point arrival]]]]
  }
  set start_name [get_full_name $start_cell]
  return [json_object [list \
    start [json_string $start_name] \
    start_kind [json_string [dict get $::source_kinds $start_name]] \
    end [json_string [get_full_name [$path pin]]] \
    launch [format %.2f $launch] \
    arrival [format %.2f [get_property $path arrival]] \
    required [format %.2f [get_property $path required]] \
    slack [ps [$path slack]] \
    macros [path_macros $path] \
    stages [json_list $stages]]]
}

proc corner_figures {corner delay} {
  set all [read_paths $::sources $corner $delay]
  if {[llength $all] != [dict size $::endpoints]} {
    error "check_wrf: [dict size $::endpoints] read endpoints but [llength $all] paths at $corner"
  }
  set groups [dict create]
  set macro_paths [dict create]
  foreach path $all {
    set group [lindex [dict get $::endpoints [get_full_name [$path pin]]] 0]
    dict lappend groups $group [ps [$path slack]]
    dict incr macro_paths $group [path_macros $path]
  }
  foreach {start from} [list select $::select_registers slot $::slot_registers] {
    foreach path [read_paths $from $corner $delay] {
      set key [list [lindex [dict get $::endpoints [get_full_name [$path pin]]] 0] $start]
      set slack [expr {[$path slack] * 1e12}]
      if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
      }
    }
  }
  set members {}
  foreach {group pattern} $::consumers {
    if {![dict exists $groups $group]} {
      error "check_wrf: no read path into $group at $corner"
    }
    set by_start {}
    foreach start {select slot} {
      set key [list $group $start]
      lappend by_start $start [expr {[info exists worst($key)] ? [format %.2f $worst($key)] : "null"}]
    }
    lappend members $group [json_object [list \
      slacks [json_list [dict get $groups $group]] \
      worst_by_start [json_object $by_start] \
      macro_paths [dict get $macro_paths $group]]]
  }
  return [json_object [list groups [json_object $members] worst [path_record [lindex $all 0] $corner]]]
}

proc write_figures {figures_file} {
  global consumers port_bits endpoints mux_types dbu count area gates slot_registers select_registers
  set group_bits {}
  foreach {group pattern} $consumers {
    set bits 0
    set shared 0
    dict for {name users} $port_bits {
      if {$group in $users} {
        incr bits
        if {[llength [lsort -unique $users]] > 1} {
          incr shared
        }
      }
    }
    set ends 0
    set inputs [dict create]
    dict for {pin_name entry} $endpoints {
      if {[lindex $entry 0] eq $group} {
        incr ends
        dict set inputs [regsub {(\[\d+\])*\$_.*$} [lindex $entry 3] {}] 1
      }
    }
    lappend group_bits $group [json_object [list port_bits $bits shared_bits $shared endpoints $ends \
      registers [json_list [lmap name [lsort [dict keys $inputs]] {json_string $name}]]]]
  }

  set type_list {}
  dict for {master number} $mux_types {
    set cell [[ord::get_db] findMaster $master]
    lappend type_list [json_list [list [json_string $master] $number \
      [format %.4f [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]]]]
  }

  set area_list {}
  foreach kind {flop mux rest outside} {
    lappend area_list $kind [json_list [list $count($kind) [format %.3f $area($kind)]]]
  }

  set channel [open $figures_file w]
  puts $channel [json_object [list \
    database [json_string $::env(CHECK_DB)] \
    spef [json_object [list ss [json_string $::env(CHECK_SPEF)] ff [json_string $::env(CHECK_FF_SPEF)]]] \
    period [format %.2f [get_property [get_clocks clk] period]] \
    cells [json_object $area_list] \
    clock_gates $gates \
    registers [json_object [list slot [llength $slot_registers] select [llength $select_registers]]] \
    mux_types [json_list $type_list] \
    ports [json_object $group_bits] \
    setup [corner_figures ss max] \
    hold [corner_figures ff min]]]
  close $channel
  puts "check_wrf: figures written to $figures_file"
}

# CHECK REPORT
set faults $errors
if {$worst ne "" && [lindex $worst 0] < 0} {
  lappend faults [format "read path to %s misses by %.1f ps" [lindex $worst 1] [expr {-[lindex $worst 0]}]]
}
set report [open $::env(CHECK_REPORT) w]
puts $report [format "cells %d flops %d area_um2 %.1f" $cells $count(flop) $cells_area]
if {$worst ne ""} {
  puts $report [format "read_paths %d worst_slack_ps %.1f at %s" [llength $setup_paths] {*}$worst]
}
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report

# VERDICT
# A missed path is a figure of the report, not a failure of it. Anything
# that leaves the report without its subject is.
if {$figures_file ne ""} {
  if {[llength $errors] > 0} {
    error "check_wrf: [join $errors "; "]"
  }
  write_figures $figures_file
} elseif {[llength $faults] > 0} {
  error "check_wrf: [join $faults "; "]"
} else {
  puts "check_wrf: passed, see $::env(CHECK_REPORT)"
}
