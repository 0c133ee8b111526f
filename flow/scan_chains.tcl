# Scan chains by location, sourced by place.tcl

proc scan_fail {message} {
  puts "SCAN-ERROR: $message"
  exit 1
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock input of a cell
# Buffers, inverters and clock gates pass a clock on. Other cells give NULL.
proc clock_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isSignal]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Clock port behind a pin
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      return "cell:[[$driver getInst] getName]"
    }
  }
  return none
}

# Data source behind buffers
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return $driver
    }
    # Repair strings buffers and inverter pairs on a constant net too
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return NULL
}

# Synchronizer first stage
# It samples another clock's flop, or a constant under an asynchronous reset as in a reset synchronizer.
proc is_sync_first {inst domain} {
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL" || [string match "*dbBTerm*" $source]} {
    return 0
  }
  set driver [$source getInst]
  set master [$driver getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    return 1
  }
  set clock [$driver findITerm CLK]
  if {$clock eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    return 0
  }
  return [expr {[clock_root $clock] ne $domain}]
}

# Synchronizer stage ahead of the last
# A first stage, or a stage behind one whose output goes straight on to a further flop of its
# clock. Such a stage may feed that flop alone, so no chain leaves it for a lockup latch or a port.
proc is_sync_stage {inst domain {depth 0}} {
  if {[is_sync_first $inst $domain]} {
    return 1
  }
  set source [data_source [$inst findITerm D]]
  if {$depth >= 4 || $source eq "NULL" || [string match "*dbBTerm*" $source]} {
    return 0
  }
  set driver [$source getInst]
  if {[$driver findITerm CLK] eq "NULL" || [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
    return 0
  }
  return [is_sync_stage $driver $domain [expr {$depth + 1}]]
}

proc is_sync_inner {inst domain} {
  if {[is_sync_first $inst $domain]} {
    return 1
  }
  if {![is_sync_stage $inst $domain]} {
    return 0
  }
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {$pin eq "D" && [$load findITerm CLK] ne "NULL" && [clock_root [$load findITerm CLK]] eq $domain} {
        return 1
      }
    }
  }
  return 0
}

# The flop of its own clock that a synchronizer stage feeds, through buffers
proc sync_next {inst domain} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {$pin eq "D" && [$load findITerm CLK] ne "NULL" && [clock_root [$load findITerm CLK]] eq $domain} {
        return $load
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order in a stripe
# The path runs down the west half and up the east half, so that it starts and ends near the north pins.
proc u_path {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs [lsort -integer [lmap inst $insts {lindex [centre $inst] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set band 20000
  set west {}
  set east {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      lappend west [list $inst [expr {-$row}] [expr {($row % 2) ? -$x : $x}]]
    } else {
      lappend east [list $inst $row [expr {($row % 2) ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc connect_new_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Old port driver
proc remove_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
    return
  }
  $driver disconnect
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_driver $input
    }
  }
}

# A segment's path with a flop that is no synchronizer stage ahead of the last moved to its end
proc end_off_sync_first {path domain chain} {
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_sync_inner [lindex $path $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    scan_fail "chain $chain: every $domain flop of the chain is a synchronizer stage ahead of the last"
  }
  set tail [lindex $path $index]
  return [concat [lreplace $path $index $index] [list $tail]]
}

proc stitch_scan_chains {chain_count latch_master report} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Flops by clock domain
  set flops {}
  # Spare flops stay out of the chains, with their scan pins tied (flow/spare_plan.tcl)
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![string match "${::spare_prefix}*" [$inst getName]]} {
      set domain [clock_root [$inst findITerm CLK]]
      if {![string match clk_* $domain]} {
        scan_fail "flop [$inst getName] is clocked from $domain, not a clock port"
      }
      dict set domain_of $inst $domain
      lappend flops $inst
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    scan_fail "only $total scan flops"
  }

  # Eight stripes west to east with equal counts
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]]
  set latch [$db findMaster $latch_master]
  set tie [$db findMaster sg13g2_tiehi]
  set gate [$db findMaster sg13g2_and2_1]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  if {$scan_mode eq "NULL"} {
    scan_fail "the port scan_mode drives nothing"
  }
  set handle [open $report w]
  puts $handle "# chain position kind instance clock"
  set latches 0
  set chain_of [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    foreach item [lrange $sorted $first $last] {
      dict set chain_of [lindex $item 0] $chain
    }
  }

  # A synchronizer stage ahead of the last joins the chain of the stage that it feeds, since
  # its own chain could leave it only for a lockup latch or a port. The flop of that chain
  # nearest to it, and no synchronizer stage, goes the other way, so the counts stay equal.
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $flops {
      set domain [dict get $domain_of $inst]
      if {![is_sync_inner $inst $domain]} {
        continue
      }
      set next [sync_next $inst $domain]
      if {$next eq "" || ![dict exists $chain_of $next]} {
        continue
      }
      set from [dict get $chain_of $inst]
      set to [dict get $chain_of $next]
      if {$to == $from} {
        continue
      }
      lassign [centre $inst] x0 y0
      set partner ""
      set best ""
      foreach other $flops {
        if {[dict get $chain_of $other] != $to || [is_sync_stage $other [dict get $domain_of $other]]} {
          continue
        }
        lassign [centre $other] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set partner $other
        }
      }
      if {$partner eq ""} {
        scan_fail "chain $to has no flop to give for [$inst getName]"
      }
      dict set chain_of $inst $to
      dict set chain_of $partner $from
      incr moved
    }
    if {$moved == 0} {
      break
    }
    puts "SCAN pass $pass: $moved synchronizer stages exchanged into the chain of their next stage"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach item $sorted {
      if {[dict get $chain_of [lindex $item 0]] == $chain} {
        lappend members [lindex $item 0]
      }
    }

    # Domain segments
    # Every chain starts and ends on a clk_core flop, so the scan ports are timed against
    # clk_core in every mode. The other domains' segments go into the clk_core path where
    # it passes nearest to them. A flop that hands the chain to another domain or to
    # scan_out must not be a synchronizer stage ahead of the last, whose output may feed
    # nothing else.
    set segments {}
    foreach inst $members {
      dict lappend segments [dict get $domain_of $inst] $inst
    }
    if {![dict exists $segments clk_core] || [llength [dict get $segments clk_core]] < 2} {
      scan_fail "chain $chain has fewer than two clk_core flops"
    }
    set core_path [end_off_sync_first [u_path [dict get $segments clk_core]] clk_core $chain]

    # Each other domain's segment joins the clk_core path at a flop of its own, so that
    # every hop runs between clk_core and one other domain, as the crossing constraints do.
    set inserts [dict create]
    foreach domain [lsort [dict keys $segments]] {
      if {$domain eq "clk_core"} {
        continue
      }
      set segment [end_off_sync_first [u_path [dict get $segments $domain]] $domain $chain]
      lassign [centre [lindex $segment 0]] x0 y0
      set best ""
      set split ""
      for {set index 0} {$index < [llength $core_path] - 1} {incr index} {
        if {[dict exists $inserts $index] || [is_sync_inner [lindex $core_path $index] clk_core]} {
          continue
        }
        lassign [centre [lindex $core_path $index]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set split $index
        }
      }
      if {$split eq ""} {
        scan_fail "chain $chain: no clk_core flop to hand the chain to $domain"
      }
      dict set inserts $split $segment
    }
    set order {}
    for {set index 0} {$index < [llength $core_path]} {incr index} {
      lappend order [lindex $core_path $index]
      if {[dict exists $inserts $index]} {
        lappend order {*}[dict get $inserts $index]
      }
    }
    set domains [concat clk_core [lsort [lsearch -all -inline -not [dict keys $segments] clk_core]]]

    # Chain wiring and lockup latches
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      scan_fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous_domain ""
    set position 0
    foreach inst $order {
      set domain [dict get $domain_of $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set name "scan_lockup_${chain}_$latches"
        set lockup [odb::dbInst_create $block $latch $name]
        set high [odb::dbInst_create $block $tie "${name}_tie"]
        lassign [centre $previous] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        $high setLocation $x $y
        $high setPlacementStatus PLACED
        [$lockup findITerm D] connect $net
        [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$lockup findITerm RESET_B] connect [odb::dbNet_create $block "${name}_high"]
        [$high findITerm L_HI] connect [[$lockup findITerm RESET_B] getNet]
        set net [odb::dbNet_create $block "${name}_q"]
        [$lockup findITerm Q] connect $net
        puts $handle "$chain $position lockup $name $previous_domain"
        incr position
        incr latches
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      puts $handle "$chain $position flop [$inst getName] $domain"
      incr position
      set net [connect_new_net $block [$inst findITerm Q]]
      set previous $inst
      set previous_domain $domain
    }

    # New scan_out driver
    # The last flop reaches scan_out through an AND with scan_mode. The port then
    # stays low in functional mode, as the RTL ties it, and carries no crossing
    # from the chain's last domain.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      remove_driver $old
      $scan_out disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set driver [odb::dbInst_create $block $gate "scan_out_driver_$chain"]
    lassign [centre $previous] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $net
    [$driver findITerm B] connect $scan_mode
    set out [odb::dbNet_create $block "scan_out_$chain"]
    [$driver findITerm X] connect $out
    $scan_out connect $out
    puts "SCAN chain $chain: [llength $order] flops, [llength $domains] clock domains ([join $domains {, }])"
  }
  close $handle
  puts "SCAN $total flops in $chain_count chains, $latches lockup latches, order in $report"
}
