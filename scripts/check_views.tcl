# Hand-off timing views against the block's flat timing, one point per interface
# (openroad -exit -no_init scripts/check_views.tcl, with FLOW_BUILD, VIEW_CORNERS, VIEW_LIB_SLOW or
# VIEW_LIB_FAST, and VIEW_CHECK_REPORT)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set handoff_dir [file normalize [env_or HANDOFF $flow_build/handoff]]
set layout_def [env_or VIEW_DEF $flow_build/final/final.def]
set view_sdc [env_or VIEW_SDC $flow_build/views.sdc]
set report [env_or VIEW_CHECK_REPORT $report_dir/view_check.rpt]
set corners [env_or VIEW_CORNERS {slow fast}]

# Points: name, corner, check, clock, ports
# Each point takes the worst port of its group in the flat timing.
set points {
  {rxa_setup slow setup clk_adc {rxa_valid rxa_i[*] rxa_q[*]}}
  {reg_wdata_setup slow setup clk_reg {reg_wdata[*]}}
  {evt_output_max slow late clk_core {evt_valid evt_data[*]}}
  {rxb_out_max slow late clk_adc {rxb_out[*]}}
  {rxa_hold fast hold clk_adc {rxa_valid rxa_i[*] rxa_q[*]}}
  {rxb_in_hold fast hold clk_adc {rxb_in[*]}}
  {evt_valid_min fast early clk_core {evt_valid}}
}

# A view written from this layout differs from the flat timing only by the writer's rounding
# and by table lookup, a few picoseconds. The larger of 20 ps and 3% is well inside every port
# budget and still fails a view that lost the 5% derate or was written at another corner.
set tolerance_ns 0.020
set tolerance_ratio 0.03

set lines {}
set failures 0
proc note {text} {
  lappend ::lines $text
}
proc fail {text} {
  puts "VIEWS FAIL $text"
  note [format "%-6s %s" FAIL $text]
  incr ::failures
}
proc finish {} {
  set handle [open $::report w]
  puts $handle "# Hand-off timing views of $::design against the flat timing of $::layout_def"
  puts $handle "# The slow and fast SPEF are extracted with the typical rules scaled, so their figures are estimates."
  foreach line $::lines {
    puts $handle $line
  }
  if {$::failures > 0} {
    set verdict "VIEWS FAIL: $::failures [expr {$::failures == 1 ? "failure" : "failures"}]"
  } else {
    set verdict "VIEWS PASS: [llength $::checked] points within tolerance"
  }
  puts $handle $verdict
  close $handle
  puts $verdict
  puts "report in $::report"
  exit [expr {$::failures > 0}]
}
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Inputs
set checked {}
foreach corner $corners {
  if {$corner ni {slow fast}} {
    fail "no points at corner $corner"
  }
}
set spef_files [dict create]
set lib_files [dict create]
foreach corner $corners {
  dict set spef_files $corner $handoff_dir/${design}_$corner.spef
  dict set lib_files $corner [file normalize [env_or VIEW_LIB_[string toupper $corner] $handoff_dir/${design}_$corner.lib]]
}
foreach file [concat [list $layout_def $view_sdc] [dict values $spef_files] [dict values $lib_files]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$failures > 0} {
  finish
}

# Liberty reader
# The view is read into nested lists: {group type arguments statements}, {complex name
# arguments} and {attribute name value}.
proc parse_statements {tokens position_name} {
  upvar $position_name position
  set statements {}
  set count [llength $tokens]
  while {$position < $count} {
    set name [lindex $tokens $position]
    incr position
    if {$name eq "\}"} {
      return $statements
    }
    if {$name eq ";"} {
      continue
    }
    set next [lindex $tokens $position]
    incr position
    if {$next eq ":"} {
      set value {}
      while {$position < $count && [lindex $tokens $position] ni [list ";" "\}"]} {
        lappend value [string trim [lindex $tokens $position] \"]
        incr position
      }
      lappend statements [list attribute $name [join $value]]
    } elseif {$next eq "("} {
      set arguments {}
      while {[set token [lindex $tokens $position]] ne ")"} {
        if {$position >= $count} {
          error "unclosed ( after $name"
        }
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
        incr position
      }
      incr position
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        lappend statements [list group $name $arguments [parse_statements $tokens position]]
      } else {
        lappend statements [list complex $name $arguments]
      }
    } else {
      error "unexpected '$next' after $name"
    }
  }
  return $statements
}

proc read_view {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set position 0
  set library [lindex [parse_statements $tokens position] 0]
  if {[lindex $library 0] ne "group" || [lindex $library 1] ne "library"} {
    error "no library group"
  }
  set templates [dict create]
  set cell ""
  foreach statement [lindex $library 3] {
    lassign $statement kind type arguments body
    if {$kind ne "group"} {
      continue
    }
    if {$type eq "lu_table_template"} {
      set template [dict create]
      foreach item $body {
        lassign $item item_kind item_name item_value
        if {$item_kind eq "attribute"} {
          dict set template $item_name $item_value
        } elseif {$item_kind eq "complex"} {
          dict set template $item_name [split [join $item_value ,] ,]
        }
      }
      dict set templates [lindex $arguments 0] $template
    } elseif {$type eq "cell" && [lindex $arguments 0] eq $::design} {
      set cell $body
    }
  }
  if {$cell eq ""} {
    error "no cell $::design"
  }
  set pins [dict create]
  set queue $cell
  while {[llength $queue] > 0} {
    set statement [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $statement kind type arguments body
    if {$kind eq "group" && $type eq "pin"} {
      dict set pins [lindex $arguments 0] $body
    } elseif {$kind eq "group" && $type eq "bus"} {
      lappend queue {*}$body
    }
  }
  return [list $templates $pins]
}

# Position of a value on a table axis: segment and fraction, extrapolated at the ends
proc axis_position {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set segment 0
  while {$segment < $last - 1 && $value > [lindex $axis [expr {$segment + 1}]]} {
    incr segment
  }
  set low [lindex $axis $segment]
  set high [lindex $axis [expr {$segment + 1}]]
  return [list $segment [expr {($value - $low) / ($high - $low)}]]
}

# Table value at the query point, with a flag that the point lies on the table's grid
proc table_value {templates table query} {
  lassign $table kind type arguments body
  set template_name [lindex $arguments 0]
  set rows {}
  set axes [dict create]
  foreach item $body {
    lassign $item item_kind item_name item_value
    if {$item_kind ne "complex"} {
      continue
    }
    if {$item_name eq "values"} {
      foreach row $item_value {
        lappend rows [split $row ,]
      }
    } elseif {$item_name in {index_1 index_2}} {
      dict set axes $item_name [split [join $item_value ,] ,]
    }
  }
  if {$template_name eq "scalar"} {
    return [list [lindex $rows 0 0] 1]
  }
  if {![dict exists $templates $template_name]} {
    error "no template $template_name"
  }
  set template [dict get $templates $template_name]
  set positions {}
  set on_grid 1
  foreach number {1 2} {
    if {![dict exists $template variable_$number]} {
      lappend positions {0 0.0}
      continue
    }
    set variable [dict get $template variable_$number]
    if {![dict exists $query $variable]} {
      error "no query value for $variable"
    }
    set axis [expr {[dict exists $axes index_$number] ? [dict get $axes index_$number] : [dict get $template index_$number]}]
    set position [axis_position $axis [dict get $query $variable]]
    set fraction [lindex $position 1]
    if {abs($fraction) > 1e-3 && abs($fraction - 1.0) > 1e-3} {
      set on_grid 0
    }
    lappend positions $position
  }
  if {![dict exists $template variable_2]} {
    set rows [lmap value [lindex $rows 0] {list $value}]
  }
  lassign [lindex $positions 0] row row_fraction
  lassign [lindex $positions 1] column column_fraction
  set next_row [expr {min($row + 1, [llength $rows] - 1)}]
  set next_column [expr {min($column + 1, [llength [lindex $rows 0]] - 1)}]
  set value [expr {
    (1 - $row_fraction) * (1 - $column_fraction) * [lindex $rows $row $column]
    + $row_fraction * (1 - $column_fraction) * [lindex $rows $next_row $column]
    + (1 - $row_fraction) * $column_fraction * [lindex $rows $row $next_column]
    + $row_fraction * $column_fraction * [lindex $rows $next_row $next_column]}]
  return [list $value $on_grid]
}

# Worst of the arc's tables from the related pin at the query point
proc arc_value {view port related timing_types table_types worst query} {
  lassign $view templates pins
  if {![dict exists $pins $port]} {
    error "no pin $port in the view"
  }
  set result ""
  set on_grid 1
  foreach statement [dict get $pins $port] {
    lassign $statement kind type arguments body
    if {$kind ne "group" || $type ne "timing"} {
      continue
    }
    set attributes [dict create]
    foreach item $body {
      if {[lindex $item 0] eq "attribute"} {
        dict set attributes [lindex $item 1] [lindex $item 2]
      }
    }
    if {![dict exists $attributes related_pin] || [dict get $attributes related_pin] ne $related} {
      continue
    }
    if {![dict exists $attributes timing_type] || [dict get $attributes timing_type] ni $timing_types} {
      continue
    }
    foreach item $body {
      if {[lindex $item 0] ne "group" || [lindex $item 1] ni $table_types} {
        continue
      }
      lassign [table_value $templates $item $query] value grid
      set on_grid [expr {$on_grid && $grid}]
      if {$result eq "" || ($worst eq "max" && $value > $result) || ($worst eq "min" && $value < $result)} {
        set result $value
      }
    }
  }
  if {$result eq ""} {
    error "no [join $timing_types /] arc from $related to $port in the view"
  }
  return [list $result $on_grid]
}

set views [dict create]
foreach corner $corners {
  set path [dict get $lib_files $corner]
  if {[catch {dict set views $corner [read_view $path]} message]} {
    fail "cannot read $path: $message"
  }
}
if {$failures > 0} {
  finish
}

# Flat timing
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $layout_def
read_sdc $view_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner [dict get $spef_files $corner]
}

# Parasitics of this layout
# A driver without parasitics whose net has a load means the SPEF, and so the view written
# with it, belongs to another layout. The unused SRAM outputs are the only expected ones.
foreach corner $corners {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  set loaded 0
  foreach {match pin_name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$loaded > 0} {
    fail "$corner: $loaded loaded drivers of $layout_def have no parasitics in [dict get $spef_files $corner]"
  }
}
if {$failures > 0} {
  finish
}

# Ports timed from the clock pins
# The view holds each port's own delay to or from its clock pin, so every port budget is
# taken off and the outputs drive only their own net, the first load point of the view.
set_input_delay 0 -clock clk_adc [get_ports {rxa_valid rxa_i[*] rxa_q[*] rxb_in[*]}]
set_output_delay 0 -clock clk_adc [get_ports {rxb_out[*]}]
set_output_delay 0 -clock clk_core [get_ports {evt_valid evt_data[*]}]
set_input_delay 0 -clock clk_reg [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock clk_reg [get_ports {reg_ack reg_rdata[*]}]
set_input_delay 0 -clock clk_core [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
set_load 0 [all_outputs]

# Clock uncertainty taken off
# The view's checks hold none, because the session that reads the view adds its own.
set_clock_uncertainty 0 [all_clocks]

# Cell derates of the SDC
# The view's delay arcs are written without the derate, which the reading session applies to
# them as to any cell. Its setup and hold tables already hold the derated paths.
set derates [dict create late 1.0 early 1.0]
foreach line [split [read_text $view_sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$} $line -> side factor]} {
    dict set derates $side $factor
  }
}

# Points
foreach point $points {
  lassign $point name corner check clock patterns
  if {$corner ni $corners} {
    continue
  }
  lappend checked $name
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "$name: no port matches $patterns"
    continue
  }
  set path_delay [expr {$check in {setup late} ? "max" : "min"}]

  # Worst port in the flat timing
  set worst_port ""
  set worst_slack ""
  if {$check in {setup hold}} {
    foreach port $ports {
      foreach path_end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $path_delay -corner $corner] {
        if {![$path_end is_check]} {
          continue
        }
        set slack [get_property $path_end slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_port [get_full_name $port]
        }
      }
    }
  } else {
    foreach path_end [find_timing_paths -to $ports -path_delay $path_delay -corner $corner \
                        -group_path_count [llength $ports] -endpoint_path_count 1] {
      if {![$path_end is_output_delay] || [get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      set slack [get_property $path_end slack]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_port [get_full_name [get_property $path_end endpoint]]
      }
    }
  }
  if {$worst_port eq ""} {
    fail "$name: no $path_delay path between $patterns and $clock at $corner"
    continue
  }

  # Flat figure from the slack, with no port delay and no uncertainty
  set period [get_property [get_clocks $clock] period]
  switch $check {
    setup {set flat [expr {$period - $worst_slack}]}
    hold {set flat [expr {-$worst_slack}]}
    late {set flat [expr {$period - $worst_slack}]}
    early {set flat $worst_slack}
  }

  # View figure at the flat session's slews and load
  set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set slew_property [expr {$path_delay eq "max" ? "slew_max" : "slew_min"}]
  set clock_slew [get_property [get_ports $clock_port] $slew_property]
  set port_slew [get_property [get_ports $worst_port] $slew_property]
  set load 0.0
  if {$check in {late early}} {
    set net [[[ord::get_db_block] findBTerm $worst_port] getNet]
    sta::redirect_string_begin
    report_net -corner $corner -digits 6 [$net getName]
    set net_text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+-]+)} $net_text -> load]} {
      fail "$name: no load of $worst_port at $corner"
      continue
    }
  }
  set query [dict create related_pin_transition $clock_slew constrained_pin_transition $port_slew \
               input_net_transition $clock_slew total_output_net_capacitance $load]
  switch $check {
    setup {set arc [list setup_rising {rise_constraint fall_constraint} max]}
    hold {set arc [list hold_rising {rise_constraint fall_constraint} max]}
    late {set arc [list rising_edge {cell_rise cell_fall} max]}
    early {set arc [list rising_edge {cell_rise cell_fall} min]}
  }
  if {[catch {arc_value [dict get $views $corner] $worst_port $clock_port {*}$arc $query} lookup]} {
    fail "$name: $lookup"
    continue
  }
  lassign $lookup table on_grid
  set view $table
  if {$check in {late early}} {
    set view [expr {$table * [dict get $derates $check]}]
  }

  set difference [expr {$view - $flat}]
  set limit [expr {max($tolerance_ns, $tolerance_ratio * abs($flat))}]
  set line [format "%-16s %-5s %-14s %-9s %8.4f %8.4f %8.4f %8.1f %6.1f  %s" \
              $name $corner $worst_port $clock $table $view $flat [expr {$difference * 1000}] \
              [expr {$limit * 1000}] [expr {$on_grid ? "table point" : "interpolated"}]]
  if {abs($difference) > $limit} {
    fail $line
  } else {
    puts "VIEWS PASS $line"
    note [format "%-6s %s" PASS $line]
  }
}

if {[llength $checked] == 0} {
  fail "no points at corners $corners"
}
set lines [linsert $lines 0 \
  "# Delay arcs are scaled by the SDC's cell derates (late [dict get $derates late], early [dict get $derates early]) as the reading session does." \
  [format "%-6s %-16s %-5s %-14s %-9s %8s %8s %8s %8s %6s  %s" \
     result point corner port clock table_ns view_ns flat_ns diff_ps lim_ps lookup]]
finish
