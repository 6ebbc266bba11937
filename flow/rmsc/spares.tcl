# SPARE CELLS
# Clusters of spare gates on a grid over the rows, placed after the first
# global placement. Each cluster sits on the free sites nearest to its grid
# point and is fixed there, with its inputs on tie cells of its own and its
# outputs open, so that a later metal-only change can use it.

# Unit of an instance, from the first unit name in its path
proc spare_unit_of {name} {
  if {[regexp {(?:^|[./])(u_[A-Za-z0-9]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free sites
# Each row keeps the intervals that fixed cells take, sorted by x.
proc spare_rows_read {} {
  global spare_rows spare_taken spare_rows_at
  set block [ord::get_db_block]
  array unset spare_rows
  array unset spare_taken
  array unset spare_rows_at
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spare_rows($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [[$row getSite] getWidth] [$row getOrient]]
    set spare_taken($index) {}
    lappend spare_rows_at([$box yMin]) $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    spare_rows_take $inst
  }
}

proc spare_rows_take {inst} {
  global spare_rows spare_taken spare_rows_at
  set box [$inst getBBox]
  foreach y [array names spare_rows_at] {
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    foreach index $spare_rows_at($y) {
      lassign $spare_rows($index) x0 y0 x1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      lappend spare_taken($index) [list [$box xMin] [$box xMax]]
      set spare_taken($index) [lsort -integer -index 0 $spare_taken($index)]
    }
  }
}

proc spare_on_rows {x y} {
  global spare_rows
  foreach index [array names spare_rows] {
    lassign $spare_rows($index) x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The legal place of a cell of the given width nearest to a point, searched
# over the rows within reach of it: {row x cost}, or {} where none is free.
proc spare_site_near {width x y reach} {
  global spare_rows spare_taken
  set best {}
  foreach index [lsort -integer [array names spare_rows]] {
    lassign $spare_rows($index) x0 y0 x1 y1 site
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set start $x0
    set gaps {}
    foreach taken $spare_taken($index) {
      lassign $taken from to
      if {$from > $start} {
        lappend gaps [list $start $from]
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $x1} {
      lappend gaps [list $start $x1]
    }
    foreach gap $gaps {
      lassign $gap from to
      set ideal [expr {min(max($x - $width / 2, $from), $to - $width)}]
      set place [expr {$x0 + (($ideal - $x0 + $site - 1) / $site) * $site}]
      if {$place + $width > $to} {
        set place [expr {$x0 + (($to - $width - $x0) / $site) * $site}]
      }
      if {$place < $from} {
        continue
      }
      set cost [expr {abs($place + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $index $place $cost]
      }
    }
  }
  return $best
}

proc spare_new {master_name name x y reach} {
  global spare_rows
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  set site [spare_site_near [$master getWidth] $x $y $reach]
  if {$site eq ""} {
    error "no free sites for $name ($master_name) near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $site index place
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex $spare_rows($index) 5]
  $inst setLocation $place [lindex $spare_rows($index) 1]
  $inst setPlacementStatus FIRM
  spare_rows_take $inst
  return $inst
}

# GRID
# Grid points lie at the centres of tiles of about the given pitch. A tile
# where the control units hold at least spare_dense_share of the cells is
# split in four, as is every tile that may hold a point within
# spare_near_distance of the near unit's centroid; such points take the near
# mix. Points off the rows (macros and their halos) are dropped.
proc spare_cells {} {
  global spare_control_units spare_near_unit
  set block [ord::get_db_block]
  set cells {}
  set near_x 0
  set near_y 0
  set near_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [spare_center $inst] x y
    set unit [spare_unit_of [$inst getName]]
    lappend cells [list $x $y [expr {$unit in $spare_control_units}]]
    if {$unit eq $spare_near_unit} {
      incr near_x $x
      incr near_y $y
      incr near_count
    }
  }
  if {$near_count == 0} {
    error "no placed cells of $spare_near_unit"
  }
  return [list $cells [expr {$near_x / $near_count}] [expr {$near_y / $near_count}]]
}

proc spare_clusters {pitch_um cells near_x near_y} {
  global spare_dense_share spare_near_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch_um * $dbu)}]
  set columns [expr {max(1, ([$core dx] + $pitch / 2) / $pitch)}]
  set lines [expr {max(1, ([$core dy] + $pitch / 2) / $pitch)}]
  set tile_x [expr {[$core dx] / $columns}]
  set tile_y [expr {[$core dy] / $lines}]
  set near_reach [expr {$spare_near_distance * $dbu}]

  array set all {}
  array set control {}
  foreach cell $cells {
    lassign $cell x y ours
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $tile_x))}]
    set line [expr {min($lines - 1, max(0, ($y - [$core yMin]) / $tile_y))}]
    incr all($column,$line)
    if {$ours} {
      incr control($column,$line)
    }
  }

  set clusters {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set count [expr {[info exists all($column,$line)] ? $all($column,$line) : 0}]
      set ours [expr {[info exists control($column,$line)] ? $control($column,$line) : 0}]
      set dense [expr {$count > 0 && $ours >= $spare_dense_share * $count}]
      set center_x [expr {[$core xMin] + $column * $tile_x + $tile_x / 2}]
      set center_y [expr {[$core yMin] + $line * $tile_y + $tile_y / 2}]
      if {hypot($center_x - $near_x, $center_y - $near_y) <= $near_reach + hypot($tile_x, $tile_y) / 4} {
        set dense 1
      }
      set split [expr {$dense ? 2 : 1}]
      for {set j 0} {$j < $split} {incr j} {
        for {set i 0} {$i < $split} {incr i} {
          set x [expr {[$core xMin] + $column * $tile_x + (2 * $i + 1) * $tile_x / (2 * $split)}]
          set y [expr {[$core yMin] + $line * $tile_y + (2 * $j + 1) * $tile_y / (2 * $split)}]
          if {![spare_on_rows $x $y]} {
            continue
          }
          set near [expr {hypot($x - $near_x, $y - $near_y) <= $near_reach}]
          lappend clusters [list $x $y $dense $near]
        }
      }
    }
  }
  return $clusters
}

proc spare_mix_size {mix} {
  return [tcl::mathop::+ 0 {*}[dict values $mix]]
}

# The pitch of the range whose grid comes closest to spare_gates, among those
# that meet the near minimum; the first of equals is taken.
proc spare_grid {cells near_x near_y} {
  global spare_pitch_range spare_gates spare_mix spare_near_mix spare_near_minimum
  lassign $spare_pitch_range low high step
  set best {}
  for {set n 0} {$low + $n * $step <= $high + 1e-9} {incr n} {
    set pitch [expr {$low + $n * $step}]
    set clusters [spare_clusters $pitch $cells $near_x $near_y]
    set near [llength [lsearch -all -index 3 $clusters 1]]
    set gates [expr {$near * [spare_mix_size $spare_near_mix] +
                     ([llength $clusters] - $near) * [spare_mix_size $spare_mix]}]
    set enough 1
    dict for {master wanted} $spare_near_minimum {
      set each [expr {[dict exists $spare_near_mix $master] ? [dict get $spare_near_mix $master] : 0}]
      if {$near * $each < $wanted} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set miss [expr {abs($gates - $spare_gates)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $pitch $clusters]
    }
  }
  if {$best eq ""} {
    error "no spare pitch in $spare_pitch_range gives the near minimum"
  }
  return [lrange $best 1 2]
}

# INSERTION
proc spare_insert {report_file} {
  global spare_mix spare_near_mix spare_near_minimum spare_tie_master spare_tie_fanout
  global spare_reach spare_near_unit spare_near_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed_cells 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![[$inst getMaster] isBlock] && $type ne "CORE_WELLTAP"} {
      incr placed_cells
    }
  }

  spare_rows_read
  lassign [spare_cells] cells near_x near_y
  lassign [spare_grid $cells $near_x $near_y] pitch clusters
  set reach [expr {round($spare_reach * $dbu)}]

  set lines {}
  set cluster_lines {}
  set by_master [dict create]
  set by_region [dict create]
  set near_counts [dict create]
  set gate_area 0.0
  set tie_area 0.0
  set cluster 0
  foreach entry $clusters {
    lassign $entry x y dense near
    set region [expr {$near ? "near_$spare_near_unit" : ($dense ? "control" : "other")}]
    set mix [expr {$near ? $spare_near_mix : $spare_mix}]

    # Inputs of the cluster, for the number of ties
    set gates {}
    set inputs 0
    dict for {master count} $mix {
      set terms 0
      foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          incr terms
        }
      }
      for {set n 0} {$n < $count} {incr n} {
        lappend gates $master
        incr inputs $terms
      }
    }
    set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

    set ties {}
    set nets {}
    for {set n 0} {$n < $tie_count} {incr n} {
      set tie [spare_new $spare_tie_master spare_tie_${cluster}_$n $x $y $reach]
      set net [odb::dbNet_create $block spare_low_${cluster}_$n]
      [$tie findITerm [spare_output_name $tie]] connect $net
      lappend ties $tie
      lappend nets $net
    }
    set input 0
    set index 0
    set cells $ties
    foreach master $gates {
      set inst [spare_new $master spare_${cluster}_$index $x $y $reach]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm connect [lindex $nets [expr {$input * $tie_count / $inputs}]]
        incr input
      }
      lappend cells $inst
      incr index
    }

    foreach inst $cells {
      set master [[$inst getMaster] getName]
      set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      if {$master eq $spare_tie_master} {
        set tie_area [expr {$tie_area + $area}]
      } else {
        set gate_area [expr {$gate_area + $area}]
        dict incr by_master $master
        dict incr by_region $region
        if {$near} {
          dict incr near_counts $master
        }
      }
      lassign [$inst getLocation] px py
      lappend lines [format "spare %-18s %-22s %9.3f %9.3f %-3s cluster %3d near %s" [$inst getName] $master \
        [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [$inst getOrient] $cluster \
        [expr {$near ? "yes" : "no"}]]
    }
    lappend cluster_lines [format "cluster %3d %9.3f %9.3f %-18s gates %2d ties %d" $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region [llength $gates] $tie_count]
    incr cluster
  }

  # Dont_touch keeps the cells, their pins and the tie nets from repair.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  set gates [tcl::mathop::+ 0 {*}[dict values $by_master]]
  set channel [open $report_file w]
  puts $channel [format "clusters %d pitch %.2f" $cluster $pitch]
  puts $channel [format "spare_gates %d" $gates]
  puts $channel [format "spare_gate_area_um2 %.3f" $gate_area]
  puts $channel [format "ties %d" [expr {[llength $lines] - $gates}]]
  puts $channel [format "tie_area_um2 %.3f" $tie_area]
  puts $channel [format "placed_cells %d" $placed_cells]
  puts $channel [format "share %.2f%%" [expr {100.0 * $gates / $placed_cells}]]
  puts $channel [format "near_unit %s centroid %.3f %.3f distance %.1f" $spare_near_unit \
    [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}] $spare_near_distance]
  foreach master [lsort [dict keys $by_master]] {
    set near_count [expr {[dict exists $near_counts $master] ? [dict get $near_counts $master] : 0}]
    puts $channel [format "master %-22s %4d near %3d" $master [dict get $by_master $master] $near_count]
  }
  foreach region [lsort [dict keys $by_region]] {
    puts $channel [format "region %-18s %4d" $region [dict get $by_region $region]]
  }
  foreach line $cluster_lines {
    puts $channel $line
  }
  foreach line $lines {
    puts $channel $line
  }
  close $channel

  set short {}
  dict for {master wanted} $spare_near_minimum {
    set have [expr {[dict exists $near_counts $master] ? [dict get $near_counts $master] : 0}]
    if {$have < $wanted} {
      lappend short "$master $have of $wanted"
    }
  }
  if {[llength $short] > 0} {
    error "too few spares near $spare_near_unit: [join $short {, }]"
  }
}

proc spare_output_name {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "[$inst getName] has no output"
}
