# Metal-only change on a routed final database: spares rewired, no cell added or moved

source [file join [file dirname [info script]] config.tcl]

# New nets, and touched nets whose wire lies on the route layers, stay on them, and taps prefer
# such nets. A net that keeps its wire and gains a pin may also add wire on the clock layers,
# since the leaf nets of the clock trees run there, so the change may make new masks for all
# the mask layers. A net joins no more inputs than the library's fanout limit.
set metal_change_layers {Metal1 Metal2 Metal3}
set metal_mask_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set max_fanout 8

set_thread_count $thread_count

set ::clock_tree_built 1
read_kit {slow fast}
read_db [file join $::env(METAL_START) final.odb]
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set change_top [lindex $metal_change_layers end]
set_routing_layers -signal Metal2-$change_top -clock [join $yield_trunk_layers -]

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

# A net that only gains pins keeps its wire, and the router goes on from it. A net that loses
# a pin is routed again whole.
set lost [dict create]

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::spare_open_inputs} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Pin to net, with dont_touch lifted from the cell and both nets meanwhile
proc connect_held {iterm net} {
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
}

# An input joins a net only below the library's fanout limit
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {[$iterm isInputSignal] && [net_loads $net] >= $::max_fanout} {
    change_fail "[$net getName] already has [net_loads $net] loads, the fanout limit"
  }
  connect_held $iterm $net
  touch $old
  touch $net
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] 1
  }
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

# Spare flops
# A taken spare flop's clock, reset and scan pins join the trees of its clock domain, whose
# flops the start's chain report names with their clocks.
set chains [dict create]
set chain_report [env_or METAL_CHAINS ""]
if {$chain_report ne ""} {
  set handle [open $chain_report]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position kind instance clock
    dict lappend chains $chain [list $kind $instance $clock]
  }
  close $handle
}
set flop_lines {}
set spreads [dict create]
set stitched {}

proc domain_flops {domain} {
  set flops {}
  dict for {chain entries} $::chains {
    foreach entry $entries {
      lassign $entry kind instance clock
      if {$kind eq "flop" && $clock eq $domain} {
        set inst [$::block findInst $instance]
        if {$inst ne "NULL"} {
          lappend flops $inst
        }
      }
    }
  }
  if {[llength $flops] == 0} {
    change_fail "the chain report names no flop of $domain"
  }
  return $flops
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers, inverters and clock gates: the port or the instance that
# drives the tree, its master, and whether a clock gate lies on the way
proc tree_source {net} {
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] "" $gated]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $master $gated]
    }
    if {$net eq "NULL"} {
      return [list "" "" $gated]
    }
  }
}

# A clock leaf drives flops alone
proc clock_leaf {net domain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
        return "no leaf"
      }
    }
  }
  lassign [tree_source $net] source master gated
  if {$source ne $domain} {
    return "no net of $domain"
  }
  return [expr {$gated ? "gated" : "ungated"}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_distance {net inst} {
  lassign [inst_center $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [inst_center [$iterm getInst]] term_x term_y
    set gap [expr {abs($term_x - $x) + abs($term_y - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc nearest_net {nets inst} {
  set choices {}
  foreach net $nets {
    set distance [net_distance $net $inst]
    if {$distance ne ""} {
      lappend choices [list $distance $net]
    }
  }
  return [lmap choice [lsort -integer -index 0 $choices] {lindex $choice 1}]
}

proc taken_flop {name} {
  set inst [find_instance $name]
  if {[spare_group $inst] eq "" || $inst ni $::taken} {
    change_fail "$name is no spare taken by this change"
  }
  if {![[$inst getMaster] isSequential]} {
    change_fail "$name is no flop"
  }
  return $inst
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc clock_spread {domain} {
  if {![dict exists $::spreads $domain]} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [domain_flops $domain] {
      set arrival [pin_arrival [$inst findITerm CLK]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      change_fail "no clock arrival at the flops of $domain"
    }
    set arrivals [lsort -real $arrivals]
    dict set ::spreads $domain [list [lindex $arrivals 0] [lindex $arrivals end]]
  }
  return [dict get $::spreads $domain]
}

# spare_flop_clock SPARE DOMAIN: the clock pin joins the nearest ungated leaf net of DOMAIN with
# fewer than spare_clock_fanout sinks, within spare_reach, at which the flop's arrival lies within
# the spread of the domain's flops at the slow corner (design review, finding J2)
proc spare_flop_clock {name domain} {
  set inst [taken_flop $name]
  set clock_pin [find_pin $inst CLK]
  set tie [$clock_pin getNet]
  lassign [clock_spread $domain] earliest latest
  set leaves {}
  foreach flop [domain_flops $domain] {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL" && $net ni $leaves && [net_loads $net] < $::spare_clock_fanout
        && [clock_leaf $net $domain] eq "ungated"} {
      lappend leaves $net
    }
  }
  # Leaves within the spares' reach, nearest first, since a longer clock wire would break the
  # antenna ratio and add its own delay (design review, finding M5)
  set near {}
  foreach net [nearest_net $leaves $inst] {
    if {[net_distance $net $inst] <= $::spare_reach * $::dbu} {
      lappend near $net
    }
  }
  foreach net [lrange $near 0 11] {
    connect_held $clock_pin $net
    estimate_parasitics -placement
    set arrival [pin_arrival $clock_pin]
    puts [format "METAL-CHANGE trial %s on %s: arrival %.3f, %.1f um" $name [$net getName] $arrival \
      [expr {[net_distance $net $inst] / double($::dbu)}]]
    if {$arrival ne "" && $arrival >= $earliest && $arrival <= $latest} {
      connect_held $clock_pin $tie
      rewire $clock_pin $net
      lappend ::flop_lines [format "flop_clock %s %s arrival %.3f earliest %.3f latest %.3f" \
        $name [$net getName] $arrival $earliest $latest]
      puts "METAL-CHANGE [lindex $::flop_lines end]"
      return [$net getName]
    }
  }
  connect_held $clock_pin $tie
  change_fail "no ungated leaf net of $domain with room keeps $name within the spread of its flops"
}

# spare_flop_reset SPARE DOMAIN: the reset pin joins the nearest net with room of the reset tree
# that serves most of the domain's flops, among the nets that reach their reset pins
proc spare_flop_reset {name domain} {
  set inst [taken_flop $name]
  set reset_pin [find_pin $inst RESET_B]
  set roots [dict create]
  foreach flop [domain_flops $domain] {
    set pin [$flop findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [tree_source [$pin getNet]] source master
    if {$source eq "" || $master in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      continue
    }
    dict lappend roots $source [$pin getNet]
  }
  set root ""
  dict for {source nets} $roots {
    if {$root eq "" || [llength $nets] > [llength [dict get $roots $root]]} {
      set root $source
    }
  }
  if {$root eq ""} {
    change_fail "no flop of $domain has a reset"
  }
  set nets {}
  foreach net [lsort -unique [dict get $roots $root]] {
    if {[net_loads $net] < $::max_fanout} {
      lappend nets $net
    }
  }
  set net [lindex [on_change_layers [nearest_net $nets $inst]] 0]
  if {$net eq ""} {
    change_fail "no net of the reset tree from $root has room for $name"
  }
  rewire $reset_pin $net
  lappend ::flop_lines "flop_reset $name [$net getName] root $root"
  puts "METAL-CHANGE [lindex $::flop_lines end]"
  return [$net getName]
}

# Layers of a net's wire
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      set via NULL
    }
    if {$via ne "NULL"} {
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {[$decoder getLayer] ne "NULL"} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc off_change_layers {net} {
  set layers {}
  foreach layer [wire_layers $net] {
    if {$layer ni $::metal_change_layers} {
      lappend layers $layer
    }
  }
  return $layers
}

# Nets whose wire lies on the change's layers come first, since a touched net may be routed
# again and only those keep the other layers' masks
proc on_change_layers {nets} {
  set inside {}
  set outside {}
  foreach net $nets {
    if {[llength [off_change_layers $net]] == 0} {
      lappend inside $net
    } else {
      lappend outside $net
    }
  }
  return [concat $inside $outside]
}

# tap NET TARGET: the net of NET's buffer tree, NET included, that has room for one more input,
# lies on the change's layers where one does, and is nearest to the instance TARGET
proc tap {net_name target} {
  set nets [list [find_net $net_name]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  set room {}
  foreach net $nets {
    if {[net_loads $net] < $::max_fanout} {
      lappend room $net
    }
  }
  set net [lindex [on_change_layers [nearest_net $room [find_instance $target]]] 0]
  if {$net eq ""} {
    change_fail "no net of the tree of $net_name has room"
  }
  puts "METAL-CHANGE tap [$net getName] for $net_name at $target"
  return [$net getName]
}

# spare_flop_scan SPARE DOMAIN: the scan enable joins the nearest net of scan_en's tree with
# room, and the flop goes into a link between two flops of DOMAIN, none of them a synchronizer
# stage, that adds the least wire. The link's net is routed again whole, so only a link whose
# wire lies on the change's layers is taken. The flop's output must be on its net already.
proc link_free {entry domain} {
  lassign $entry kind instance clock
  return [expr {$kind eq "flop" && $clock eq $domain && ![string match *sync* $instance]
                && ![string match u_rst_* $instance]}]
}

proc spare_flop_scan {name domain} {
  set inst [taken_flop $name]
  set output [[find_pin $inst Q] getNet]
  if {$output eq "NULL"} {
    change_fail "$name/Q is on no net: connect the flop's output before its scan pins"
  }

  set enables {}
  foreach flop [domain_flops $domain] {
    set net [[$flop findITerm SCE] getNet]
    if {$net ne "NULL" && $net ni $enables && [net_loads $net] < $::max_fanout
        && [lindex [tree_source $net] 0] eq "scan_en"} {
      lappend enables $net
    }
  }
  set enable [lindex [on_change_layers [nearest_net $enables $inst]] 0]
  if {$enable eq ""} {
    change_fail "no net of scan_en's tree has room for $name"
  }

  lassign [inst_center $inst] x y
  set links {}
  dict for {chain entries} $::chains {
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
      set first [lindex $entries $index]
      set second [lindex $entries [expr {$index + 1}]]
      if {![link_free $first $domain] || ![link_free $second $domain]} {
        continue
      }
      set first_inst [$::block findInst [lindex $first 1]]
      set second_inst [$::block findInst [lindex $second 1]]
      set link [[$second_inst findITerm SCD] getNet]
      if {$link eq "NULL" || [llength [off_change_layers $link]] > 0} {
        continue
      }
      lassign [inst_center $first_inst] x1 y1
      lassign [inst_center $second_inst] x2 y2
      set cost [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y) - abs($x2 - $x1) - abs($y2 - $y1)}]
      lappend links [list $cost $chain $index]
    }
  }
  if {[llength $links] == 0} {
    change_fail "no chain link of $domain on the change's layers for $name"
  }
  lassign [lindex [lsort -integer -index 0 $links] 0] cost chain index
  set entries [dict get $::chains $chain]
  set next [$::block findInst [lindex $entries [expr {$index + 1}] 1]]
  set scan_in [$next findITerm SCD]
  set link [$scan_in getNet]

  rewire [find_pin $inst SCE] $enable
  rewire [find_pin $inst SCD] $link
  rewire $scan_in $output
  dict set ::chains $chain [linsert $entries [expr {$index + 1}] [list flop $name $domain]]
  lappend ::flop_lines [format "flop_scan %s enable %s chain %s position %d link %s after %s wire %.1f" \
    $name [$enable getName] $chain [expr {$index + 1}] [$link getName] [lindex $entries $index 1] \
    [expr {$cost / double($::dbu)}]]
  puts "METAL-CHANGE [lindex $::flop_lines end]"
}

# spare_flop SPARE DOMAIN: clock, reset and scan pins together
proc spare_flop {name domain} {
  spare_flop_clock $name $domain
  spare_flop_reset $name $domain
  spare_flop_scan $name $domain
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
if {[info exists env(METAL_LAYER_HOOK)] && $env(METAL_LAYER_HOOK) ne ""} {
  source $env(METAL_LAYER_HOOK)
}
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

# Used spare flops
# Each must have its clock on an ungated leaf of at most spare_clock_fanout sinks and its reset,
# scan enable and scan input off its group's ties.
foreach inst $taken {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set group [spare_group $inst]
  foreach pin {CLK RESET_B SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [string match ${group}_low_* [$net getName]]} {
      puts "METAL-CHANGE-ERROR: used spare flop [$inst getName] has $pin on a tie or on no net"
      incr errors
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && ![string match ${group}_low_* [$clock_net getName]]} {
    set domain [lindex [tree_source $clock_net] 0]
    set leaf [clock_leaf $clock_net $domain]
    if {$leaf ne "ungated"} {
      puts "METAL-CHANGE-ERROR: used spare flop [$inst getName] has its clock on [$clock_net getName], $leaf"
      incr errors
    } elseif {[net_loads $clock_net] > $spare_clock_fanout} {
      puts "METAL-CHANGE-ERROR: used spare flop [$inst getName] has its clock on [$clock_net getName],\
 a leaf of [net_loads $clock_net] sinks"
      incr errors
    }
  }
}
if {$errors > 0} {
  exit 1
}

# Chain report, with the used spare flops in their links
if {[dict size $chains] > 0} {
  set handle [open $report_dir/scan_chains.txt w]
  puts $handle "# chain position kind instance clock"
  dict for {chain entries} $chains {
    set position 0
    foreach entry $entries {
      puts $handle "$chain $position [join $entry { }]"
      incr position
    }
  }
  close $handle
  puts "METAL-CHANGE chains of [join [lmap {chain entries} $chains {llength $entries}] {, }] elements"
}

# Routing of the touched nets
# A net that lost a pin is routed again whole, so its wire must lie on the mask layers.
# Fill stays, since it is base layers.
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  set off {}
  foreach layer [wire_layers $net] {
    if {$layer ni $metal_mask_layers} {
      lappend off $layer
    }
  }
  if {[llength $off] > 0} {
    puts "METAL-CHANGE-ERROR: net $name loses a pin and has wire on [join $off {, }], outside the mask layers"
    incr errors
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$errors > 0} {
  exit 1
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

# The router may move neighbouring wires to make way, on any signal layer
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
foreach line $flop_lines {
  puts $report $line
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
