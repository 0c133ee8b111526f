# Metal-only change on a routed final database: spares rewired, no cell added or moved

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

set ::clock_tree_built 1
read_kit {slow fast}
read_db [file join $::env(METAL_START) final.odb]
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "METAL-CHANGE-ERROR: no clock_trunk rule in the database"
  exit 1
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}

# Reserved tracks
# The power grid stage left one obstruction on each reserved Metal5 track, and the router
# keeps off them only while they are in the database.
set reserved_layer [[[ord::get_db] getTech] findLayer $yield_reserved_layer]
set reserved_obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
    incr reserved_obstructions
  }
}
puts "METAL-CHANGE [llength $trunk_nets] clock trunk nets, $reserved_obstructions obstructions on $yield_reserved_layer"
if {$reserved_obstructions == 0} {
  puts "METAL-CHANGE-ERROR: no reserved track obstructions in the start database"
  exit 1
}

# Start cells, fill included
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set start [cell_places $block]

# Spare groups from the plan
set group_plan [dict create]
foreach row $spare_rows {
  foreach {master count} $row {
    dict incr group_plan $master $count
  }
}
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_(\\w+)_(\\d+)$" [$inst getName] -> group stem k] && $stem ne "tie"} {
    dict lappend group_cells $group $inst
  }
}
set complete_groups {}
dict for {group cells} $group_cells {
  set found [dict create]
  foreach inst $cells {
    dict incr found [[$inst getMaster] getName]
  }
  set complete 1
  dict for {master count} $group_plan {
    if {$master ne $spare_tie && (![dict exists $found $master] || [dict get $found $master] != $count)} {
      set complete 0
    }
  }
  if {$complete} {
    lappend complete_groups $group
  }
}
puts "METAL-CHANGE [llength $complete_groups] of [dict size $group_cells] spare groups complete"

# Change file commands
# A spare is free while every input is on one of its group's tie nets (the diode's pin on no
# net) and every output drives nothing. The spares and tie nets are dont_touch, which also
# bars new connections, so the mark is lifted for each rewiring and set again after it.
set touched [dict create]
set taken {}
set used_spares {}

proc change_fail {message} {
  error "METAL-CHANGE-ERROR: $message"
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    change_fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    change_fail "no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    change_fail "no signal pin $pin on [$inst getName]"
  }
  return $iterm
}

proc spare_group {inst} {
  if {![regexp "^(${::spare_prefix}\\d+)_" [$inst getName] -> group]} {
    return ""
  }
  return $group
}

proc is_free {inst} {
  if {$inst in $::taken} {
    return 0
  }
  set group [spare_group $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    } elseif {[[$inst getMaster] getName] in $::spare_open_inputs} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match ${group}_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Pin to net, with dont_touch lifted from the cell and both nets meanwhile
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch $old
  touch $net
}

# spare MASTER TARGET: the free spare of MASTER in the complete group nearest to TARGET, an
# instance name or a point {x y} in um. The group's distance is from its outline.
proc spare {master target} {
  if {[llength $target] == 2 && [string is double -strict [lindex $target 0]]
      && [string is double -strict [lindex $target 1]]} {
    lassign $target x y
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
  } else {
    set box [[find_instance $target] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set choices {}
  foreach group $::complete_groups {
    set cells [dict get $::group_cells $group]
    set x1 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    lappend choices [list [expr {hypot($dx, $dy)}] $group]
  }
  foreach choice [lsort -real -index 0 $choices] {
    lassign $choice distance group
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [dict get $::group_cells $group]] {
      if {[[$inst getMaster] getName] eq $master && [is_free $inst]} {
        lappend ::taken $inst
        lappend ::used_spares [list [$inst getName] $master [expr {$distance / double($::dbu)}]]
        puts [format "METAL-CHANGE %s taken for %s, its group %.1f um away" [$inst getName] $target \
          [expr {$distance / double($::dbu)}]]
        return [$inst getName]
      }
    }
  }
  change_fail "no complete spare group holds a free $master"
}

# spare_connect SPARE PIN NET: a spare's input from its tie net, or its open output, to NET
proc spare_connect {name pin net_name} {
  set inst [find_instance $name]
  if {[spare_group $inst] eq "" || $inst ni $::taken} {
    change_fail "$name is no spare taken by this change"
  }
  set iterm [find_pin $inst $pin]
  set old [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$old ne "NULL" && [llength [$old getITerms]] > 1} {
      change_fail "$name/$pin already drives [$old getName]"
    }
  } elseif {$old ne "NULL" && ![string match [spare_group $inst]_low_* [$old getName]]} {
    change_fail "$name/$pin is already on [$old getName]"
  }
  rewire $iterm [find_net $net_name]
}

# pin_move INSTANCE PIN NET: a pin of a placed cell from its net to NET
proc pin_move {name pin net_name} {
  set inst [find_instance $name]
  set iterm [find_pin $inst $pin]
  if {[$iterm getNet] eq "NULL"} {
    change_fail "$name/$pin is on no net"
  }
  rewire $iterm [find_net $net_name]
}

# pin_net INSTANCE PIN: the net of a pin
proc pin_net {name pin} {
  set net [[find_pin [find_instance $name] $pin] getNet]
  if {$net eq "NULL"} {
    change_fail "$name/$pin is on no net"
  }
  return [$net getName]
}

# new_net NAME: an empty net, for a spare's output
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    change_fail "net $name is already in the database"
  }
  odb::dbNet_create $::block $name
  return $name
}

# Cells against the start: added, removed, resized, moved, and fill changed
proc cell_changes {start now} {
  set changes [dict create added {} removed {} resized {} moved {} fill {}]
  dict for {name item} $now {
    lassign $item master x y orient status
    if {![dict exists $start $name]} {
      dict lappend changes [expr {$master in $::fill_cells ? "fill" : "added"}] $name
      continue
    }
    lassign [dict get $start $name] start_master start_x start_y start_orient start_status
    set kind [expr {$master in $::fill_cells ? "fill" : ""}]
    if {$master ne $start_master} {
      dict lappend changes [expr {$kind ne "" ? $kind : "resized"}] $name
    } elseif {$x != $start_x || $y != $start_y || $orient ne $start_orient || $status ne $start_status} {
      dict lappend changes [expr {$kind ne "" ? $kind : "moved"}] $name
    }
  }
  dict for {name item} $start {
    if {![dict exists $now $name]} {
      dict lappend changes [expr {[lindex $item 0] in $::fill_cells ? "fill" : "removed"}] $name
    }
  }
  return $changes
}

proc print_changes {changes} {
  set count 0
  foreach kind {added removed resized moved fill} {
    set names [dict get $changes $kind]
    incr count [llength $names]
    if {[llength $names] > 0} {
      puts "METAL-CHANGE-ERROR: [llength $names] cells $kind: [join [lrange $names 0 19] { }]"
    }
  }
  return $count
}

# Change
# The trunks keep their rule and layers through the hook, which the global router needs
# before its first pass over the database.
set router_options {}
if {[info exists env(ROUTE_HOOK)] && $env(ROUTE_HOOK) ne ""} {
  source $env(ROUTE_HOOK)
}
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set change_file [file normalize $::env(METAL_CHANGE)]
global_route -start_incremental
if {[catch {source $change_file} message]} {
  puts [expr {[string match METAL-CHANGE-ERROR* $message] ? $message : "METAL-CHANGE-ERROR: $change_file: $message"}]
  exit 1
}
puts "METAL-CHANGE [llength $used_spares] spares used, [dict size $touched] nets touched: [join [dict keys $touched] { }]"
if {[print_changes [cell_changes $start [cell_places $block]]] > 0} {
  puts "METAL-CHANGE-ERROR: $change_file changes cells, which needs new base layers"
  exit 1
}
if {[llength $used_spares] == 0} {
  puts "METAL-CHANGE-ERROR: $change_file uses no spare"
  exit 1
}

# Drivers of the touched nets
set errors 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    puts "METAL-CHANGE-ERROR: net $name has $drivers drivers and $loads loads"
    incr errors
  }
}
if {$errors > 0} {
  exit 1
}

# Routing of the touched nets
# Fill stays, since it is base layers.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/metal_change_congestion.rpt

# Trunk guides on the trunk layers, as in the route stage
set tech [[ord::get_db] getTech]
set lower [$tech findLayer [lindex $yield_trunk_layers 0]]
set upper [$tech findLayer [lindex $yield_trunk_layers end]]
foreach name $trunk_nets {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $yield_trunk_layers} {
      set box [$guide getBox]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $lower $upper $box 0
      odb::dbGuide_create $net $upper $lower $box 0
    }
  }
}

detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $report_dir/metal_change_drc.rpt -verbose 1

# Checks
# An antenna is never cured here, since a diode or a larger cell is a base-layer change. The
# change file can join the group's open sg13g2_antennanp to the net instead.
set changes [cell_changes $start [cell_places $block]]
incr errors [print_changes $changes]
set antenna_nets [check_antennas -report_file $report_dir/metal_change_antenna.rpt]
if {$antenna_nets != 0} {
  puts "METAL-CHANGE-ERROR: $antenna_nets nets break the antenna rules, listed in $report_dir/metal_change_antenna.rpt"
  incr errors
}
set violations 0
if {[file exists $report_dir/metal_change_drc.rpt]} {
  set handle [open $report_dir/metal_change_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$violations > 0} {
  puts "METAL-CHANGE-ERROR: $violations router violations in $report_dir/metal_change_drc.rpt"
  incr errors
}
set reserved_after 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
    incr reserved_after
  }
}
if {$reserved_after != $reserved_obstructions} {
  puts "METAL-CHANGE-ERROR: $reserved_after reserved track obstructions, $reserved_obstructions at the start"
  incr errors
}

set report [open $report_dir/metal_change.rpt w]
foreach kind {added removed resized moved} {
  puts $report "cells_$kind [llength [dict get $changes $kind]]"
}
puts $report "fill_changed [llength [dict get $changes fill]]"
puts $report "nets_rerouted [dict size $touched]"
puts $report "antenna_nets $antenna_nets"
puts $report "router_violations $violations"
foreach item $used_spares {
  lassign $item name master distance
  puts $report [format "spare %s %s %.1f" $name $master $distance]
}
foreach name [dict keys $touched] {
  puts $report "rerouted $name"
}
close $report
puts "METAL-CHANGE cells added [llength [dict get $changes added]], removed [llength [dict get $changes removed]],\
 resized [llength [dict get $changes resized]], moved [llength [dict get $changes moved]],\
 fill changed [llength [dict get $changes fill]], nets rerouted [dict size $touched]"

if {$errors > 0} {
  write_db $flow_build/metal_change_failed.odb
  exit 1
}

# The finish stage takes the change as its routed checkpoint
save_stage 6_eco
estimate_parasitics -global_routing
report_slack_by_clock metal_change
