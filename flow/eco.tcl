# ECO on the routed database: clock trunks back on their own layers

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

set ::clock_tree_built 1
load_stage 6_route {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]

# Clock trunks and their layers
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "ECO-ERROR: no clock_trunk rule in the database"
  exit 1
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
set router_options {}
if {[info exists env(ROUTE_HOOK)] && $env(ROUTE_HOOK) ne ""} {
  source $env(ROUTE_HOOK)
}

# Trunks off their layers
# Wire within 2 um of a cell of the net is pin access and does not count.
proc trunks_off_layers {block names layers} {
  set reach [expr {round(2.0 * [$block getDefUnits])}]
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend cells [$bterm getBBox]
    }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    set off 0
    while {!$off && [$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} {
          continue
        }
        set near 0
        foreach box $cells {
          if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
              [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          set off 1
          break
        }
      }
    }
    if {$off} {
      lappend found $name
    }
  }
  return $found
}

# Trunk guides
proc move_trunk_guides {block names layers} {
  set tech [[ord::get_db] getTech]
  set lower [$tech findLayer [lindex $layers 0]]
  set upper [$tech findLayer [lindex $layers end]]
  set moved 0
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $layers} {
        set box [$guide getBox]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $lower $upper $box 0
        odb::dbGuide_create $net $upper $lower $box 0
        incr moved
      }
    }
  }
  puts "ROUTE $moved trunk guides moved to [join $layers { and }]"
}

# The router's antenna cure moves a trunk to lower layers when a long Metal4 run ends on a small
# leaf buffer that no bridge or diode protects. Such sinks get the next larger clock buffer, which
# has half as much gate area again, and the trunk is routed once more on its own layers. This runs
# in a session of its own, because a router session that has cured a net keeps it off its layers.
set off_trunks [trunks_off_layers $block $trunk_nets $yield_trunk_layers]
puts "ECO [llength $off_trunks] clock trunks with wire off [join $yield_trunk_layers /]: [join $off_trunks { }]"

if {[llength $off_trunks] > 0} {
  # Resize
  # Each buffer sink takes the next larger clock buffer, the largest aside.
  remove_fillers
  global_route -start_incremental

  set resized {}
  foreach name $off_trunks {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set position [lsearch -exact $cts_buffers $master]
      if {[$iterm isInputSignal] && $position > 0 && ![$inst isDoNotTouch]} {
        set larger [lindex $cts_buffers [expr {$position - 1}]]
        replace_cell [$inst getName] $larger
        lappend resized $inst
        puts "ECO trunk sink [$inst getName] changed from $master to $larger"
      }
    }
  }
  puts "ECO [llength $resized] trunk sinks resized"

  # Only the resized buffers may move, and the padding holds for them.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute
  set rerouted $off_trunks
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
      }
    }
  }
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  move_trunk_guides $block $trunk_nets $yield_trunk_layers

  set_placement_padding -masters $yield_padded_masters -left 0 -right 0
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/6_eco_drc.rpt -verbose 1
}

# Hold on extracted parasitics
# The global-route estimate gives some long nets far more capacitance than extraction finds
# (run r15: 111 against 63 fF behind the inverter that drives a bank 0 read address), so the
# earlier repairs passed paths that the extracted fast corner then reads up to 0.17 ns tighter.
# Each corner is extracted with its own rules and hold is repaired once more on them, in both
# modes, with a margin that now needs no allowance for the estimate.
set eco_dir $flow_build/eco
file mkdir $eco_dir
proc read_extracted {corners folder} {
  foreach corner $corners {
    set rules [write_corner_rules $corner $folder]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $folder/$corner.spef
  }
}
proc worst_hold {label} {
  foreach corner {slow fast} {
    set parts {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      with_output_to_variable text {
        report_checks -path_delay min -corner $corner -path_group $name -format end
      }
      if {![regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        set slack none
      }
      lappend parts "$name $slack"
    }
    puts "ECO hold $label, $corner corner: [join $parts {, }] ns"
  }
}

read_extracted {slow fast} $eco_dir
worst_hold "func before"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Port nets keep the earlier repairs. A hold buffer on one lands rows away from its pin, and
# the net then climbs to the north edge past the clock trunks there.
set port_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $port_nets
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
worst_hold "shift before"
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $port_nets

# Only the new and resized cells may move, and the padding holds for them.
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
puts "ECO [llength $added] new or resized cells from the hold repair on extracted parasitics"

# The legalizer keeps a padded cell's free sites only while it places that cell, so the new
# buffers get padding of their own, which keeps them off the free sites of a locked scan flop.
set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites
if {[llength $added] > 0} {
  set_placement_padding -instances $added -left $yield_padding_sites -right $yield_padding_sites
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
    }
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
move_trunk_guides $block $trunk_nets $yield_trunk_layers
set_placement_padding -masters $yield_padded_masters -left 0 -right 0
if {[llength $added] > 0} {
  set_placement_padding -instances $added -left 0 -right 0
}
filler_placement $fill_cells
global_connect
if {[llength $added] > 0} {
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/6_eco_drc.rpt -verbose 1
}
read_extracted {slow fast} $eco_dir
worst_hold "shift after"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
worst_hold "func after"

# Trunk spacing
# The router takes the trunk rule's spacing as a cost, and leaves a few neighbours of short trunk
# pieces closer than the rule. The rule's spacing is made hard, and each such neighbour is routed
# again: a signal net where one is near, the trunk itself where the neighbour is a supply or a macro.
source $project_dir/scripts/trunk_spacing.tcl
proc trunk_net_list {block names} {
  set nets {}
  foreach name $names {
    lappend nets [$block findNet $name]
  }
  return $nets
}
proc print_spacing_misses {misses} {
  foreach miss $misses {
    lassign $miss trunk layer x1 y1 x2 y2 gap kind owner
    puts [format "ECO %s on %s at %.3f %.3f is %.3f um from %s %s" $trunk $layer \
      [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$gap / 1000.0}] $kind $owner]
  }
}
# Fences: obstructions on the bands from the layer's minimum spacing to the rule's spacing on
# each side of a trunk piece, across the layer's direction. A band that would touch the trunk's
# own metal is left out.
proc fence_trunk_piece {block trunk layer_name x1 y1 x2 y2} {
  global yield_trunk_layers yield_trunk_spacing
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [$block getDefUnits]
  set rule [expr {round([lindex $yield_trunk_spacing [lsearch $yield_trunk_layers $layer_name]] * $dbu)}]
  set minimum [$layer getSpacing]
  if {[$layer getDirection] eq "VERTICAL"} {
    set bands [list [list [expr {$x1 - $rule}] [expr {$y1 - $rule}] [expr {$x1 - $minimum}] [expr {$y2 + $rule}]] \
                    [list [expr {$x2 + $minimum}] [expr {$y1 - $rule}] [expr {$x2 + $rule}] [expr {$y2 + $rule}]]]
  } else {
    set bands [list [list [expr {$x1 - $rule}] [expr {$y1 - $rule}] [expr {$x2 + $rule}] [expr {$y1 - $minimum}]] \
                    [list [expr {$x1 - $rule}] [expr {$y2 + $minimum}] [expr {$x2 + $rule}] [expr {$y2 + $rule}]]]
  }
  set own {}
  trunk_spacing::wire_boxes [$block findNet $trunk] {
    if {[lindex $box 0] eq $layer_name} {
      lappend own [lrange $box 1 4]
    }
  }
  set fences {}
  foreach band $bands {
    lassign $band b1 c1 b2 c2
    set clear 1
    foreach piece $own {
      lassign $piece a1 d1 a2 d2
      if {$a1 < $b2 + $minimum && $a2 > $b1 - $minimum && $d1 < $c2 + $minimum && $d2 > $c1 - $minimum} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend fences [odb::dbObstruction_create $block $layer $b1 $c1 $b2 $c2]
    } else {
      puts [format "ECO no fence beside %s at %.3f %.3f: the trunk's own metal is there" $trunk \
        [expr {$b1 / double($dbu)}] [expr {$c1 / double($dbu)}]]
    }
  }
  return $fences
}
# Each round routes only the nets that are still too near, so a net that a round moves next to
# another trunk is taken up by the next one.
set spacing_rounds 4
set moved_before {}
for {set round 1} {$round <= $spacing_rounds} {incr round} {
  set spacing_misses [trunk_spacing_misses $block [trunk_net_list $block $trunk_nets] $yield_trunk_layers $yield_trunk_spacing]
  puts "ECO round $round: [llength $spacing_misses] shape pairs closer than [join $yield_trunk_spacing /] um to a clock trunk"
  if {[llength $spacing_misses] == 0} {
    break
  }
  print_spacing_misses $spacing_misses
  $trunk_rule setHardSpacing 1
  set rerouted {}
  set fences {}
  foreach miss $spacing_misses {
    lassign $miss trunk layer x1 y1 x2 y2 gap kind owner
    set name [expr {$kind eq "net" ? $owner : $trunk}]
    # A neighbour that has come back twice is left in place, and the trunk moves instead,
    # since no fence fits where the trunk's own metal stands on both sides of the piece.
    if {$kind eq "net" && [llength [lsearch -all -exact $moved_before $owner]] >= 2} {
      set name $trunk
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
    # A neighbour that came back after an earlier round stands next to a trunk's via stack down
    # to its pin, where the router falls back to the default spacing. Fences on the tracks beside
    # that trunk piece keep the neighbour off them for this round.
    if {$kind eq "net" && $owner in $moved_before} {
      lappend fences {*}[fence_trunk_piece $block $trunk $layer $x1 $y1 $x2 $y2]
    }
  }
  lappend moved_before {*}$rerouted
  puts "ECO round $round: [llength $fences] fences beside trunk pieces"
  puts "ECO round $round: [llength $rerouted] nets routed again: [join $rerouted { }]"
  global_route -start_incremental
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  move_trunk_guides $block $trunk_nets $yield_trunk_layers
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  foreach fence $fences {
    odb::dbObstruction_destroy $fence
  }
}

save_stage 6_eco

# Checks
set errors 0
set off_trunks [trunks_off_layers $block $trunk_nets $yield_trunk_layers]
puts "ECO [llength $off_trunks] clock trunks with wire off [join $yield_trunk_layers /] after the ECO"
set spacing_misses [trunk_spacing_misses $block [trunk_net_list $block $trunk_nets] $yield_trunk_layers $yield_trunk_spacing]
puts "ECO [llength $spacing_misses] shape pairs closer than [join $yield_trunk_spacing /] um to a clock trunk after the ECO"
if {[llength $spacing_misses] > 0} {
  print_spacing_misses $spacing_misses
  puts "ECO-ERROR: [llength $spacing_misses] shape pairs break the trunk spacing"
  incr errors
}
if {[llength $off_trunks] > 0} {
  puts "ECO-ERROR: [join $off_trunks { }] leave [join $yield_trunk_layers /]"
  incr errors
}
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.rpt]
if {$antenna_nets != 0} {
  puts "ECO-ERROR: $antenna_nets nets break the antenna rules, listed in $report_dir/6_eco_antenna.rpt"
  incr errors
}
set violations 0
if {[file exists $report_dir/6_eco_drc.rpt]} {
  set handle [open $report_dir/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO $violations router violations"
if {$violations > 0} {
  puts "ECO-ERROR: $violations violations in $report_dir/6_eco_drc.rpt"
  incr errors
}

estimate_parasitics -global_routing
report_slack_by_clock 6_eco
report_design_area

if {$errors > 0} {
  exit 1
}
