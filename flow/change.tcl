# Functional change on a routed database: the patch of a new synthesis placed and routed
# around the start cells, which stay where they are

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(ECO_START)
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set change_dir [file normalize $::env(ECO_CHANGE)]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "CHANGE-ERROR: no clock_trunk rule in the database"
  exit 1
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}

# Start cells, for the figures
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
}

remove_fillers
global_route -start_incremental

# Patch
# Names from synthesis escape their brackets as the database does.
set added {}
set new_registers {}
set pending {}
set released {}
set touched [dict create]
set tie_count 0

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
proc new_instance {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "CHANGE-ERROR: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "CHANGE-ERROR: instance $name is already in the database"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "CHANGE-ERROR: net $name is already in the database"
  }
  return [odb::dbNet_create $::block $name]
}
proc pin_of {inst_name pin} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "CHANGE-ERROR: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "CHANGE-ERROR: no pin $pin on $inst_name"
  }
  return $iterm
}
proc eco_net {name} {
  new_net [db_name $name]
}
proc eco_cell {name master} {
  new_instance [db_name $name] $master
}
proc eco_register {name master} {
  lappend ::new_registers [new_instance [db_name $name] $master]
}
proc eco_connect {inst_name pin reference} {
  set iterm [pin_of $inst_name $pin]
  lassign $reference kind name driver_pin
  switch $kind {
    net {
      $iterm connect [$::block findNet [db_name $name]]
    }
    const {
      # Each constant pin gets a tie cell of its own, as in the flow
      incr ::tie_count
      lassign [expr {$name ? $::tie_high : $::tie_low}] master port
      set tie [new_instance eco_tie_$::tie_count $master]
      set net [new_net eco_tie_net_$::tie_count]
      [$tie findITerm $port] connect $net
      $iterm connect $net
    }
    pin {
      set root [[pin_of $name $driver_pin] getNet]
      if {$root eq "NULL"} {
        error "CHANGE-ERROR: $name/$driver_pin drives no net"
      }
      $iterm connect $root
      lappend ::pending [list $iterm $root]
    }
    port {
      set root [[$::block findBTerm $name] getNet]
      $iterm connect $root
      lappend ::pending [list $iterm $root]
    }
    default {
      error "CHANGE-ERROR: unknown reference $reference"
    }
  }
}
proc eco_move {inst_name pin reference} {
  set iterm [pin_of $inst_name $pin]
  set old [$iterm getNet]
  lappend ::released $old
  touch $old
  $iterm disconnect
  eco_connect $inst_name $pin $reference
}

source $change_dir/patch.tcl

# Scan enable of the new flops, from the scan_en tree
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach inst $new_registers {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_en_net
    lappend pending [list $enable $scan_en_net]
  }
}
puts "CHANGE [llength $added] cells and [llength $new_registers] registers added, [llength $pending] pins to join to the database's nets"

# Dead gates
# A gate whose outputs drive nothing once the changed pins have moved goes, with the
# repair buffers and diodes that served only it, back to the registers and ports.
set removed [dict create]
set destroyed [dict create]
set candidates {}
foreach net $released {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[dict exists $destroyed $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$master getName] in $fill_cells} {
    continue
  }
  set dead 1
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {[llength [$net getBTerms]] > 0} {
        set dead 0
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![is_diode [$load getInst]]} {
          set dead 0
        }
      }
    } else {
      lappend inputs $net
    }
  }
  if {!$dead} {
    continue
  }
  foreach net $outputs {
    foreach load [$net getITerms] {
      set diode [$load getInst]
      if {[is_diode $diode]} {
        dict set removed [$diode getName] [[$diode getMaster] getName]
        dict set destroyed $diode 1
        odb::dbInst_destroy $diode
      }
    }
  }
  dict set removed $name [$master getName]
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
  }
}
puts "CHANGE [dict size $removed] cells removed: [join [dict keys $removed] { }]"

# Placement
# Each new cell starts at the mean of the cells that it connects to, over nets of a few pins.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}
set anchors [dict create]
foreach item $pending {
  lassign $item iterm root
  if {[llength [$root getITerms]] <= 16} {
    foreach term [$root getITerms] {
      if {[$term isOutputSignal]} {
        dict lappend anchors [$iterm getInst] [inst_center [$term getInst]]
      }
    }
  }
}
set neighbours [dict create]
foreach inst $added {
  set fixed [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : {}}]
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach term [$net getITerms] {
      set other [$term getInst]
      if {$other eq $inst} {
        continue
      }
      if {[dict exists $is_added $other]} {
        lappend moving $other
      } else {
        lappend fixed [inst_center $other]
      }
    }
  }
  dict set neighbours $inst [list $fixed $moving]
}
set total_x 0
set total_y 0
set count 0
dict for {inst pair} $neighbours {
  foreach point [lindex $pair 0] {
    set total_x [expr {$total_x + [lindex $point 0]}]
    set total_y [expr {$total_y + [lindex $point 1]}]
    incr count
  }
}
if {$count == 0} {
  puts "CHANGE-ERROR: no new cell connects to a placed cell"
  exit 1
}
set position [dict create]
foreach inst $added {
  dict set position $inst [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $added {
    lassign [dict get $neighbours $inst] fixed moving
    set points $fixed
    foreach other $moving {
      lappend points [dict get $position $other]
    }
    if {[llength $points] == 0} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set next $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set position $next
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, with the yield padding
proc place_new_cells {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::yield_padded_masters -left $::yield_padding_sites -right $::yield_padding_sites
  set_placement_padding -instances $cells -left $::yield_padding_sites -right $::yield_padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $::yield_padded_masters -left 0 -right 0
  set_placement_padding -instances $cells -left 0 -right 0
  check_placement -verbose
}
place_new_cells $added

# Join the pins to the nearest net of the driver's buffer tree that has room. A clock pin
# takes only a leaf net, whose loads are registers or gates, so that no trunk gains a load.
# A new clock gate's clock pin moves again once its leaf buffers stand.
proc buffer_tree {root} {
  set nets [list $root]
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
  return $nets
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set crowded 0
set gate_clocks {}
foreach item $pending {
  lassign $item iterm root
  set inst [$iterm getInst]
  lassign [inst_center $inst] x y
  set clock [expr {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$root getSigType] eq "CLOCK"}]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gate_clocks $item
  }
  $iterm disconnect
  set best ""
  set best_distance 0
  set nearest ""
  set nearest_distance 0
  foreach net [buffer_tree $root] {
    set loads [net_loads $net]
    if {$clock} {
      set leaf 1
      foreach load $loads {
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set distance ""
    foreach term [$net getITerms] {
      lassign [inst_center [$term getInst]] term_x term_y
      set gap [expr {abs($term_x - $x) + abs($term_y - $y)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance eq ""} {
      continue
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[llength $loads] < $cts_leaf_fanout && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
    incr crowded
  }
  if {$best eq ""} {
    puts "CHANGE-ERROR: no net to join [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$root getName]"
    exit 1
  }
  $iterm connect $best
  touch $best
}
puts "CHANGE [llength $pending] pins joined, $crowded of them to a net at its fanout limit"

# Leaf buffers under the new clock gates, one for each group of up to 8 registers by position
set clock_buffer [lindex $cts_buffers 1]
set clock_buffers {}
set new_trunks {}
foreach inst $added {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsort -command {apply {{a b} {
    set difference [expr {[lindex [inst_center [$a getInst]] 0] - [lindex [inst_center [$b getInst]] 0]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
  }}} [net_loads $gated]]
  $gated setSigType CLOCK
  if {[llength $sinks] <= $cts_leaf_fanout} {
    continue
  }
  set groups [expr {([llength $sinks] + $cts_leaf_fanout - 1) / $cts_leaf_fanout}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set index [expr {[llength $clock_buffers] + 1}]
    set buffer [new_instance eco_clkbuf_$index $clock_buffer]
    set leaf [new_net eco_clknet_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign [inst_center [$sink getInst]] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      $sink disconnect
      $sink connect $leaf
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($sum_x / [llength $members] - [$master getWidth] / 2)}] \
      [expr {round($sum_y / [llength $members] - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    touch $leaf
  }
  $gated setNonDefaultRule $trunk_rule
  lappend new_trunks [$gated getName]
  touch $gated
}
if {[llength $clock_buffers] > 0} {
  place_new_cells $clock_buffers
}
lappend trunk_nets {*}$new_trunks
puts "CHANGE [llength $clock_buffers] leaf buffers under [llength $new_trunks] new clock gates"

# Clock gates by arrival
# A new gate on a leaf net clocks its flops a gate and a leaf buffer behind the rest of the tree,
# which the hold repair then pays for. Each gate's delay to its flops is measured on the leaf net
# that it joined above, and the nets of its root's tree whose arrival is nearest the flops' mean
# less that delay are tried on the estimate, since a long branch on a trunk also delays every flop
# behind it. A trial costs the larger of the new flops' offset from the mean and the tree's growth
# beyond its spread. Of the trials within a quarter of that spread of the least cost, the gate
# takes the nearest net.
proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
proc clock_sinks {net} {
  set nets [list $net]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output NULL
      if {[string match sg13g2_buf_* [$master getName]]} {
        set output [$inst findITerm X]
      } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        set output [$inst findITerm GCLK]
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}
proc arrival_figures {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set arrivals [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}

estimate_parasitics -placement
set is_new_register [dict create]
foreach inst $new_registers {
  dict set is_new_register $inst 1
}
set tree_sinks [dict create]
set gate_moves {}
foreach item $gate_clocks {
  lassign $item iterm root
  set gate [$iterm getInst]
  if {![dict exists $tree_sinks $root]} {
    set sinks {}
    foreach sink [clock_sinks $root] {
      if {![dict exists $is_new_register [$sink getInst]]} {
        lappend sinks $sink
      }
    }
    dict set tree_sinks $root $sinks
  }
  lassign [arrival_figures [dict get $tree_sinks $root]] mean earliest latest
  set flops [lindex [arrival_figures [clock_sinks [[$gate findITerm GCLK] getNet]]] 0]
  set arrival [pin_arrival $iterm]
  if {$mean eq "" || $flops eq "" || $arrival eq ""} {
    puts "CHANGE-ERROR: no clock arrival at [$gate getName], its flops or the flops of [$root getName]"
    exit 1
  }
  lappend gate_moves [list $iterm $root [expr {$mean - ($flops - $arrival)}]]
}

set trial_count 12
set joined_trunks {}
set gate_trials [dict create]
set gate_lines [dict create]
foreach move $gate_moves {
  lassign $move iterm root target
  set gate [$iterm getInst]
  set gate_sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  lassign [arrival_figures [dict get $tree_sinks $root]] mean earliest latest
  set spread [expr {$latest - $earliest}]
  lassign [inst_center $gate] x y
  set candidates {}
  foreach net [buffer_tree $root] {
    set loads {}
    foreach load [net_loads $net] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0 || [llength $loads] >= $cts_leaf_fanout} {
      continue
    }
    # Arrival at the load nearest the gate
    set distance ""
    foreach load $loads {
      lassign [inst_center [$load getInst]] load_x load_y
      set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
        set nearest $load
      }
    }
    set arrival [pin_arrival $nearest]
    if {$arrival ne ""} {
      lappend candidates [list $net [expr {abs($arrival - $target)}] $distance $arrival]
    }
  }
  if {[llength $candidates] == 0} {
    puts "CHANGE-ERROR: no net of [$root getName] with room for [$gate getName]"
    exit 1
  }

  # Trials
  set start_net [$iterm getNet]
  set trials {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$trial_count - 1}]] {
    lassign $candidate net error distance arrival
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set flops [lindex [arrival_figures $gate_sinks] 0]
    lassign [arrival_figures [dict get $tree_sinks $root]] trial_mean trial_earliest trial_latest
    set growth [expr {max(0.0, $trial_latest - $latest, $earliest - $trial_earliest)}]
    set cost [expr {max(abs($flops - $trial_mean), $growth)}]
    lappend trials [list $net $cost $distance $arrival $flops $trial_mean $growth]
  }
  set trials [lsort -real -index 1 $trials]
  set least [lindex $trials 0 1]
  set best ""
  foreach trial $trials {
    if {[lindex $trial 1] <= $least + $spread / 4 && ($best eq "" || [lindex $trial 2] < [lindex $best 2])} {
      set best $trial
    }
  }
  lassign $best net cost distance arrival flops trial_mean growth
  $iterm disconnect
  $iterm connect $net
  touch $start_net
  touch $net
  set kind leaf
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    set kind trunk
    lappend joined_trunks [$net getName]
  }
  set line [format "clock_gate %s net %s %s arrival %.3f target %.3f flops %.3f mean %.3f spread %.3f growth %.3f distance %.1f" \
    [$gate getName] [$net getName] $kind $arrival $target $flops $trial_mean $spread $growth \
    [expr {$distance / double([$block getDefUnits])}]]
  dict set gate_trials $iterm [list $target $spread $trials]
  dict set gate_lines [$gate getName] $line
  puts "CHANGE $line"
}
estimate_parasitics -placement

# Scan: each new flop goes into a link between two clk_core flops, taking the shortest chain
# among the links that add at most 100 um more wire than the best one, so that the chains stay
# near balance. Synchronizer stages keep their links, so that each still feeds only its next stage.
set link_tolerance [expr {round(100.0 * [$block getDefUnits])}]
set chains [dict create]
set handle [open $::env(ECO_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position kind instance clock
  dict lappend chains $chain [list $kind $instance $clock]
}
close $handle
proc link_free {entry} {
  lassign $entry kind instance clock
  return [expr {$kind eq "flop" && $clock eq "clk_core" && ![string match *sync* $instance] && ![string match u_rst_* $instance]}]
}
set stitched {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [inst_center $inst] x y
  set links {}
  dict for {chain entries} $chains {
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
      set first [lindex $entries $index]
      set second [lindex $entries [expr {$index + 1}]]
      if {![link_free $first] || ![link_free $second]} {
        continue
      }
      lassign [inst_center [$block findInst [lindex $first 1]]] x1 y1
      lassign [inst_center [$block findInst [lindex $second 1]]] x2 y2
      set cost [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y) - abs($x2 - $x1) - abs($y2 - $y1)}]
      lappend links [list $cost $chain $index [llength $entries]]
    }
  }
  set best ""
  if {[llength $links] > 0} {
    set least [lindex [lsort -integer -index 0 $links] 0 0]
    foreach link $links {
      lassign $link cost chain index length
      if {$cost <= $least + $link_tolerance &&
          ($best eq "" || $length < [lindex $best 3] || ($length == [lindex $best 3] && $cost < [lindex $best 0]))} {
        set best $link
      }
    }
  }
  if {$best eq ""} {
    puts "CHANGE-ERROR: no chain link for [$inst getName]"
    exit 1
  }
  lassign $best cost chain index
  set entries [dict get $chains $chain]
  set next [$block findInst [lindex [lindex $entries [expr {$index + 1}]] 1]]
  set scan_in [$next findITerm SCD]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $link
  set output [[$inst findITerm Q] getNet]
  $scan_in connect $output
  touch $link
  touch $output
  dict set chains $chain [linsert $entries [expr {$index + 1}] [list flop [$inst getName] clk_core]]
  lappend stitched [list [$inst getName] $chain [expr {$index + 1}] [expr {$cost / double([$block getDefUnits])}]]
}
set report [open $report_dir/scan_chains.txt w]
puts $report "# chain position kind instance clock"
dict for {chain entries} $chains {
  set position 0
  foreach entry $entries {
    puts $report "$chain $position [join $entry { }]"
    incr position
  }
}
close $report
set lengths {}
dict for {chain entries} $chains {
  lappend lengths [llength $entries]
}
puts "CHANGE [llength $stitched] new flops stitched, chains of [join $lengths {, }] elements"

# Buffering and setup repair of the new logic
# The patch comes with the synthesis sizes and the pins joined to full nets, so the nets that it
# loads are buffered and its paths repaired. Start cells keep their masters, here and in the
# hold repair of the ECO stage that follows, since the database keeps their dont-touch mark.
foreach inst $added {
  dict set is_added $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_remap -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
puts "CHANGE [expr {[llength $added] - [dict size $is_added]}] buffers from the repair of the new logic"
place_new_cells $added

# Routing of the changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set router_options {}
if {[info exists env(ROUTE_HOOK)] && $env(ROUTE_HOOK) ne ""} {
  source $env(ROUTE_HOOK)
}
global_route -end_incremental
proc trunk_guides {names} {
  set tech [$::db getTech]
  set lower [$tech findLayer [lindex $::yield_trunk_layers 0]]
  set upper [$tech findLayer [lindex $::yield_trunk_layers end]]
  foreach name $names {
    set net [$::block findNet $name]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $::yield_trunk_layers} {
        set box [$guide getBox]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $lower $upper $box 0
        odb::dbGuide_create $net $upper $lower $box 0
      }
    }
  }
}
trunk_guides [concat $new_trunks $joined_trunks]
filler_placement $fill_cells
global_connect
detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $report_dir/change_drc.rpt -verbose 1

# Antennas, with diodes beside the pins as in the route stage
set diodes_added {}
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $report_dir/change_antenna_round$round.rpt]
  puts "CHANGE antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  repair_antennas -diode_only -ratio_margin 30
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
    }
  }
  puts "CHANGE antenna round $round: [llength $diodes] diodes"
  lappend diodes_added {*}$diodes
  if {[llength $diodes] > 0} {
    place_new_cells $diodes
  }
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/change_drc.rpt -verbose 1
}

# Joined trunks on the trunk rules
# A gate's clock pin on a trunk brings a branch and a via stack down to Metal1. Where the route
# leaves such a trunk off its layers or nearer than the rule to supply or macro metal, the gate
# moves to its best trial on a net not yet refused, and both nets are routed again. A signal net
# too near is left to the ECO stage, which routes it again under the hard rule: it stands beside
# the gate's pin, where any trunk would meet it.
source $project_dir/scripts/trunk_spacing.tcl
set dbu [$block getDefUnits]
set access_reach [expr {round(2.0 * $dbu)}]
set refused [dict create]
set refusals {}
for {set round 1} {$round <= 3} {incr round} {
  set joined_trunks [lsort -unique $joined_trunks]
  set problems [dict create]
  foreach name $joined_trunks {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set problems $name "no wire"
      continue
    }
    # Wire within 2 um of a cell of the net is pin access
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getBBox]
    }
    set off 0.0
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $yield_trunk_layers} {
          continue
        }
        set near 0
        foreach box $cells {
          if {[$shape xMin] >= [$box xMin] - $access_reach && [$shape xMax] <= [$box xMax] + $access_reach &&
              [$shape yMin] >= [$box yMin] - $access_reach && [$shape yMax] <= [$box yMax] + $access_reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          set off [expr {$off + max([$shape getDX], [$shape getDY]) / double($dbu)}]
        }
      }
    }
    if {$off > 0} {
      dict set problems $name [format "%.2f um of wire off %s" $off [join $yield_trunk_layers /]]
    }
  }
  set nets {}
  foreach name $joined_trunks {
    lappend nets [$block findNet $name]
  }
  if {[llength $nets] > 0} {
    foreach miss [trunk_spacing_misses $block $nets $yield_trunk_layers $yield_trunk_spacing] {
      lassign $miss trunk layer x1 y1 x2 y2 gap kind owner
      set reason [format "%s at %.3f %.3f is %.3f um from %s %s" $layer \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$gap / double($dbu)}] $kind $owner]
      if {$kind eq "net"} {
        puts "CHANGE joined trunk $trunk on $reason, left to the ECO stage"
      } elseif {![dict exists $problems $trunk]} {
        dict set problems $trunk $reason
      }
    }
  }
  puts "CHANGE trunk check round $round: [dict size $problems] of [llength $joined_trunks] joined trunks off the trunk rules"
  if {[dict size $problems] == 0} {
    break
  }
  if {$round == 3} {
    puts "CHANGE-ERROR: joined trunks still off the trunk rules: [join [dict keys $problems] { }]"
    exit 1
  }

  global_route -start_incremental
  set rerouted [dict keys $problems]
  dict for {name reason} $problems {
    dict set refused $name $reason
    dict for {iterm entry} $gate_trials {
      if {[[$iterm getNet] getName] ne $name} {
        continue
      }
      lassign $entry target spread trials
      set next ""
      foreach trial $trials {
        if {![dict exists $refused [[lindex $trial 0] getName]]} {
          set next $trial
          break
        }
      }
      set gate [$iterm getInst]
      if {$next eq ""} {
        puts "CHANGE-ERROR: no net left for [$gate getName] after $name: $reason"
        exit 1
      }
      lassign $next net cost distance arrival flops trial_mean growth
      $iterm disconnect
      $iterm connect $net
      lappend rerouted [$net getName]
      set kind leaf
      if {[$net getNonDefaultRule] eq $trunk_rule} {
        set kind trunk
        lappend joined_trunks [$net getName]
      }
      set line [format "clock_gate %s net %s %s arrival %.3f target %.3f flops %.3f mean %.3f spread %.3f growth %.3f distance %.1f" \
        [$gate getName] [$net getName] $kind $arrival $target $flops $trial_mean $spread $growth [expr {$distance / double($dbu)}]]
      dict set gate_lines [$gate getName] $line
      lappend refusals "clock_gate_refused [$gate getName] net $name $reason"
      puts "CHANGE [$gate getName] leaves $name, $reason"
      puts "CHANGE $line"
    }
    set joined_trunks [lsearch -all -inline -not -exact $joined_trunks $name]
  }
  foreach name [lsort -unique $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  trunk_guides $joined_trunks
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/change_drc.rpt -verbose 1
}

save_stage 6_route

# Figures of the change against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
set final [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set name [$inst getName]
  dict set final $name 1
  if {![dict exists $start $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start $name] start_master start_x start_y
  if {$start_master ne $master} {
    incr cells_resized
  }
  lassign [$inst getOrigin] x y
  if {$x != $start_x || $y != $start_y} {
    incr cells_moved
  }
}
dict for {name item} $start {
  if {![dict exists $final $name] && ![dict exists $removed $name]} {
    dict set removed $name [lindex $item 0]
  }
}
set cells_removed [dict size $removed]
set report [open $report_dir/change.rpt w]
puts $report "cells_added $cells_added"
puts $report "cells_removed $cells_removed"
puts $report "cells_resized $cells_resized"
puts $report "cells_moved $cells_moved"
puts $report "nets_rerouted [dict size $touched]"
puts $report "registers_added [llength $new_registers]"
puts $report "leaf_buffers_added [llength $clock_buffers]"
puts $report "diodes_added [llength $diodes_added]"
puts $report "pins_at_fanout_limit $crowded"
dict for {name master} $removed {
  puts $report "removed $name $master"
}
foreach inst $new_registers {
  puts $report "added_register [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $clock_buffers {
  puts $report "added_leaf_buffer [$inst getName] [[$inst getMaster] getName]"
}
foreach item $stitched {
  puts $report "stitched [join $item { }]"
}
dict for {name line} $gate_lines {
  puts $report $line
}
foreach line $refusals {
  puts $report $line
}
close $report
puts "CHANGE cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved, nets rerouted [dict size $touched]"

set errors 0
if {$cells_moved > 0} {
  puts "CHANGE-ERROR: $cells_moved start cells moved"
  incr errors
}
set antenna_nets [check_antennas -report_file $report_dir/change_antenna.rpt]
if {$antenna_nets != 0} {
  puts "CHANGE-ERROR: $antenna_nets nets break the antenna rules, listed in $report_dir/change_antenna.rpt"
  incr errors
}
set violations 0
if {[file exists $report_dir/change_drc.rpt]} {
  set handle [open $report_dir/change_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "CHANGE $violations router violations"
if {$violations > 0} {
  puts "CHANGE-ERROR: $violations violations in $report_dir/change_drc.rpt"
  incr errors
}
estimate_parasitics -global_routing
report_slack_by_clock change
if {$errors > 0} {
  exit 1
}
