source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $flow_threads

# DESIGN AND CONSTRAINTS
# The routed base of the grade, as make rebuilt it. Nothing of the base is
# placed, sized or removed here: spare cells are connected, old pins are
# moved to new nets, and the nets whose pins changed are routed again.
set flow_corners {ss ff}
flow_read_libraries $macro_masters
read_db $base_build_dir/final/$design.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $eco_change

# BASE RECORD
# Every instance with its master, place and orientation, so that the stage
# can show at its end that none of them changed.
proc instance_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $record]
}
set base_record [instance_record]

# NET SIGNATURES
# Pins of every signal net, so that the nets whose pins change can be found
# and their old wires removed.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# SPARES
# Free spares by type: their output pin is on no net.
set spare_types [dict create INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 AOI21 AOI21x1 OAI21 OAI21x1 \
  XOR2 XOR2x1 BUF BUFx2 SDFH SDFHx1]
set spare_output [dict create SDFH QN]
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict for {type base} $spare_types {
    if {[string match ${base}_ASAP7_75t_* $master]} {
      set output [expr {[dict exists $spare_output $type] ? [dict get $spare_output $type] : "Y"}]
      if {[[$inst findITerm $output] getNet] eq "NULL"} {
        dict lappend free $type $name
      }
    }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SIGNALS
proc port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # The port's input buffer, a delay cell where hold repair sized it so,
  # drives the logic
  if {[llength $sinks] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    error "port $port_name drives no single input buffer"
  }
  return [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
}

proc find_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no flop $name in the base"
  }
  return $inst
}

set new_nets [dict create]
set old_d [dict create]

proc signal_net {reference} {
  global new_nets old_d
  if {![regexp {^(QN|PORT|OLD_D|NET):(.+)$} $reference -> kind name]} {
    error "unknown signal $reference"
  }
  switch $kind {
    QN {
      set net [[[find_flop $name] findITerm QN] getNet]
    }
    PORT {
      set net [port_net $name]
    }
    OLD_D {
      if {![dict exists $old_d $name]} {
        error "$name is not rewired, so it has no old D net"
      }
      set net [dict get $old_d $name]
    }
    NET {
      if {![dict exists $new_nets $name]} {
        error "no new net $name"
      }
      set net [dict get $new_nets $name]
    }
  }
  if {$net eq "NULL"} {
    error "$reference is on no net"
  }
  return $net
}

# Where a net's existing pins lie; new cells are not placed yet
proc net_anchor {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      lappend points [inst_centre $inst]
    }
  }
  return $points
}

# NEW NETS
foreach entry [concat $eco_gates $eco_flops] {
  set name [lindex $entry 0]
  set net [odb::dbNet_create $block eco_$name]
  if {$net eq "NULL"} {
    error "net eco_$name exists already"
  }
  dict set new_nets $name $net
}

# OLD D NETS
foreach entry $eco_rewires {
  lassign $entry flop new_d
  set iterm [[find_flop $flop] findITerm D]
  dict set old_d $flop [$iterm getNet]
}

global_route -start_incremental
set before [net_signatures]

# SPARE CHOICE
# Gates are taken in the order listed, each the free spare of its type
# nearest the centre of the existing pins and of the spares already chosen
# that it connects to. The list runs from inputs to outputs.
set chosen [dict create]
set placed_at [dict create]

proc connection_points {pins output_name} {
  global placed_at new_nets
  set points {}
  foreach {pin reference} $pins {
    if {[regexp {^NET:(.+)$} $reference -> name]} {
      if {[dict exists $placed_at $name]} {
        lappend points [dict get $placed_at $name]
      }
    } else {
      set points [concat $points [net_anchor [signal_net $reference]]]
    }
  }
  return $points
}

proc take_spare {type points} {
  global free
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "no free spare of type $type"
  }
  if {[llength $points] == 0} {
    error "no connection point to choose a $type spare by"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set best {}
  foreach name [dict get $free $type] {
    lassign [inst_centre [[ord::get_db_block] findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0] ||
        ($distance == [lindex $best 0] && $name < [lindex $best 1])} {
      set best [list $distance $name]
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] [lindex $best 1]]
  return [list [lindex $best 1] $x $y [lindex $best 0]]
}

# A spare input leaves its tie net before it joins a signal. Spares and
# their ties are dont_touch, which is lifted for the change and set again.
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_protected [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_protected
  }
  $iterm connect $net
  $inst setDoNotTouch $protected
}

# Flops first take their place by their clock's leaf and their D
# connection, so that gates feeding them can aim at them.
set mapping {}
foreach entry $eco_flops {
  lassign $entry name clock_flop d_reference
  set clock_net [[[find_flop $clock_flop] findITerm CLK] getNet]
  set points [list [inst_centre [find_flop $clock_flop]]]
  lassign [take_spare SDFH $points] spare x y distance
  dict set chosen $name $spare
  dict set placed_at $name [inst_centre [$block findInst $spare]]
  lappend mapping [list $name SDFH $spare $distance]
}
foreach entry $eco_gates {
  lassign $entry name type pins
  lassign [take_spare $type [connection_points $pins $name]] spare x y distance
  dict set chosen $name $spare
  dict set placed_at $name [inst_centre [$block findInst $spare]]
  lappend mapping [list $name $type $spare $distance]
}

# CONNECTIONS
foreach entry $eco_gates {
  lassign $entry name type pins
  set inst [$block findInst [dict get $chosen $name]]
  foreach {pin reference} $pins {
    join_net [$inst findITerm $pin] [signal_net $reference]
  }
  join_net [$inst findITerm Y] [dict get $new_nets $name]
}
foreach entry $eco_flops {
  lassign $entry name clock_flop d_reference
  set inst [$block findInst [dict get $chosen $name]]
  join_net [$inst findITerm CLK] [[[find_flop $clock_flop] findITerm CLK] getNet]
  join_net [$inst findITerm D] [signal_net $d_reference]
  join_net [$inst findITerm QN] [dict get $new_nets $name]
}
foreach entry $eco_rewires {
  lassign $entry flop new_d
  join_net [[find_flop $flop] findITerm D] [signal_net $new_d]
}

# SCAN
# The new flops join the aclk chain in metal, ahead of the chain flop
# nearest them, each hop through a spare buffer for its hold. Their scan
# enable is that flop's.
set chain_flop [find_flop $eco_scan_before]
set chain_si [$chain_flop findITerm SI]
set chain_net [$chain_si getNet]

# The chain is found by tracing the scan path back to its input port
proc chain_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 20000} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        error "the scan path reaches port $port"
      }
      return $chain
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    foreach pin {SI A D} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        break
      }
    }
    set net [$input getNet]
  }
  error "no scan input reached from [[$iterm getInst] getName]"
}
set eco_scan_chain [chain_of $chain_si]
set scan_enable_net [[$chain_flop findITerm SE] getNet]
set hop_net $chain_net
set hop 0
foreach entry $eco_flops {
  set name [lindex $entry 0]
  set inst [$block findInst [dict get $chosen $name]]
  join_net [$inst findITerm SI] $hop_net
  join_net [$inst findITerm SE] $scan_enable_net
  set buffer_name scan_hop_$hop
  lassign [take_spare BUF [list [dict get $placed_at $name]]] spare x y distance
  dict set chosen $buffer_name $spare
  lappend mapping [list $buffer_name BUF $spare $distance]
  set buffer [$block findInst $spare]
  join_net [$buffer findITerm A] [dict get $new_nets $name]
  set hop_net [odb::dbNet_create $block eco_$buffer_name]
  join_net [$buffer findITerm Y] $hop_net
  incr hop
}
$chain_si disconnect
$chain_si connect $hop_net

# TIE CELLS
# A tie cell whose spares are all taken keeps its net with no load, since a
# tie cell on no net would count as removed from the base.
set ties_idle 0
foreach inst [$block getInsts] {
  if {![string match spare_tie_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 1} {
      incr ties_idle
    }
  }
}

# ROUTING
set touched {}
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# BASE UNCHANGED
# Masters, places and orientations of every instance against the base.
set faults {}
set after_record [instance_record]
if {[llength $after_record] != [llength $base_record]} {
  lappend faults "instance count changed: [llength $base_record] before, [llength $after_record] after"
}
foreach old $base_record new $after_record {
  if {$old ne $new} {
    lappend faults "changed: $old -> $new"
  }
}
if {[llength $faults] > 0} {
  error "the base changed:\n[join [lrange $faults 0 9] "\n"]"
}

# CHECKS AND REPORTS
flow_check_supplies $stage_dir/supply_check.rpt

set report [open $stage_dir/eco_map.rpt w]
puts $report [format "%-18s %-6s %-24s %12s %12s %9s" function type spare x_um y_um distance]
foreach entry $mapping {
  lassign $entry name type spare distance
  lassign [[$block findInst $spare] getLocation] x y
  puts $report [format "%-18s %-6s %-24s %12.3f %12.3f %9.2f" $name $type $spare \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
}
close $report
set report [open $stage_dir/eco_nets.rpt w]
puts $report "rerouted [llength $touched]"
puts $report "ties_without_load $ties_idle"
foreach name [lsort $touched] {
  puts $report $name
}
close $report

# Spares left by type and by the region of their cluster, for later changes
set channel [open $base_build_dir/place/spares.rpt]
set region_of [dict create]
set cluster_region [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^cluster\s+(\d+)\s+\S+\s+\S+\s+(\S+)} $line -> cluster region]} {
    dict set cluster_region $cluster $region
  } elseif {[regexp {^spare\s+(\S+)\s+\S+\s+\S+\s+\S+\s+\S+\s+cluster\s+(\d+)} $line -> name cluster]} {
    dict set region_of $name $cluster
  }
}
close $channel
set regions [lsort -unique [dict values $cluster_region]]
set report [open $stage_dir/spares_left.rpt w]
puts $report [format "%-6s %6s %s" type total [join [lmap region $regions {format %12s $region}] ""]]
dict for {type names} $free {
  set counts [dict create]
  foreach name $names {
    if {![dict exists $region_of $name]} {
      error "spare $name is not in the base's spare report"
    }
    dict incr counts [dict get $cluster_region [dict get $region_of $name]]
  }
  set row [format "%-6s %6d" $type [llength $names]]
  foreach region $regions {
    append row [format %12d [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]]
  }
  puts $report $row
}
close $report

write_db $stage_dir/$design.odb
set filler_masters {}
foreach vt $vt_flavours {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_def $stage_dir/$design.def
write_verilog -remove_cells $filler_masters $stage_dir/$design.v

# SCAN CHAINS
# The base's chain report, as its tree stage reordered the chains, with the
# aclk chain longer by the new flops
set channel [open $base_build_dir/cts/scan_chains.rpt]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set report [open $stage_dir/scan_chains.rpt w]
set grown 0
foreach line $lines {
  if {[regexp {^chains (\d+) flops (\d+)$} $line -> chains flops]} {
    set line "chains $chains flops [expr {$flops + [llength $eco_flops]}]"
  } elseif {[regexp {^(chain\s+(\d+)\s+\S+\s+\S+\s+flops\s+)(\d+)(.*)$} $line -> head number count tail] &&
            $number == $eco_scan_chain} {
    set line "$head[format %5d [expr {$count + [llength $eco_flops]}]]$tail"
    set grown 1
  }
  puts $report $line
}
close $report
if {!$grown} {
  error "chain $eco_scan_chain is not in the base's chain report"
}

# TIMING ON EXTRACTED WIRES
flow_extract $stage_dir/$design.spef
flow_check_timing_setup $stage_dir/check_setup.rpt
set report [open $stage_dir/eco_timing.rpt w]
puts $report [format "%-44s %10s %10s" endpoint setup_ss hold_ff]
set ends {}
foreach entry $eco_flops {
  lappend ends "[dict get $chosen [lindex $entry 0]]/D" "[dict get $chosen [lindex $entry 0]]/SI"
}
foreach entry $eco_rewires {
  lappend ends "[lindex $entry 0]/D"
}
lappend ends "[$chain_flop getName]/SI"
foreach end $ends {
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    set path_ends [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $end]]
    if {[llength $path_ends] == 0} {
      error "no timed path ends at $end"
    }
    lappend slacks [get_property [lindex $path_ends 0] slack]
  }
  puts $report [format "%-44s %10.2f %10.2f" $end {*}$slacks]
}
close $report
set report [open $stage_dir/summary.rpt w]
puts $report [format "setup %.2f" [sta::worst_slack -max]]
puts $report [format "hold %.2f" [sta::worst_slack -min]]
close $report
