# DECAP
# The power of each placed cell is summed over square tiles, and the tiles of
# highest power density get decap cells in their free sites. Each free gap of
# a chosen tile is filled to half its length at most, from its west end, so
# that the other half of every gap stays whole for the hold buffers that the
# ECO stage still places.

proc decap_class {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  if {[regexp {(?:^|[./])(u_[A-Za-z0-9]+)[./]} $name -> unit]} {
    if {$unit eq "u_wrf"} {
      return register_file
    }
    if {[string match u_lane* $unit]} {
      return lanes
    }
  }
  return other
}

proc decap_insert {report_file} {
  global decap_tile decap_tile_share decap_fill_share decap_masters decap_corner
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tile [expr {round($decap_tile * $dbu)}]
  set columns [expr {([$core dx] + $tile - 1) / $tile}]
  set lines [expr {([$core dy] + $tile - 1) / $tile}]
  set classes {register_file lanes clock_tree other}

  # POWER MAP
  set corner [sta::find_corner $decap_corner]
  array set power {}
  array set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
    set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
    set watts [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 3]
    set key $column,$line,[decap_class $inst]
    if {![info exists power($key)]} {
      set power($key) 0.0
    }
    set power($key) [expr {$power($key) + $watts}]
  }

  # Free gaps of each tile, west to east in each row, rows south to north
  array set gaps {}
  array set row_area {}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box dy]]
  }
  foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
    lassign $row y x0 x1 site orient height
    set line [expr {($y - [$core yMin]) / $tile}]
    set occupied {}
    if {[info exists taken($y)]} {
      set occupied [lsort -integer -index 0 $taken($y)]
    }
    set free {}
    set start $x0
    foreach interval $occupied {
      lassign $interval from to
      if {$to <= $x0 || $from >= $x1} {
        continue
      }
      if {$from > $start} {
        lappend free [list $start $from]
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
    for {set column [expr {($x0 - [$core xMin]) / $tile}]} {[$core xMin] + $column * $tile < $x1} {incr column} {
      set left [expr {max($x0, [$core xMin] + $column * $tile)}]
      set right [expr {min($x1, [$core xMin] + ($column + 1) * $tile)}]
      if {$right <= $left} {
        continue
      }
      if {![info exists row_area($column,$line)]} {
        set row_area($column,$line) 0
      }
      incr row_area($column,$line) [expr {($right - $left) * $height}]
      foreach gap $free {
        lassign $gap from to
        set from [expr {max($from, $left)}]
        set to [expr {min($to, $right)}]
        if {$to > $from} {
          lappend gaps($column,$line) [list $y $from $to $site $orient]
        }
      }
    }
  }

  # Tiles by power density, hottest first; equal densities keep grid order.
  set tiles {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![info exists row_area($column,$line)] || $row_area($column,$line) == 0} {
        continue
      }
      set total 0.0
      set parts {}
      foreach class $classes {
        set watts [expr {[info exists power($column,$line,$class)] ? $power($column,$line,$class) : 0.0}]
        set total [expr {$total + $watts}]
        lappend parts $watts
      }
      set area_um2 [expr {double($row_area($column,$line)) / $dbu / $dbu}]
      set dominant [lindex $classes 0]
      set most -1.0
      foreach class $classes watts $parts {
        if {$watts > $most} {
          set most $watts
          set dominant $class
        }
      }
      lappend tiles [list $column $line [expr {1e6 * $total / $area_um2}] $total $dominant]
    }
  }
  set tiles [lsort -real -decreasing -index 2 $tiles]
  set chosen [expr {int(ceil($decap_tile_share * [llength $tiles]))}]

  # FILL
  set widths {}
  foreach name $decap_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap master $name not found"
    }
    lappend widths [list $master [$master getWidth]]
  }
  set widths [lsort -integer -decreasing -index 1 $widths]
  set smallest [lindex $widths end 1]

  array set count {}
  array set area {}
  foreach class $classes {
    set count($class) 0
    set area($class) 0.0
  }
  set tile_lines {}
  set rank 0
  foreach entry $tiles {
    lassign $entry column line density total dominant
    set free_sites 0
    set filled_sites 0
    set cells 0
    if {$rank < $chosen && [info exists gaps($column,$line)]} {
      foreach gap $gaps($column,$line) {
        lassign $gap y from to site orient
        set length [expr {$to - $from}]
        incr free_sites [expr {$length / $site}]
        set budget [expr {int($decap_fill_share * ($length / $site)) * $site}]
        set x $from
        while {$budget >= $smallest} {
          set fit ""
          foreach candidate $widths {
            if {[lindex $candidate 1] <= $budget} {
              set fit $candidate
              break
            }
          }
          lassign $fit master width
          set inst [odb::dbInst_create $block $master decap_${column}_${line}_$cells]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr x $width
          incr budget -$width
          incr filled_sites [expr {$width / $site}]
          incr cells
          incr count($dominant)
          set area($dominant) [expr {$area($dominant) + double($width) * [$master getHeight] / $dbu / $dbu}]
        }
      }
    } elseif {[info exists gaps($column,$line)]} {
      foreach gap $gaps($column,$line) {
        lassign $gap y from to site
        incr free_sites [expr {($to - $from) / $site}]
      }
    }
    lappend tile_lines [format "tile %3d %3d rank %3d uw_per_um2 %7.3f uw %8.2f %-14s free_sites %5d filled_sites %5d decaps %4d" \
      $column $line $rank $density [expr {1e6 * $total}] $dominant $free_sites $filled_sites $cells]
    incr rank
  }
  global_connect

  set channel [open $report_file w]
  puts $channel [format "tile_um %.2f tiles %d filled %d fill_share %.2f corner %s" \
    $decap_tile [llength $tiles] $chosen $decap_fill_share $decap_corner]
  set all_count 0
  set all_area 0.0
  foreach class $classes {
    puts $channel [format "region %-14s decaps %5d area_um2 %9.3f" $class $count($class) $area($class)]
    incr all_count $count($class)
    set all_area [expr {$all_area + $area($class)}]
  }
  puts $channel [format "region %-14s decaps %5d area_um2 %9.3f" total $all_count $all_area]
  foreach line $tile_lines {
    puts $channel $line
  }
  close $channel
}
