# Yield rules report on the routed layout (openroad -exit -no_init scripts/yield_report.tcl)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set layout_def [env_or YIELD_DEF $flow_build/final/final.def]
set report [env_or YIELD_REPORT $report_dir/yield_rules.rpt]
if {![file readable $layout_def]} {
  puts "YIELD-ERROR: cannot read $layout_def"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set handle [open $report w]
puts $handle "# Yield rules of $layout_def"

proc each_wire_shape {net body} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  upvar shape shape
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      uplevel 1 $body
    }
  }
}

# Clock trunks
# A trunk is any clock net that reaches no clock pin of a register, latch, macro or clock gate.
set access_reach 2.0
set trunk_nets 0
set trunk_other 0.0
set trunk_access 0.0
set trunk_allowed 0.0
set routed_trunks 0
set trunk_list {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ([$master isBlock] || $pin in {CLK GATE_N})} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    continue
  }
  incr trunk_nets
  lappend trunk_list $net
  if {[$net getWire] ne "NULL"} {
    incr routed_trunks
  }
  # Pin access
  # Short wires by which a trunk reaches a pin of its own cells belong to the via stack,
  # so they are counted apart.
  set reach [expr {round($access_reach * $dbu)}]
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend cells [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set other 0.0
  set access 0.0
  each_wire_shape $net {
    if {![$shape isVia]} {
      set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
      if {[[$shape getTechLayer] getName] in $yield_trunk_layers} {
        set trunk_allowed [expr {$trunk_allowed + $length}]
        continue
      }
      set near 0
      foreach cell $cells {
        lassign $cell x1 y1 x2 y2
        if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          set near 1
          break
        }
      }
      if {$near} {
        set access [expr {$access + $length}]
      } else {
        set other [expr {$other + $length}]
      }
    }
  }
  if {$other > 0} {
    puts $handle [format "trunk %s: %.2f um off %s beyond pin access" [$net getName] $other [join $yield_trunk_layers /]]
  }
  set trunk_other [expr {$trunk_other + $other}]
  set trunk_access [expr {$trunk_access + $access}]
}
if {$trunk_nets == 0 || $routed_trunks == 0} {
  puts "YIELD-ERROR: no routed clock trunk in $layout_def"
  exit 1
}

# Shapes on reserved tracks
set reserved_layer [$tech findLayer $yield_reserved_layer]
set half_width [expr {round($yield_reserved_width * $dbu / 2)}]
set pitch [expr {round($yield_reserved_pitch * $dbu)}]
set offset [expr {round($yield_reserved_offset * $dbu)}]
proc on_reserved {y1 y2} {
  global pitch offset half_width
  set first [expr {int(floor(double($y1 - $half_width - $offset) / $pitch))}]
  for {set track $first} {$offset + $track * $pitch - $half_width < $y2} {incr track} {
    set center [expr {$offset + $track * $pitch}]
    if {$y1 < $center + $half_width && $y2 > $center - $half_width} {
      return 1
    }
  }
  return 0
}
set reserved_hits 0
proc reserved_hit {what box} {
  global reserved_hits handle
  incr reserved_hits
  if {$reserved_hits <= 200} {
    puts $handle [format "reserved track: %s at %.3f %.3f %.3f %.3f" $what \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
# Via metal on one layer
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
proc check_via {what via origin} {
  global reserved_layer
  lassign $origin x y
  foreach box [via_boxes $via $x $y $reserved_layer] {
    lassign $box x1 y1 x2 y2
    if {[on_reserved $y1 $y2]} {
      reserved_hit $what [odb::Rect $x1 $y1 $x2 $y2]
    }
  }
}
foreach net [$block getNets] {
  each_wire_shape $net {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      check_via "via of [$net getName]" $via [$shape getViaXY]
    } elseif {[$shape getTechLayer] eq $reserved_layer && [on_reserved [$shape yMin] [$shape yMax]]} {
      reserved_hit "wire of [$net getName]" $shape
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via "supply via of [$net getName]" $via [$box getViaXY]
      } elseif {[$box getTechLayer] eq $reserved_layer && [on_reserved [$box yMin] [$box yMax]]} {
        reserved_hit "supply wire of [$net getName]" $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer && [on_reserved [$box yMin] [$box yMax]]} {
        reserved_hit "pin [$bterm getName]" $box
      }
    }
  }
}

# Trunk spacing
source $project_dir/scripts/trunk_spacing.tcl
set without_rule 0
foreach net $trunk_list {
  if {[$net getNonDefaultRule] eq "NULL"} {
    incr without_rule
    puts $handle "trunk rule: [$net getName] has no non-default rule"
  }
}
if {[catch {trunk_spacing_misses $block $trunk_list $yield_trunk_layers $yield_trunk_spacing} spacing_list]} {
  puts "YIELD-ERROR: trunk spacing: $spacing_list"
  exit 1
}
set spacing_misses [llength $spacing_list]
foreach miss [lrange $spacing_list 0 199] {
  lassign $miss net layer x1 y1 x2 y2 gap kind owner
  puts $handle [format "trunk spacing: %s on %s at %.3f %.3f %.3f %.3f is %.3f um from %s %s" $net $layer \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
    [expr {$gap / double($dbu)}] $kind $owner]
}

# Padding
set site_width [expr {round(0.48 * $dbu)}]
array set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
set missing 0
foreach row [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($row)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x1 x2 inst
    if {[[$inst getMaster] getName] ni $yield_padded_masters} {
      continue
    }
    incr padded_count
    set short {}
    if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] > $x1 - $yield_padding_sites * $site_width} {
      lappend short west
    }
    if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] < $x2 + $yield_padding_sites * $site_width} {
      lappend short east
    }
    if {[llength $short] > 0} {
      incr missing
      if {$missing <= 200} {
        puts $handle "padding: [$inst getName] ([[$inst getMaster] getName]) has a neighbour on the [join $short { and }]"
      }
    }
  }
}

set results [list \
  trunk_wire_other_layers_um [format %.2f $trunk_other] \
  reserved_track_shapes $reserved_hits \
  trunk_spacing_misses $spacing_misses \
  trunks_without_rule $without_rule \
  missing_padding $missing]
puts $handle ""
foreach {name value} $results {
  puts $handle "$name $value"
}
close $handle

puts [format "YIELD %d trunk nets: %.0f um on %s, %.2f um of pin access within %.1f um of a cell, %.2f um elsewhere" \
  $trunk_nets $trunk_allowed [join $yield_trunk_layers /] $trunk_access $access_reach $trunk_other]
puts "YIELD $reserved_hits shapes on reserved $yield_reserved_layer tracks"
puts [format "YIELD %d trunk nets with the spacing rule, %d trunk shapes, %d shapes compared, %d closer than %s um" \
  [expr {$trunk_nets - $without_rule}] [llength $trunk_spacing::rects] $trunk_spacing::compared $spacing_misses [join $yield_trunk_spacing /]]
puts "YIELD $padded_count padded cells, $missing without a free site on each side"
set passed 0
set failed 0
foreach {name value} $results {
  if {$value == 0} {
    puts "PASS $name: $value"
    incr passed
  } else {
    puts "FAIL $name: $value, listed in $report"
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
