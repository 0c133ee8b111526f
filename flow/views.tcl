# Hand-off views of the block at one corner

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

set view_corner [env_or VIEW_CORNER slow]
if {$view_corner ni {slow typ fast}} {
  puts "VIEWS-ERROR: no corner $view_corner, only slow, typ and fast"
  exit 1
}
set handoff_dir [file normalize [env_or HANDOFF $flow_build/handoff]]
set view_dir $flow_build/views
file mkdir $handoff_dir $view_dir

set typ_libs [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib]

load_stage final/final $view_corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# Abstract
# The layout is the same at every corner, so the slow session alone writes it. It is written
# ahead of the extraction, which drops the router's patches from the session's copy.
if {$view_corner eq "slow"} {
  # Reserved tracks opened
  # The obstructions that kept our router off the reserved tracks are taken out of this
  # session's copy, so that the chip's router sees the tracks free.
  set reserved_layer [$tech findLayer $yield_reserved_layer]
  set pitch [expr {round($yield_reserved_pitch * $dbu)}]
  set offset [expr {round($yield_reserved_offset * $dbu)}]
  set half_width [expr {round($yield_reserved_width * $dbu / 2)}]
  set reserved_tracks [expr {int(floor(double([$die yMax] - $offset) / $pitch)) + 1}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_layer || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set track [expr {round(($middle - $offset) / double($pitch))}]
    set center [expr {$offset + $track * $pitch}]
    if {[$box yMin] == max([$die yMin], $center - $half_width) && [$box yMax] == min([$die yMax], $center + $half_width)} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "VIEWS $removed of $reserved_tracks reserved track obstructions taken out of the abstract"
  if {$removed != $reserved_tracks} {
    puts "VIEWS-ERROR: expected one obstruction on each of $reserved_tracks reserved tracks"
    exit 1
  }

  # Lower layers closed
  # The chip crosses the block only on the reserved tracks and on TopMetal2, so every layer
  # under the reserved one is blocked whole. Shapes are written as drawn, because any growth
  # to merge them would close the reserved tracks between our own Metal5 wires.
  set lower_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$reserved_layer getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      lappend lower_layers [$layer getName]
    }
  }
  set drawn_lef $view_dir/abstract_drawn.lef
  write_abstract_lef -bloat_factor 0 $drawn_lef

  # Pins kept clear
  # The writer merges every pin into the obstruction on its layer. The lower blocks are cut
  # back by the layer's spacing around each pin, and TopMetal1 shapes that are supply pins
  # themselves are dropped, so that the chip's router reaches every pin.
  set keep_outs [dict create]
  set supply_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend keep_outs [$layer getName] [list \
          [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
          [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Die less the keep-outs, as boxes in columns between the keep-outs' edges
  proc boxes_outside {outline holes} {
    lassign $outline x1 y1 x2 y2
    set edges [list $x1 $x2]
    foreach hole $holes {
      lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set boxes {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set cuts {}
      foreach hole $holes {
        if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
          lappend cuts [list [lindex $hole 1] [lindex $hole 3]]
        }
      }
      set y $y1
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high
        if {$low > $y} {
          lappend boxes [list $left $y $right $low]
        }
        set y [expr {max($y, $high)}]
      }
      if {$y < $y2} {
        lappend boxes [list $left $y $right $y2]
      }
    }
    return $boxes
  }

  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set handle [open $drawn_lef]
  set drawn_text [read $handle]
  close $handle
  set output [open $handoff_dir/$design.lef w]
  set in_obstructions 0
  set layer ""
  set layer_line ""
  set lower_seen {}
  foreach line [split [string trimright $drawn_text \n] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer in $lower_layers} {
        puts $output $line
        foreach box [boxes_outside $outline [expr {[dict exists $keep_outs $layer] ? [dict get $keep_outs $layer] : {}}]] {
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
        }
        continue
      }
      # A layer is named once a shape of it is kept
      set layer_line $line
      continue
    } elseif {$in_obstructions && [lindex $words 0] eq "RECT"} {
      set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
      if {$layer in $lower_layers} {
        # Only the die-sized block made above may stand here
        if {$box ne $outline} {
          puts "VIEWS-ERROR: $layer obstruction $box in $drawn_lef is not the die"
          exit 1
        }
        lappend lower_seen $layer
        continue
      }
      set supply 0
      foreach pin_box $supply_boxes {
        lassign $pin_box pin_layer x1 y1 x2 y2
        if {$pin_layer eq $layer && [lindex $box 0] >= $x1 && [lindex $box 1] >= $y1
            && [lindex $box 2] <= $x2 && [lindex $box 3] <= $y2} {
          set supply 1
          break
        }
      }
      if {$supply} {
        continue
      }
      if {$layer_line ne ""} {
        puts $output $layer_line
        set layer_line ""
      }
    }
    puts $output $line
  }
  close $output
  if {[lsort $lower_seen] ne [lsort $lower_layers]} {
    puts "VIEWS-ERROR: die-sized blocks on [lsort $lower_seen], expected on [lsort $lower_layers]"
    exit 1
  }
}

# Extraction rules for the corner
set rules_file [write_corner_rules $view_corner $view_dir]

# Parasitics
set spef_file $handoff_dir/${design}_$view_corner.spef
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
read_spef $spef_file

report_slack_by_clock views_$view_corner

# Timing model
write_timing_model -library_name ${design}_$view_corner -cell_name $design \
  $handoff_dir/${design}_$view_corner.lib
