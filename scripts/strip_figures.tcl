# Figures of the macro strip on a placed or clocked layout, for weighing floorplans: the
# lane-to-bank wire, slack out of and into the macros, hold cells on the macro inputs and
# global-route congestion in the gaps and the channel. Runs in the layout tool with
# FLOW_BUILD, STRIP_STAGE (4_place or 5_cts) and STRIP_REPORT.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl
source $flow_dir/guides.tcl

set stage [env_or STRIP_STAGE 4_place]
set report_file [env_or STRIP_REPORT $report_dir/strip_$stage.rpt]
set_thread_count $thread_count
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lines {}
proc note {line} {
  lappend ::lines $line
  puts "STRIP $line"
}

# Macros and the strip's gaps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "STRIP-ERROR: no instance of $macro_master"
  exit 1
}
set core [$block getCoreArea]
set strip_low [$core yMin]
set strip_high 0
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set strip_high [expr {max($strip_high, [$box yMax])}]
  lappend columns [list [$box xMin] [$box xMax]]
}
set gaps {}
set x [$core xMin]
foreach column [lsort -integer -index 0 -unique $columns] {
  lassign $column x1 x2
  if {$x1 - $x > 5 * $dbu} {
    lappend gaps [list $x $x1]
  }
  set x [expr {max($x, $x2)}]
}
if {[$core xMax] - $x > 5 * $dbu} {
  lappend gaps [list $x [$core xMax]]
}
note [format "macros %d, gaps %s um" [llength $macros] \
  [join [lmap gap $gaps {format %.1f [expr {([lindex $gap 1] - [lindex $gap 0]) / double($dbu)}]}] ", "]]

# Lane-to-bank wire: half-perimeter of every net that joins a lane's cells to its bank's
set labels [label_cells $block]
set total 0.0
for {set bank 0} {$bank < 4} {incr bank} {
  set length($bank) 0.0
  set count($bank) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $labels $inst]} {
      lappend units [dict get $labels $inst]
    }
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    if {"u_lane$bank" in $units && "u_bank$bank" in $units} {
      set box [$net getTermBBox]
      set wire [expr {([$box dx] + [$box dy]) / double($dbu)}]
      set length($bank) [expr {$length($bank) + $wire}]
      incr count($bank)
      set total [expr {$total + $wire}]
    }
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  note [format "lane-to-bank %d: %d nets, %.0f um" $bank $count($bank) $length($bank)]
}
note [format "lane-to-bank total: %.0f um" $total]

# Slack out of the macros' read data and into their write pins, at the slow corner
if {$stage eq "4_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set macro_cells [get_cells -filter "ref_name == $macro_master"]
set read_pins [get_pins -of_objects $macro_cells -filter "name =~ B_DOUT*"]
set write_pins {}
foreach pattern {A_DIN* A_ADDR* A_MEN A_WEN B_ADDR* B_MEN B_REN} {
  set write_pins [concat $write_pins [get_pins -of_objects $macro_cells -filter "name =~ $pattern"]]
}
proc worst_of {check args} {
  set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
note "read data setup (from B_DOUT): worst [worst_of max -through $read_pins] ns"
note "macro inputs setup: worst [worst_of max -to $write_pins] ns, hold: worst [worst_of min -to $write_pins] ns"

# Hold cells on the macro inputs: delay and buffer cells that repair put on the way to them
set hold_cells 0
set inputs_with_cells 0
foreach pin $write_pins {
  set seen 0
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_name $cell]]} {
      break
    }
    incr seen
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$seen > 0} {
    incr inputs_with_cells
  }
  incr hold_cells $seen
}
note [format "hold cells on %d macro input pins: %d, on %d pins" [llength $write_pins] $hold_cells $inputs_with_cells]

# Congestion: global routing, then overflowed cells of the routing grid by area
source $rc_script
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set congestion_file $report_dir/strip_${stage}_congestion.rpt
catch {global_route -congestion_report_file $congestion_file -allow_congestion}
set in_gaps 0
set in_channel 0
set elsewhere 0
if {[file readable $congestion_file]} {
  set handle [open $congestion_file]
  foreach line [split [read $handle] \n] {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set where elsewhere
    if {$y <= $strip_high} {
      set where in_channel
      foreach gap $gaps {
        if {$x >= [lindex $gap 0] && $x <= [lindex $gap 1]} {
          set where in_gaps
        }
      }
    }
    incr $where
  }
  close $handle
}
note "congested routing cells: $in_gaps in the gaps, $in_channel elsewhere in the strip, $elsewhere above it"

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
