# Power grid stage

source [file join [file dirname [info script]] config.tcl]

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD!?$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps
set top_width 3.2
set top_pitch 80.64
set top_offset 20.16
set top_spacing [expr {$top_pitch / 2 - $top_width}]

# Metal5 straps east to west, each centred between two reserved tracks. Both pitches are
# multiples of the reserved pitch, so every strap of either net keeps the same place between them.
# Strap offsets count from the core's south edge, the reserved tracks from the die's.
set block [ord::get_db_block]
set core_south [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
set strap_width $yield_m5_strap_max_width
set strap_pitch [expr {18 * $yield_reserved_pitch}]
set strap_offset [expr {fmod($yield_reserved_offset + $yield_reserved_pitch / 2 - $core_south, $yield_reserved_pitch)}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $yield_reserved_pitch}]
}
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -spacing $top_spacing
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary -halo {0 0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

puts [format "PDN TopMetal1 %.2f um at %.2f um, Metal5 %.2f um at %.2f um" \
  $top_width $top_pitch $strap_width $strap_pitch]


# Rail via stacks
# Each rail joins every TopMetal1 strap of its net through Via1 to Via4 and TopVia1 at the
# crossing. A stack straight up from the rail would put its Metal5 pad on or beside a reserved
# track for three rails in four, so those stacks step north or south on a short Metal4 piece to
# the nearest place between two reserved tracks, clear of the other net's Metal5 straps.
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]

proc stack_via {block name rule cut bottom top cols cut_size cut_spacing enclosure} {
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  lassign $enclosure x_bottom y_bottom x_top y_top
  $params setXBottomEnclosure $x_bottom
  $params setYBottomEnclosure $y_bottom
  $params setXTopEnclosure $x_top
  $params setYTopEnclosure $y_top
  $params setNumCutRows 1
  $params setNumCutCols $cols
  $via setViaParams $params
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  return $via
}

set stack_vias [list \
  [stack_via $block rail_via1 via1Array Via1 Metal1 Metal2 2 190 220 {50 125 5 50}] \
  [stack_via $block rail_via2 via2Array Via2 Metal2 Metal3 2 190 220 {5 50 100 5}] \
  [stack_via $block rail_via3 via3Array Via3 Metal3 Metal4 2 190 220 {100 5 200 50}]]
set pad_vias [list \
  [stack_via $block rail_via4 via4Array Via4 Metal4 Metal5 2 190 220 {200 50 50 165}] \
  [stack_via $block rail_topvia1 viagen56 TopVia1 Metal5 TopMetal1 1 420 420 {140 100 420 420}]]
set metal4 [$tech findLayer Metal4]
set piece_half_width 500
set pad_half_height 310

# Pad places between reserved tracks, and the other net's Metal5 straps to keep clear of
set reserved_pitch [expr {round($yield_reserved_pitch * $dbu)}]
set reserved_offset [expr {round($yield_reserved_offset * $dbu)}]
set reserved_half [expr {round($yield_reserved_width * $dbu / 2)}]
set pad_clearance [expr {$reserved_half + 240 + $pad_half_height}]
set strap_clearance [expr {240 + $pad_half_height}]
set top_enclosure 630
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set tops($net_name) {}
  set rails($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        Metal1 {lappend rails($net_name) [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]}
        Metal5 {lappend straps($net_name) [list [$box yMin] [$box yMax]]}
        TopMetal1 {lappend tops($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]}
      }
    }
  }
}

proc pad_is_clear {y others top_low top_high} {
  global reserved_pitch reserved_offset pad_clearance strap_clearance top_enclosure
  if {$y - $top_enclosure < $top_low || $y + $top_enclosure > $top_high} {
    return 0
  }
  set phase [expr {($y - $reserved_offset) % $reserved_pitch}]
  if {$phase < $pad_clearance || $reserved_pitch - $phase < $pad_clearance} {
    return 0
  }
  foreach strap $others {
    lassign $strap low high
    if {$y + $strap_clearance > $low && $y - $strap_clearance < $high} {
      return 0
    }
  }
  return 1
}

set plain 0
set stepped 0
set longest 0
set longest_reach 0
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach top $tops($net_name) {
    lassign $top top_low top_high top_south top_north
    set x [expr {($top_low + $top_high) / 2}]
    foreach rail $rails($net_name) {
      lassign $rail rail_low rail_high y
      if {$rail_low > $x - $piece_half_width || $rail_high < $x + $piece_half_width} {
        continue
      }
      set pad_y ""
      if {[pad_is_clear $y $straps($other) $top_south $top_north]} {
        set pad_y $y
      } else {
        set middle [expr {$reserved_offset + (($y - $reserved_offset) / $reserved_pitch) * $reserved_pitch + $reserved_pitch / 2}]
        foreach step {0 -1 1 -2 2} {
          set candidate [expr {$middle + $step * $reserved_pitch}]
          if {[pad_is_clear $candidate $straps($other) $top_south $top_north]} {
            if {$pad_y eq "" || abs($candidate - $y) < abs($pad_y - $y)} {
              set pad_y $candidate
            }
          }
        }
      }
      if {$pad_y eq ""} {
        puts "PDN-ERROR: no clear pad place for the $net_name rail at y [expr {$y / double($dbu)}] under x [expr {$x / double($dbu)}]"
        exit 1
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      if {$pad_y == $y} {
        incr plain
      } else {
        odb::dbSBox_create $swire $metal4 [expr {$x - $piece_half_width}] [expr {min($y, $pad_y) - 145}] \
          [expr {$x + $piece_half_width}] [expr {max($y, $pad_y) + 145}] STRIPE
        incr stepped
        set longest [expr {max($longest, abs($pad_y - $y))}]
      }
      foreach via $pad_vias {
        odb::dbSBox_create $swire $via $x $pad_y STRIPE
      }
    }
  }
}

# Rails that no strap of their net crosses
# Short rails in the gaps between macro columns can miss every TopMetal1 strap of their net.
# Each gets one stack at its middle, whose Metal4 piece runs to the nearest Metal5 strap of
# its net, where Via4 lands inside the strap.
set strap_via [stack_via $block rail_strap_via4 via4Array Via4 Metal4 Metal5 2 190 220 {200 50 50 165}]
set reached 0
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach rail $rails($net_name) {
    lassign $rail rail_low rail_high y
    set crossed 0
    foreach top $tops($net_name) {
      set x [expr {([lindex $top 0] + [lindex $top 1]) / 2}]
      if {$rail_low <= $x - $piece_half_width && $rail_high >= $x + $piece_half_width} {
        set crossed 1
        break
      }
    }
    if {$crossed} {
      continue
    }
    set x [expr {(($rail_low + $rail_high) / 2 / 10) * 10}]
    set strap_y ""
    foreach strap $straps($net_name) {
      set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      if {$strap_y eq "" || abs($centre - $y) < abs($strap_y - $y)} {
        set strap_y $centre
      }
    }
    foreach via $stack_vias {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    odb::dbSBox_create $swire $metal4 [expr {$x - $piece_half_width}] [expr {min($y, $strap_y) - 145}] \
      [expr {$x + $piece_half_width}] [expr {max($y, $strap_y) + 145}] STRIPE
    odb::dbSBox_create $swire $strap_via $x $strap_y STRIPE
    incr reached
    set longest_reach [expr {max($longest_reach, abs($strap_y - $y))}]
  }
}
puts [format "PDN rail stacks: %d straight, %d stepped on Metal4 (longest step %.2f um), %d to a Metal5 strap (longest piece %.2f um)" \
  $plain $stepped [expr {$longest / double($dbu)}] $reached [expr {$longest_reach / double($dbu)}]]

# Reserved Metal5 tracks carry an obstruction across the whole block. They are added after
# the grid is built, because the grid generator trims straps near routing obstructions.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set reserved_layer [[[ord::get_db] getTech] findLayer $yield_reserved_layer]
set half_width [expr {round($yield_reserved_width * $dbu / 2)}]
set reserved_count 0
for {set track 0} {1} {incr track} {
  set y [expr {round(($yield_reserved_offset + $track * $yield_reserved_pitch) * $dbu)}]
  if {$y > [$die yMax]} {
    break
  }
  set y_low [expr {max([$die yMin], $y - $half_width)}]
  set y_high [expr {min([$die yMax], $y + $half_width)}]
  odb::dbObstruction_create $block $reserved_layer [$die xMin] $y_low [$die xMax] $y_high
  incr reserved_count
}
puts "PDN $reserved_count reserved tracks on $yield_reserved_layer"

set grid_errors 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "PDN-ERROR: check_power_grid $net: $result"
    incr grid_errors
  }
}
if {$grid_errors > 0} {
  exit 1
}

save_stage 3_pdn
