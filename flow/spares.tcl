# Spare cells for metal-only changes, sourced by place.tcl
# The groups of flow/spare_plan.tcl are placed and fixed before global placement, so that
# the logic places around them. Their tie cells are wired after the placement stage's tie
# repair, which would otherwise spread them over the loads. No stage moves a fixed cell, and
# every spare but the flops is dont_touch, so that no repair resizes, buffers or removes it.
# The flops stay free of dont_touch, because the tree builder stops on a dont_touch flop;
# their clock pins are tied, so no stage has reason to touch them.

proc spare_fail {message} {
  puts "SPARES-ERROR: $message"
  exit 1
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

# Cells of one row of a group, with their x offsets in sites: master, name stem, offset
proc spare_row_cells {row site_width} {
  set db [ord::get_db]
  set cells {}
  set offset 0
  set previous_padded 0
  foreach {master_name count} $row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      spare_fail "no master $master_name in the kit"
    }
    set sites [expr {[$master getWidth] / $site_width}]
    set padded [expr {$master_name in $::yield_padded_masters}]
    for {set k 0} {$k < $count} {incr k} {
      if {$padded || $previous_padded} {
        incr offset $::yield_padding_sites
      }
      lappend cells [list $master $master_name $offset]
      incr offset $sites
      set previous_padded $padded
    }
  }
  if {$previous_padded} {
    spare_fail "a padded master ends a spare row, where a logic cell could abut it"
  }
  return [list $cells $offset]
}

# Group centres from the plan, in um: name x y
proc spare_centres {block} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu)}]
  set centres {}

  lassign $::spare_field y_low y_high rows pitch_x
  set pitch_y [expr {($y_high - $y_low) / $rows}]
  set columns [expr {int(floor(($right - $left) / $pitch_x))}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y_low + $pitch_y / 2 + $j * $pitch_y}]
    if {$j % 2 == 0} {
      for {set k 0} {$k < $columns} {incr k} {
        lappend centres [list field_${j}_$k [expr {$left + $pitch_x / 2 + $k * $pitch_x}] $y]
      }
    } else {
      for {set k 0} {$k <= $columns} {incr k} {
        lappend centres [list field_${j}_$k [expr {$left + $k * $pitch_x}] $y]
      }
    }
  }

  # Macro columns of the strip, west to east, from the south row of macros
  set columns_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
      set box [$inst getBBox]
      lappend columns_x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set columns_x [lsort -real -index 0 $columns_x]
  set column_count [expr {[info exists ::spare_columns] ? $::spare_columns : 4}]
  if {[llength $columns_x] != $column_count} {
    spare_fail "expected $column_count macro columns on the core's south edge, found [llength $columns_x]"
  }
  set channel_ys [expr {[info exists ::spare_channel_ys] ? $::spare_channel_ys : [list $::spare_channel_y]}]
  set index 0
  foreach column $columns_x {
    lassign $column x1 x2
    foreach y $channel_ys {
      foreach fraction $::spare_channel_fractions {
        lappend centres [list channel_${index} [expr {$x1 + $fraction * ($x2 - $x1)}] $y]
        incr index
      }
    }
  }

  # Gaps between the columns, and in the derivative also at the west and east edges
  set gaps {}
  for {set gap 0} {$gap < $column_count - 1} {incr gap} {
    lappend gaps [expr {([lindex $columns_x $gap 1] + [lindex $columns_x [expr {$gap + 1}] 0]) / 2}]
  }
  if {[info exists ::spare_edge_gaps] && $::spare_edge_gaps} {
    if {[lindex $columns_x 0 0] - $left > 20.0} {
      set gaps [linsert $gaps 0 [expr {($left + [lindex $columns_x 0 0]) / 2}]]
    }
    if {$right - [lindex $columns_x end 1] > 20.0} {
      lappend gaps [expr {([lindex $columns_x end 1] + $right) / 2}]
    }
  }
  set gap 0
  foreach x $gaps {
    foreach y $::spare_gap_ys {
      lappend centres [list gap_${gap}_[expr {round($y)}] $x $y]
    }
    incr gap
  }
  foreach {name x y} $::spare_extra {
    lappend centres [list $name $x $y]
  }
  return $centres
}

# Boxes that a group may not overlap, in database units
proc spare_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Row whose sites hold [x1, x2) at height y, or NULL
proc row_holding {rows y x1 x2} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      return $row
    }
  }
  return NULL
}

proc place_spares {block} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    spare_fail "the block has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]

  # One group's rows, and its width in sites
  set group_rows {}
  set group_sites 0
  foreach row $::spare_rows {
    lassign [spare_row_cells $row $site_width] cells sites
    lappend group_rows $cells
    set group_sites [expr {max($group_sites, $sites)}]
  }
  set group_width [expr {$group_sites * $site_width}]
  set group_height [expr {[llength $group_rows] * $row_height}]
  # Groups keep one site clear of each other
  set margin $site_width

  set obstacles [spare_obstacles $block]
  set placed {}
  set number 0
  set report [open $::report_dir/spares_placed.txt w]
  puts $report "# group centre_name x_um y_um shift_um"
  foreach centre [spare_centres $block] {
    lassign $centre centre_name cx cy
    set x0 [expr {round(($cx * $dbu - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set y0 [expr {round(($cy * $dbu - $group_height / 2.0 - [$core yMin]) / double($row_height)) * $row_height + [$core yMin]}]
    set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $group_width))}]
    set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $group_height))}]

    # Candidates by distance from the centre: whole rows up and down, ten sites east and west
    set candidates {}
    for {set dy -10} {$dy <= 10} {incr dy} {
      for {set dx -12} {$dx <= 12} {incr dx} {
        set x [expr {$x0 + $dx * 10 * $site_width}]
        set y [expr {$y0 + $dy * $row_height}]
        lappend candidates [list [expr {hypot($x - $x0, $y - $y0)}] $x $y]
      }
    }
    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      set box [list [expr {$x - $margin}] $y [expr {$x + $group_width + $margin}] [expr {$y + $group_height}]]
      if {[overlaps $box $obstacles] || [overlaps $box $placed]} {
        continue
      }
      set fits 1
      set index 0
      foreach cells $group_rows {
        set row_y [expr {$y + $index * $row_height}]
        set width [expr {[lindex $cells end 2] * $site_width + [[lindex $cells end 0] getWidth]}]
        if {[row_holding $rows $row_y $x [expr {$x + $width}]] eq "NULL"} {
          set fits 0
          break
        }
        incr index
      }
      if {$fits} {
        set found [list $x $y $distance]
        break
      }
    }
    if {$found eq ""} {
      spare_fail "no free rows for a group within reach of $centre_name ([format %.1f $cx], [format %.1f $cy])"
    }
    lassign $found x y distance
    incr number
    set group [format "%s%02d" $::spare_prefix $number]
    lappend placed [list [expr {$x - $margin}] $y [expr {$x + $group_width + $margin}] [expr {$y + $group_height}]]

    # Cells, in the orientation of their rows
    set index 0
    set counts [dict create]
    foreach cells $group_rows {
      set row_y [expr {$y + $index * $row_height}]
      set row [row_holding $rows $row_y $x [expr {$x + 1}]]
      foreach cell $cells {
        lassign $cell master master_name offset
        set stem [expr {$master_name eq $::spare_tie ? "tie" : [string map {sg13g2_ ""} $master_name]}]
        set k [expr {[dict exists $counts $stem] ? [dict get $counts $stem] : 0}]
        dict set counts $stem [expr {$k + 1}]
        set inst [odb::dbInst_create $block $master ${group}_${stem}_$k]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + $offset * $site_width}] $row_y
        $inst setPlacementStatus FIRM
        if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
          $inst setDoNotTouch 1
        }
      }
      incr index
    }
    puts $report [format "%s %s %.2f %.2f %.2f" $group $centre_name \
      [expr {($x + $group_width / 2.0) / $dbu}] [expr {($y + $group_height / 2.0) / $dbu}] [expr {$distance / double($dbu)}]]
  }
  close $report
  global_connect
  puts [format "SPARES %d groups of %d x %d sites placed and fixed" $number $group_sites [llength $group_rows]]
}

# Ties: each input of a group's cells to the nearest of the group's tie cells with room
proc tie_spares {block} {
  set group_ties [dict create]
  set group_cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^(${::spare_prefix}\\d+)_(\\w+)_(\\d+)$" [$inst getName] -> group stem k]} {
      if {$stem eq "tie"} {
        dict lappend group_ties $group $inst
      } else {
        dict lappend group_cells $group $inst
      }
    }
  }
  if {[dict size $group_ties] == 0} {
    spare_fail "no spare groups to tie"
  }
  # dont_touch bars new connections too, so it is lifted while the ties are wired
  set held {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set tied 0
  set tie_nets {}
  dict for {group ties} $group_ties {
    set loads [dict create]
    set nets [dict create]
    foreach tie $ties {
      dict set loads $tie 0
      set k [lindex [split [$tie getName] _] end]
      set net [odb::dbNet_create $block ${group}_low_$k]
      lappend tie_nets $net
      [$tie findITerm $::spare_tie_pin] connect $net
      dict set nets $tie $net
    }
    foreach inst [dict get $group_cells $group] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}
            || [[$inst getMaster] getName] in $::spare_open_inputs} {
          continue
        }
        lassign [$iterm getAvgXY] ok px py
        set best ""
        foreach tie $ties {
          if {[dict get $loads $tie] >= $::spare_tie_fanout} {
            continue
          }
          set box [$tie getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          spare_fail "group $group has more inputs than its ties may drive"
        }
        $iterm connect [dict get $nets $best]
        dict incr loads $best
        incr tied
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts "SPARES $tied inputs tied in [dict size $group_ties] groups"
}
