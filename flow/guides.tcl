# Soft placement guides, sourced by place.tcl

# Units of unnamed cells
proc label_cells {block} {
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(u_rxb)\.(stage[12])} $name -> unit stage]} {
      dict set labels $inst $unit.$stage
    } elseif {[regexp {^(u_[A-Za-z]+[0-9]*)\.} $name -> unit]} {
      dict set labels $inst $unit
    } else {
      lappend open $inst
    }
  }

  # Wide nets (clocks, resets, enables, the code bus) say nothing about where a cell belongs
  for {set pass 0} {$pass < 12 && [llength $open] > 0} {incr pass} {
    set still_open {}
    set found {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 16} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {[dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
        continue
      }
      set best ""
      set most 0
      dict for {unit count} $votes {
        if {$count > $most} {
          set best $unit
          set most $count
        }
      }
      lappend found $inst $best
    }
    foreach {inst unit} $found {
      dict set labels $inst $unit
    }
    set open $still_open
  }
  puts "GUIDES [dict size $labels] cells in units, [llength $open] left to the placer"
  return $labels
}

# Guide areas in microns
proc guide_areas {block} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu)}]
  set top [expr {[$core yMax] / double($dbu)}]
  set strip_top $bottom
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set strip_top [expr {max($strip_top, [$box yMax] / double($dbu))}]
    if {[regexp {u_bank([0-3])} [$inst getName] -> bank]} {
      lappend column($bank) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set strip_top [expr {$strip_top + 20.0}]
  set width [expr {$right - $left}]
  set middle [expr {($left + $right) / 2}]
  set lane_middle [expr {($strip_top + $top) / 2}]
  set north_band 180.0
  set areas [dict create]

  # One macro a bank: each bank's logic takes the half of the channel at its own pins, and
  # the lanes stand over their banks' columns, west to east lanes 0, 2, 1 and 3.
  if {[llength $column(0)] == 4} {
    set south_top [expr {min([lindex $column(0) 3], [lindex $column(1) 3]) / double($dbu)}]
    set north_bottom [expr {max([lindex $column(2) 1], [lindex $column(3) 1]) / double($dbu)}]
    set channel_middle [expr {($south_top + $north_bottom) / 2}]
    set slot [expr {$width / 4}]
    set slot_of {0 0 1 2 2 1 3 3}
    for {set bank 0} {$bank < 4} {incr bank} {
      lassign $column($bank) x1 y1 x2 y2
      set x1 [expr {$x1 / double($dbu)}]
      set x2 [expr {$x2 / double($dbu)}]
      if {$bank < 2} {
        dict set areas u_bank$bank [list $x1 [expr {$south_top + 10}] $x2 $channel_middle]
      } else {
        dict set areas u_bank$bank [list $x1 $channel_middle $x2 [expr {$north_bottom - 10}]]
      }
      set lane_slot [dict get $slot_of $bank]
      dict set areas u_lane$bank [list [expr {$left + $lane_slot * $slot}] $strip_top \
        [expr {$left + ($lane_slot + 1) * $slot}] [expr {$top - $north_band}]]
    }
  }
  for {set bank 0} {$bank < 4 && [llength $column(0)] == 8} {incr bank} {
    lassign [lsort -integer [lmap {x1 y1 x2 y2} $column($bank) {set x1}]] x1
    lassign [lsort -integer -decreasing [lmap {x1 y1 x2 y2} $column($bank) {set x2}]] x2
    set ys [lsort -integer [concat {*}[lmap {x1 y1 x2 y2} $column($bank) {list $y1 $y2}]]]
    set x1 [expr {$x1 / double($dbu)}]
    set x2 [expr {$x2 / double($dbu)}]
    set channel_low [expr {[lindex $ys 1] / double($dbu) + 10}]
    set channel_high [expr {[lindex $ys 2] / double($dbu) - 10}]
    dict set areas u_bank$bank [list $x1 $channel_low $x2 $channel_high]
    set slot [expr {$width / 4}]
    dict set areas u_lane$bank [list [expr {$left + $bank * $slot}] $strip_top \
      [expr {$left + ($bank + 1) * $slot}] [expr {$top - $north_band}]]
  }
  dict set areas u_search [list [expr {$right - 380}] $strip_top $right [expr {$strip_top + 260}]]
  dict set areas u_seq [list [expr {$middle - 150}] $strip_top [expr {$middle + 150}] [expr {$strip_top + 150}]]
  dict set areas u_track [list [expr {$middle - 150}] $strip_top [expr {$middle + 150}] [expr {$strip_top + 150}]]
  dict set areas u_regfile [list [expr {$middle - 300}] [expr {$top - $north_band}] [expr {$middle + 300}] $top]
  dict set areas u_code [list [expr {$middle - 200}] [expr {$top - $north_band - 120}] [expr {$middle + 200}] [expr {$top - $north_band + 60}]]
  dict set areas u_bridge [list [expr {$middle - 80}] [expr {$top - 60}] [expr {$middle + 80}] $top]
  dict set areas u_rxa [list $left [expr {$lane_middle - 150}] [expr {$left + 120}] [expr {$lane_middle}]]
  dict set areas u_fifo [list [expr {$left + 60}] [expr {$lane_middle - 150}] [expr {$left + 220}] [expr {$lane_middle + 50}]]
  dict set areas u_rxb.stage1 [list $left [expr {$lane_middle - 40}] [expr {$left + 80}] [expr {$lane_middle + 40}]]
  dict set areas u_rxb.stage2 [list [expr {$right - 80}] [expr {$lane_middle - 40}] $right [expr {$lane_middle + 40}]]
  return $areas
}

# Guided start
# Each unit's cells start spread over its area, and global placement then moves them freely.
# Fences would hold only the named registers, because synthesis names no combinational cell
# and the placer keeps all other cells out of a fence.
proc seed_placement {block} {
  set dbu [$block getDefUnits]
  set labels [label_cells $block]
  set areas [guide_areas $block]
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set seeded 0
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    incr index
    set unit [expr {[dict exists $labels $inst] ? [dict get $labels $inst] : ""}]
    if {$unit ne "" && [dict exists $areas $unit]} {
      lassign [dict get $areas $unit] x1 y1 x2 y2
      # Golden-ratio steps spread the cells evenly without a random source
      set u [expr {fmod($index * 0.6180339887, 1.0)}]
      set v [expr {fmod($index * 0.7548776662, 1.0)}]
      set x [expr {round(($x1 + $u * ($x2 - $x1)) * $dbu)}]
      set y [expr {round(($y1 + $v * ($y2 - $y1)) * $dbu)}]
      incr seeded
    } else {
      set x $center_x
      set y $center_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "GUIDES $seeded cells start in the area of their unit"
}
