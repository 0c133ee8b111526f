# Floorplan and scan targets on the placed layout (openroad -exit -no_init scripts/check_floorplan.tcl)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl
source $project_dir/flow/scan_chains.tcl

set floorplan_def [env_or CHECK_FLOORPLAN_DEF $flow_build/2_floorplan.def]
set placed_def [env_or CHECK_PLACED_DEF $flow_build/4_place.def]

# Tolerances
set utilization_tolerance 0.005
set aspect_tolerance 0.002
set channel_range {85.0 95.0}
set channel_range_rows {100.0 110.0}
set chain_spread 2

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach path [list $floorplan_def $placed_def] {
  if {![file readable $path]} {
    check inputs 0 "cannot read $path"
    finish
  }
}

# Specification limits
set limits_file $project_dir/signoff/$flow_block.limits.toml
if {![file readable $limits_file]} {
  check inputs 0 "cannot read $limits_file"
  finish
}
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits_text -> routing_top_layer]
    || ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer]} {
  check inputs 0 "no top_layer or top_supply_layer in $limits_file"
  finish
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc master_area {master} {
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    return 0.0
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# Utilization at the floorplan
# The floorplan DEF has the placed outline, so only its components are read.
set handle [open $floorplan_def]
set floorplan_area 0.0
set unknown 0
set section ""
while {[gets $handle line] >= 0} {
  if {[string match "DIEAREA*" $line]} {
    set floorplan_die [string trim $line]
  } elseif {[string match "COMPONENTS *" $line]} {
    set section components
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      incr unknown
    } else {
      set floorplan_area [expr {$floorplan_area + [master_area $master]}]
    }
  }
}
close $handle
if {$section ne "components"} {
  check inputs 0 "no COMPONENTS in $floorplan_def"
  finish
}
set floorplan_utilization [expr {$floorplan_area / $core_area}]
if {[llength $frozen_core] == 0} {
  check utilization [expr {$unknown == 0 && abs($floorplan_utilization - $utilization) <= $utilization_tolerance}] \
    [format "%.2f%% at the floorplan, target %.0f%% within %.1f points, %d unknown cells" \
      [expr {100 * $floorplan_utilization}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] $unknown]
} else {
  # The outline was fixed at RTL freeze from 52% of that netlist, and later netlists keep it
  lassign $frozen_core frozen_width frozen_height
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  check outline_frozen [expr {$unknown == 0 && abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005}] \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f um, %d unknown cells" $core_width $core_height $frozen_width $frozen_height $unknown]
  puts [format "INFO utilization at the floorplan %.2f%%, against %.0f%% for the netlist at RTL freeze" \
    [expr {100 * $floorplan_utilization}] [expr {100 * $utilization}]]
}

set handle [open $placed_def]
while {[gets $handle line] >= 0} {
  if {[string match "DIEAREA*" $line]} {
    set placed_die [string trim $line]
    break
  }
}
close $handle
check outline_kept [expr {[info exists floorplan_die] && [info exists placed_die] && $floorplan_die eq $placed_die}] \
  "floorplan and placement share [expr {[info exists placed_die] ? $placed_die : "no DIEAREA"}]"

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
check aspect [expr {abs($die_width / $die_height - $aspect_ratio) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set placed_utilization [expr {$placed_area / $core_area}]
puts [format "INFO utilization after placement %.2f%%" [expr {100 * $placed_utilization}]]

# Macro arrangement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macro_count [expr {4 * [llength $macro_components]}]
check macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] instances of $macro_master, expected $macro_count"
set macro_ok 1
set macro_notes {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank([0-3])} $name -> bank]} {
    set macro_ok 0
    lappend macro_notes "$name is in no bank"
    continue
  }
  set component "?"
  foreach {candidate pattern} $macro_patterns {
    if {[string match $pattern $name]} {
      set component $candidate
    }
  }
  set macro_at($bank,$component) $inst
  # Pins up below the channel: the I macros, or in the derivative banks 0 and 1
  set pins_up [expr {$component eq "I" || ($component eq "IQ" && $bank < 2)}]
  set expected [expr {$pins_up ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
    set macro_ok 0
    lappend macro_notes "$name is [$inst getOrient] [$inst getPlacementStatus], expected $expected FIRM"
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  foreach component $macro_components {
    if {![info exists macro_at($bank,$component)]} {
      set macro_ok 0
      lappend macro_notes "bank $bank has no $component macro"
    }
  }
}
check macro_orientation $macro_ok [expr {$macro_ok ? ($macro_count == 8 ? "I macros MX with pins up, Q macros R0 with pins down" \
  : "banks 0 and 1 MX with pins up, banks 2 and 3 R0 with pins down") : [join $macro_notes "; "]}]

# The derivative: two rows of two on the south edge, one channel, three gaps with mouths
if {$macro_ok && $macro_count == 4} {
  set position_notes {}
  for {set column 0} {$column < 2} {incr column} {
    lassign [box_um [$macro_at($column,IQ) getBBox]] sx1 sy1 sx2 sy2
    lassign [box_um [$macro_at([expr {$column + 2}],IQ) getBBox]] nx1 ny1 nx2 ny2
    if {abs($sy1 - $core_y1) > 0.01} {
      lappend position_notes "bank $column is not on the south core edge"
    }
    if {abs($sx1 - $nx1) > 0.01} {
      lappend position_notes "banks $column and [expr {$column + 2}] are not in one column"
    }
    set column_x($column) [list $sx1 $sx2]
    set channel [expr {$ny1 - $sy2}]
    set channel_y($column) [list $sy2 $ny1]
  }
  set gap_spans [list [list $core_x1 [lindex $column_x(0) 0]] [list [lindex $column_x(0) 1] [lindex $column_x(1) 0]] \
    [list [lindex $column_x(1) 1] $core_x2]]
  set gaps {}
  foreach span $gap_spans {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    lappend gaps [format %.2f $width]
    if {$width > 0.01 && $width < $gap_min} {
      lappend position_notes "gap of [format %.2f $width] um"
    }
  }
  if {$channel < [lindex $channel_range_rows 0] || $channel > [lindex $channel_range_rows 1]} {
    lappend position_notes "channel of [format %.2f $channel] um"
  }
  check macro_positions [expr {[llength $position_notes] == 0}] \
    [expr {[llength $position_notes] ? [join $position_notes "; "] : "two rows of two on the south edge, gaps $gaps um, channel [format %.2f $channel] um"}]

  set mouths 0
  set open_gaps 0
  foreach span $gap_spans {
    lassign $span gap_x1 gap_x2
    if {$gap_x2 - $gap_x1 < 0.01} {
      continue
    }
    incr open_gaps
    lassign $channel_y(0) channel_y1 channel_y2
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
      if {![$blockage isSoft] && $bx1 >= $gap_x1 - 0.01 && $bx2 <= $gap_x2 + 0.01
          && $by1 <= $channel_y1 + 0.01 && $by2 >= $channel_y2 - 0.01} {
        incr mouths
        break
      }
    }
  }
  check channel_mouths [expr {$mouths == $open_gaps}] "$mouths of $open_gaps gap mouths carry a placement blockage"
}

if {$macro_ok} {
  set strip [expr {[llength $macros] == 8 && ($core_x2 - $core_x1) >= 4 * 419.95 + 120}]
  set position_notes {}
  set gaps {}
  set channels {}
  if {$strip} {
    for {set bank 0} {$bank < 4} {incr bank} {
      lassign [box_um [$macro_at($bank,I) getBBox]] ix1 iy1 ix2 iy2
      lassign [box_um [$macro_at($bank,Q) getBBox]] qx1 qy1 qx2 qy2
      if {abs($iy1 - $core_y1) > 0.01} {
        lappend position_notes "bank $bank I macro is not on the south core edge"
      }
      if {abs($ix1 - $qx1) > 0.01} {
        lappend position_notes "bank $bank macros are not in one column"
      }
      lappend channels [expr {$qy1 - $iy2}]
      set column_x($bank) [list $ix1 $ix2]
    }
    if {abs([lindex $column_x(0) 0] - $core_x1) > 0.01 || abs([lindex $column_x(3) 1] - $core_x2) > 0.01} {
      lappend position_notes "outer columns are not flush with the core's west and east edges"
    }
    for {set bank 0} {$bank < 3} {incr bank} {
      set gap [expr {[lindex $column_x([expr {$bank + 1}]) 0] - [lindex $column_x($bank) 1]}]
      lappend gaps [format %.2f $gap]
      if {$gap < $gap_min} {
        lappend position_notes "gap after column $bank is $gap um"
      }
    }
    foreach channel $channels {
      if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
        lappend position_notes "channel of [format %.2f $channel] um"
      }
    }
    check macro_positions [expr {[llength $position_notes] == 0}] \
      [expr {[llength $position_notes] ? [join $position_notes "; "] : "strip on the south edge, gaps $gaps um, channels [format %.2f [lindex $channels 0]] um"}]
  } elseif {[llength $macros] == 8} {
    check macro_positions 1 "core narrower than the strip, two columns of four rows"
  }

  # Halos
  set halo_notes {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx1 my1 mx2 my2
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set keep_x1 [expr {$mx1 - $macro_halo_other + 0.01}]
    set keep_x2 [expr {$mx2 + $macro_halo_other - 0.01}]
    set keep_y1 [expr {$my1 - ($pins_up ? $macro_halo_other : $macro_halo_pins) + 0.01}]
    set keep_y2 [expr {$my2 + ($pins_up ? $macro_halo_pins : $macro_halo_other) - 0.01}]
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
      if {$cx1 < $keep_x2 && $cx2 > $keep_x1 && $cy1 < $keep_y2 && $cy2 > $keep_y1} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      lappend halo_notes "$intruders cells in the halo of [$inst getName]"
    }
  }
  check macro_halos [expr {[llength $halo_notes] == 0}] \
    [expr {[llength $halo_notes] ? [join $halo_notes "; "] : "$macro_halo_pins um on pin edges, $macro_halo_other um elsewhere"}]

  # Gap mouths
  if {$strip} {
    set mouths 0
    for {set bank 0} {$bank < 3} {incr bank} {
      set gap_x1 [lindex $column_x($bank) 1]
      set gap_x2 [lindex $column_x([expr {$bank + 1}]) 0]
      lassign [box_um [$macro_at($bank,I) getBBox]] - - - channel_y1
      lassign [box_um [$macro_at($bank,Q) getBBox]] - channel_y2 - -
      foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
        if {![$blockage isSoft] && $bx1 <= $gap_x1 + 0.01 && $bx2 >= $gap_x2 - 0.01
            && $by1 <= $channel_y1 + 0.01 && $by2 >= $channel_y2 - 0.01} {
          incr mouths
          break
        }
      }
    }
    check channel_mouths [expr {$mouths == 3}] "$mouths of 3 gap mouths carry a placement blockage"
  }
}

# Pin sides and layers
proc pin_side {bterm} {
  set box [$bterm getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  foreach {side test} [list left [expr {abs($x1 - $::die_x1) < 0.01}] right [expr {abs($x2 - $::die_x2) < 0.01}] \
      top [expr {abs($y2 - $::die_y2) < 0.01}] bottom [expr {abs($y1 - $::die_y1) < 0.01}]] {
    if {$test} {
      return $side
    }
  }
  return inside
}
proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set pin_rules {
  rxa_*     left  {Metal3}
  rxb_in*   left  {Metal3}
  rxb_out*  right {Metal3}
  evt_*     right {Metal3}
  reg_*     top   {Metal2 Metal4}
  clk_*     top   {Metal2 Metal4}
  rst_*     top   {Metal2 Metal4}
  scan_*    top   {Metal2 Metal4}
}
foreach {pattern side layers} $pin_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set actual_side [pin_side $bterm]
    set actual_layer [pin_layer $bterm]
    if {$actual_side ne $side || $actual_layer ni $layers} {
      lappend wrong "[$bterm getName] $actual_side $actual_layer"
    }
  }
  check "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    [expr {$count == 0 ? "no port" : ([llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$count on the $side edge, [join $layers { or }]")}]
}

# Sample pin height
set lane_bottom 0.0
foreach inst $macros {
  set lane_bottom [expr {max($lane_bottom, [um [[$inst getBBox] yMax]])}]
}
set lane_middle [expr {($lane_bottom + $core_y2) / 2}]
set far 0
foreach bterm [$block getBTerms] {
  if {[string match rx* [$bterm getName]]} {
    lassign [box_um [$bterm getBBox]] - y1 - y2
    if {abs(($y1 + $y2) / 2 - $lane_middle) > 0.25 * ($core_y2 - $lane_bottom)} {
      incr far
    }
  }
}
check pins_lane_middle [expr {$far == 0}] [format "%d sample pins more than a quarter of the lane region from its middle (%.1f um)" $far $lane_middle]

# Supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers [pin_layer $bterm]
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq $top_supply_layer}] "supply pins on $supply_layers"

# Reserved tracks
set reserved_layer [$tech findLayer $yield_reserved_layer]
array set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved_layer} {
    continue
  }
  lassign [box_um $box] x1 y1 x2 y2
  if {$x1 <= $die_x1 + 0.01 && $x2 >= $die_x2 - 0.01} {
    set track [expr {round((($y1 + $y2) / 2 - $yield_reserved_offset) / $yield_reserved_pitch)}]
    set center [expr {$yield_reserved_offset + $track * $yield_reserved_pitch}]
    if {$y1 <= $center + 0.001 && $y2 >= $center - 0.001 && min($y2, $die_y2) - max($y1, $die_y1) >= $yield_reserved_width / 2 - 0.001} {
      set covered($track) 1
    }
  }
}
set missing 0
set track_count 0
for {set track 0} {$yield_reserved_offset + $track * $yield_reserved_pitch <= $die_y2 + 0.001} {incr track} {
  incr track_count
  if {![info exists covered($track)]} {
    incr missing
  }
}
check reserved_obstructions [expr {$missing == 0}] "$missing of $track_count reserved tracks without an obstruction"

set spacing_rule 0.24
set crowding 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $reserved_layer} {
        continue
      }
      lassign [box_um $box] - y1 - y2
      set first [expr {int(floor(($y1 - $yield_reserved_offset) / $yield_reserved_pitch))}]
      for {set track $first} {$track <= $first + int(($y2 - $y1) / $yield_reserved_pitch) + 1} {incr track} {
        set center [expr {$yield_reserved_offset + $track * $yield_reserved_pitch}]
        set low [expr {$center - $yield_reserved_width / 2 - $spacing_rule}]
        set high [expr {$center + $yield_reserved_width / 2 + $spacing_rule}]
        if {$y1 < $high - 0.001 && $y2 > $low + 0.001} {
          if {$crowding < 5} {
            puts "INFO supply shape [box_um $box] of [$net getName] near the reserved track at $center um"
          }
          incr crowding
        }
      }
    }
  }
}
check reserved_clear [expr {$crowding == 0}] "$crowding supply shapes on $yield_reserved_layer within $spacing_rule um of a reserved track"

# Routing layers
set top_signal [$tech findLayer $signal_layer_max]
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set layer [$tech findLayer [pin_layer $bterm]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      incr high_shapes
    }
  }
}
set empty_shapes 0
foreach name $yield_empty_layers {
  set layer [$tech findLayer $name]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          incr empty_shapes
        }
      }
    }
  }
}
check routing_layers [expr {$signal_layer_max eq $routing_top_layer && $high_shapes == 0 && $empty_shapes == 0}] \
  "signals up to $signal_layer_max (limit $routing_top_layer), $high_shapes signal shapes above it, $empty_shapes shapes on $yield_empty_layers"

# Scan chains
# Each chain is traced from scan_in to scan_out through flops, lockup latches, buffers
# and the AND with scan_mode that drives each scan_out.
proc next_element {net port} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {$pin eq "D" && $master eq $::lockup_latch} {
      return [list lockup $inst]
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers $inst
    }
    if {$master eq "sg13g2_and2_1" && $pin eq "A"} {
      set enable [data_source [$inst findITerm B]]
      if {[string match "*dbBTerm*" $enable] && [$enable getName] eq "scan_mode"} {
        lappend buffers $inst
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm]
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL"} {
      set found [next_element $out $port]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return [list none {}]
}

set chain_lengths {}
set chain_notes {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_notes "scan_in\[$chain\] drives nothing"
    lappend chain_lengths 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last NULL
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_element $net "scan_out\[$chain\]"] kind object
    if {$kind eq "flop"} {
      incr length
      incr seen
      set last $object
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "lockup"} {
      set net [[$object findITerm Q] getNet]
    } else {
      set end $kind
      if {$kind eq "port"} {
        set end [$object getName]
      }
      break
    }
    if {$net eq "NULL"} {
      set end "an unconnected Q"
      break
    }
  }
  lappend chain_lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_notes "chain $chain ends at $end after $length flops"
  } elseif {$last ne "NULL"} {
    set domain [clock_root [$last findITerm CLK]]
    if {[is_sync_first $last $domain]} {
      lappend chain_notes "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
}
# Spare flops stay out of the chains while their clock and scan pins are on their own
# group's ties. A spare flop with any of them connected elsewhere must be in a chain.
set flop_total 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[regexp "^(${spare_prefix}\\d+)_" $name -> group]} {
    set tied 1
    foreach pin {CLK SCD SCE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match "${group}_low_*" [$net getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      incr spare_flops
      continue
    }
  }
  incr flop_total
}
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
check scan_chains [expr {[llength $chain_notes] == 0 && $seen == $flop_total}] \
  [expr {[llength $chain_notes] ? [join $chain_notes "; "] : "$scan_chains chains hold $seen of $flop_total scan flops, $spare_flops spare flops tied outside them"}]
check scan_balance [expr {$spread <= $chain_spread && $seen > 0}] "lengths $chain_lengths, spread $spread (at most $chain_spread)"

finish
