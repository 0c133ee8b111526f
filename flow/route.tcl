# Routing stage

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

# The tree stands, so port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]
set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites

# Clock trunks
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "ROUTE-ERROR: no clock_trunk rule in the database"
  exit 1
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
puts "ROUTE [llength $trunk_nets] clock trunk nets"

# Trunk layers and router options from a hook
# The router's own per-net layer setting keeps trunks on their layers, and the make flow may
# name a hook that sets it and the router's options.
set router_options {}
if {[info exists env(ROUTE_HOOK)] && $env(ROUTE_HOOK) ne ""} {
  source $env(ROUTE_HOOK)
}

# Global route
# Metal2 and Metal3 are kept loose, since pin access crowds them.
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
repair_design
# Setup repair may remove a port's buffer and leave the port on logic, which the sign-off
# refuses, so the port nets are held meanwhile.
set port_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $port_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $port_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_slack_by_clock 6_route_global

# Shift hold on global routes
# As after the tree, the shift constraints replace the functional ones from here on.
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion_incremental.rpt

repair_antennas -ratio_margin 30
detailed_placement
check_placement -verbose

# Diodes against padded cells
# The legalizer keeps a padded cell's free sites only while it places that cell, so a new
# diode can land against a scan flop. Such a cell is placed again, which moves it clear.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding_gap [expr {$yield_padding_sites * $site_width}]
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    lappend diodes [$inst getBBox]
  }
}
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $yield_padded_masters || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach diode $diodes {
    if {[$diode yMin] == [$box yMin] && [$diode xMax] > [$box xMin] - $padding_gap
        && [$diode xMin] < [$box xMax] + $padding_gap} {
      $inst setPlacementStatus NONE
      incr replaced
      break
    }
  }
}
if {$replaced > 0} {
  detailed_placement
  check_placement -verbose
}
puts "ROUTE [llength $diodes] diodes, $replaced padded cells placed again clear of them"

# Trunk guides
# The global router leaves a trunk inside one routing cell free to take any layer, so its guides
# on other layers are moved up to the trunk layers.
set tech [[ord::get_db] getTech]
set lower [$tech findLayer [lindex $yield_trunk_layers 0]]
set upper [$tech findLayer [lindex $yield_trunk_layers end]]
set moved 0
foreach name $trunk_nets {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $yield_trunk_layers} {
      set box [$guide getBox]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $lower $upper $box 0
      odb::dbGuide_create $net $upper $lower $box 0
      incr moved
    }
  }
}
puts "ROUTE $moved trunk guides moved to [join $yield_trunk_layers { and }]"

# Fill
# Decap cells are left out, since they break Metal1 spacing here. The padding is let go first,
# so that the sites it kept free get fill too.
set_placement_padding -masters $yield_padded_masters -left 0 -right 0
filler_placement $fill_cells
global_connect

detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $report_dir/6_route_drc.rpt -verbose 1

# Antennas left after routing
# A trunk keeps to Metal4 and Metal5, so the router has no higher layer for a bridge, and a
# long run into a clock buffer can still break the antenna ratio. The diode repair leaves clock
# nets alone, so such a buffer gets the next larger size, whose input has more gate area. Other
# pins get a diode. New and resized cells are padded like the ECO's hold buffers, so that they
# keep off a scan flop's free sites, and the changed nets are routed again.
set larger_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                   sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
  set antenna_file $report_dir/6_route_antenna_round$round.rpt
  set antenna_nets [check_antennas -report_file $antenna_file]
  puts "ROUTE antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  set violating {}
  set pin ""
  set handle [open $antenna_file]
  foreach line [split [read $handle] \n] {
    regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> pin
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $violating} {
      lappend violating $pin
    }
  }
  close $handle
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set resized 0
  foreach name $violating {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger_buffer $master] && ![$inst isDoNotTouch]} {
      replace_cell $name [dict get $larger_buffer $master]
      incr resized
    }
  }
  repair_antennas -diode_only -ratio_margin 30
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
  puts "ROUTE antenna round $round: $resized buffers resized, [expr {[llength $added] - $resized}] diodes"
  set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites
  if {[llength $added] > 0} {
    set_placement_padding -instances $added -left $yield_padding_sites -right $yield_padding_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set_placement_padding -masters $yield_padded_masters -left 0 -right 0
  if {[llength $added] > 0} {
    set_placement_padding -instances $added -left 0 -right 0
  }
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$router_options -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $report_dir/6_route_drc.rpt -verbose 1
}

save_stage 6_route

set errors 0
set antenna_nets [check_antennas -report_file $report_dir/6_route_antenna.rpt]
if {$antenna_nets != 0} {
  puts "ROUTE-ERROR: $antenna_nets nets break the antenna rules, listed in $report_dir/6_route_antenna.rpt"
  incr errors
}
set violations 0
if {[file exists $report_dir/6_route_drc.rpt]} {
  set handle [open $report_dir/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ROUTE $violations router violations"
if {$violations > 0} {
  puts "ROUTE-ERROR: $violations violations in $report_dir/6_route_drc.rpt"
  incr errors
}

estimate_parasitics -global_routing
report_slack_by_clock 6_route_shift
report_design_area

if {$errors > 0} {
  exit 1
}
