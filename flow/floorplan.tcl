# Floorplan stage

source [file join [file dirname [info script]] config.tcl]

read_kit
read_verilog $flow_build/synth/synth.v
link_design $design
load_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc fail {message} {
  puts "FLOORPLAN-ERROR: $message"
  exit 1
}

# Macros by master and name
# The eight-macro block has an I and a Q macro a bank, the derivative one macro a bank
# that holds both.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macro_count [expr {[llength $macro_components] * 4}]
if {[llength $macros] != $macro_count} {
  fail "expected $macro_count instances of $macro_master, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank([0-3])} $name -> bank]} {
    fail "macro $name is not under u_bank0..u_bank3"
  }
  set component ""
  foreach {candidate pattern} $macro_patterns {
    if {[string match $pattern $name]} {
      set component $candidate
    }
  }
  if {$component eq ""} {
    fail "macro $name matches none of $macro_patterns"
  }
  if {[info exists macro_at($bank,$component)]} {
    fail "two $component macros in bank $bank"
  }
  set macro_at($bank,$component) $inst
}

# Area as placed
# Flops count at the size of their scan twins, which replace them below.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set master [$db findMaster [dict get $scan_flop_map $name]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_master_obj [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# Outline from utilization
# A margin of one row and two sites keeps the rails inside the die.
set site_obj NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_obj [$lib findSite $site]
  }
}
if {$site_obj eq "NULL"} {
  fail "no site $site in the kit"
}
set site_width [expr {[$site_obj getWidth] / double($dbu)}]
set row_height [expr {[$site_obj getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {sqrt($core_target / $aspect_ratio) / $row_height}]
set start_utilization 0
foreach row_count [list [expr {int(floor($rows))}] [expr {int(ceil($rows))}]] {
  set height [expr {$row_count * $row_height}]
  set site_count [expr {round(($aspect_ratio * ($height + 2 * $core_margin_y) - 2 * $core_margin_x) / $site_width)}]
  set width [expr {$site_count * $site_width}]
  set trial [expr {($cell_area + $macro_area) / ($width * $height)}]
  if {abs($trial - $utilization) < abs($start_utilization - $utilization)} {
    set start_utilization $trial
    set core_height $height
    set core_width $width
  }
}
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "FLOORPLAN outline frozen at %.2f x %.2f um" $core_width $core_height]
}
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "FLOORPLAN cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um, aspect %.4f, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# Macro strip
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
set strip_width [expr {4 * $macro_width + 3 * $gap_min}]
set channel_bottom [expr {$bottom + ceil(($macro_height + $macro_halo_pins) / $row_height) * $row_height}]
set channel_top [expr {$channel_bottom + $channel_rows * $row_height}]
set layout_kind strip
if {$core_width < $strip_width} {
  set layout_kind narrow
}
if {$macro_count == 4} {
  set layout_kind rows
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

if {$layout_kind eq "strip"} {
  set gap [expr {($core_width - 4 * $macro_width) / 3.0}]
  set north_y [expr {$channel_top + $macro_halo_pins}]
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$left + $column * ($macro_width + $gap)}]
    if {$column == 3} {
      set x [expr {$right - $macro_width}]
    }
    set x [expr {round($x / 0.005) * 0.005}]
    set column_x($column) $x
    place_macro_at $macro_at($column,I) $x $bottom MX
    place_macro_at $macro_at($column,Q) $x $north_y R0
  }
  set strip_top [expr {$north_y + $macro_height}]
  puts [format "FLOORPLAN strip: gaps %.2f um, channel %.2f um (%d rows), strip top %.2f um" \
    $gap [expr {$north_y - $bottom - $macro_height}] $channel_rows $strip_top]

  # Gap mouths and gaps
  for {set column 0} {$column < 3} {incr column} {
    set gap_west [expr {$column_x($column) + $macro_width}]
    set gap_east $column_x([expr {$column + 1}])
    set mouth [odb::dbBlockage_create $block [um $gap_west] [um [expr {$bottom + $macro_height}]] \
      [um $gap_east] [um $north_y]]
    set loose [odb::dbBlockage_create $block [um $gap_west] [um $north_y] \
      [um $gap_east] [um $strip_top]]
    $loose setSoft
  }
} elseif {$layout_kind eq "rows"} {
  # Two rows of two at the south edge, banks 0 and 1 below the channel with their pins up,
  # banks 2 and 3 above it with their pins down. The gaps at the west edge, in the middle and
  # at the east edge share the width that the macros leave, in the ratio of row_gaps.
  set north_y [expr {$channel_top + $macro_halo_pins}]
  set spare_width [expr {$core_width - 2 * $macro_width}]
  set weight [expr {[tcl::mathop::+ {*}$row_gaps]}]
  lassign [lmap part $row_gaps {expr {$spare_width * $part / double($weight)}}] gap_west gap_middle gap_east
  set column_x(0) [expr {$left + round($gap_west / $site_width) * $site_width}]
  set column_x(1) [expr {$right - round($gap_east / $site_width) * $site_width - $macro_width}]
  set column_x(1) [expr {round($column_x(1) / 0.005) * 0.005}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set column [expr {$bank % 2}]
    if {$bank < 2} {
      place_macro_at $macro_at($bank,IQ) $column_x($column) $bottom MX
    } else {
      place_macro_at $macro_at($bank,IQ) $column_x($column) $north_y R0
    }
  }
  set strip_top [expr {$north_y + $macro_height}]
  puts [format "FLOORPLAN rows: gaps %.2f, %.2f and %.2f um, channel %.2f um (%d rows), strip top %.2f um" \
    [expr {$column_x(0) - $left}] [expr {$column_x(1) - $column_x(0) - $macro_width}] \
    [expr {$right - $column_x(1) - $macro_width}] [expr {$north_y - $bottom - $macro_height}] $channel_rows $strip_top]

  # Mouths of the channel
  # Each gap keeps a corridor beside the channel free of cells, where the buses turn into it.
  set mouths [list [list $left $column_x(0)] \
    [list [expr {$column_x(0) + $macro_width}] $column_x(1)] [list [expr {$column_x(1) + $macro_width}] $right]]
  foreach mouth $mouths {
    lassign $mouth gap_west gap_east
    if {$gap_east - $gap_west < 1.0} {
      continue
    }
    set corridor [expr {min($mouth_width, $gap_east - $gap_west)}]
    set center [expr {($gap_west + $gap_east) / 2.0}]
    odb::dbBlockage_create $block [um [expr {$center - $corridor / 2}]] [um [expr {$bottom + $macro_height}]] \
      [um [expr {$center + $corridor / 2}]] [um $north_y]
  }
} else {
  # Narrow arrangement at the south centre
  set gap [expr {2 * $macro_halo_other}]
  set x0 [expr {$left + round(($core_width - 2 * $macro_width - $gap) / 2 / $site_width) * $site_width}]
  set pair_height [expr {$channel_top - $bottom + $macro_halo_pins + $macro_height}]
  for {set column 0} {$column < 2} {incr column} {
    set x [expr {$x0 + $column * ($macro_width + $gap)}]
    for {set pair 0} {$pair < 2} {incr pair} {
      set bank [expr {2 * $pair + $column}]
      set y [expr {$bottom + $pair * ceil(($pair_height + 2 * $macro_halo_other) / $row_height) * $row_height}]
      place_macro_at $macro_at($bank,I) $x $y MX
      place_macro_at $macro_at($bank,Q) $x [expr {$y - $bottom + $channel_top + $macro_halo_pins}] R0
    }
  }
  set strip_top [expr {$y + $pair_height}]
  puts [format "FLOORPLAN narrow: macro block at x %.2f, top %.2f um" $x0 $strip_top]
}

# Die margin beside the macro strip
# The edge macros sit flush with the core, and the 0.96 um margin between them and the die edge
# is the only north-south way past a macro off Metal5. A clock trunk from the channel to the
# field was routed there on Metal2, off its layers, so the margin is closed below Metal5.
set die_right [expr {$core_margin_x * 2 + $core_width}]
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
  set layer [[$db getTech] findLayer $layer_name]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] <= [um $left]} {
      odb::dbObstruction_create $block $layer 0 0 [um $left] [um [expr {$strip_top + $macro_halo_other}]]
      break
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] >= [um $right]} {
      odb::dbObstruction_create $block $layer [um $right] 0 [um $die_right] [um [expr {$strip_top + $macro_halo_other}]]
      break
    }
  }
}

# Halos
# cut_rows takes one halo for both horizontal edges, so the edge away from the pins gets a blockage for the rest.
cut_rows -halo_width_x $macro_halo_other -halo_width_y $macro_halo_pins
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [um $macro_halo_other]}]
  set x2 [expr {[$box xMax] + [um $macro_halo_other]}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block $x1 [$box yMax] $x2 [expr {[$box yMax] + [um $macro_halo_other]}]
  } elseif {[$box yMin] > [um $bottom]} {
    odb::dbBlockage_create $block $x1 [expr {[$box yMin] - [um $macro_halo_other]}] $x2 [$box yMin]
  }
}

# Pins
set lane_middle [expr {($strip_top + $top) / 2.0}]
set side_pitch 1.68
set north_pitch 1.92
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    fail "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}
proc pin_span {edge names center pitch} {
  set half [expr {[llength $names] * $pitch / 2.0}]
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "%s:%.2f-%.2f" $edge [expr {$center - $half}] [expr {$center + $half}]]
  return [expr {$center + $half}]
}

set through_in [port_names rxb_in*]
set samples [concat [port_names rxa_valid] [port_names rxa_i*] [port_names rxa_q*]]
set through_out [port_names rxb_out*]
set events [port_names evt_*]
pin_span left $through_in $lane_middle $side_pitch
pin_span left $samples [expr {$lane_middle - ([llength $through_in] + [llength $samples]) * $side_pitch / 2.0 - 4}] $side_pitch
pin_span right $through_out $lane_middle $side_pitch
pin_span right $events [expr {$strip_top + 40 + [llength $events] * $side_pitch / 2.0}] $side_pitch

set register_port [port_names reg_*]
set middle [expr {$die_width / 2.0}]
set register_end [pin_span top $register_port $middle $north_pitch]
pin_span top {clk_reg rst_reg_n} [expr {$register_end + 6}] $north_pitch
pin_span top {clk_core rst_core_n scan_en scan_mode} \
  [expr {$middle - [llength $register_port] * $north_pitch / 2.0 - 10}] $north_pitch
pin_span top {clk_adc rst_adc_n} 60 $north_pitch
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set center [expr {($chain + 0.5) * $die_width / $scan_chains}]
  if {abs($center - $middle) < [llength $register_port] * $north_pitch / 2.0 + 30} {
    set center [expr {$center < $middle ? $center - 120 : $center + 120}]
  }
  pin_span top [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $center $north_pitch
}
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north \
  -min_distance 4 -min_distance_in_tracks -corner_avoidance 20

# Chain B fences
# Only chain B's stages are fenced. Other units get soft guides at placement.
proc fence {name pattern x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    fail "fence $name holds no instance of $pattern"
  }
  puts "FLOORPLAN fence $name: $count instances"
}

set pin_reach 90.0
set through_half [expr {[llength $through_in] * $side_pitch / 2.0 + 30}]
fence chain_b_first $chain_b_first \
  $left [expr {$lane_middle - $through_half}] [expr {$left + $pin_reach}] [expr {$lane_middle + $through_half}]
fence chain_b_second $chain_b_second \
  [expr {$right - $pin_reach}] [expr {$lane_middle - $through_half}] $right [expr {$lane_middle + $through_half}]

# Scan flops
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} {
    continue
  }
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_flop_map $old_master]]
  set scan_inst [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "FLOORPLAN $swapped flops swapped to scan flops"

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD!?$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

report_design_area
save_stage 2_floorplan
write_verilog $flow_build/2_floorplan.v
