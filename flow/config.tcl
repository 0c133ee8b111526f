# Layout settings for messina_pac, by stage

set design messina_pac

# Environment from make
proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set flow_build [file normalize [env_or FLOW_BUILD $project_dir/build/$design]]
set report_dir $flow_build/reports
set sdc_file [file normalize [env_or SDC_FILE $project_dir/constraints/func.sdc]]
set shift_sdc_file [file normalize [env_or SHIFT_SDC_FILE $project_dir/constraints/shift.sdc]]
set thread_count [env_or THREADS 4]
file mkdir $report_dir

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $kit_dir/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The flow's copy of the technology LEF names the via rules as sign-off reads them
set macro_master RM_IHPSG13_2P_256x16_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef $sram_dir/lef/$macro_master.lef

set slow_libs [list \
  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]

set rc_script $platform_dir/setRC.tcl
set cell_gds $cell_dir/gds/sg13g2_stdcell.gds
set macro_gds $sram_dir/gds/$macro_master.gds

# Kept out of repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Floorplan
set site CoreSite
set utilization 0.52
set aspect_ratio 1.6

# Core outline fixed at RTL freeze, from 52% of the frozen netlist with scan flops
# (736,389 um2 of cells and 460,164 um2 of macros). An empty value sizes the core
# from the netlist again.
set frozen_core {1927.20 1198.26}
set core_margin_x 0.96
set core_margin_y 3.78
set macro_halo_pins 10.0
set macro_halo_other 20.0
set channel_rows 18
set gap_min 40.0

# Instance names in the flat netlist
set macro_components {I Q}
set macro_patterns {I u_bank*.u_sram_i.* Q u_bank*.u_sram_q.*}
set chain_b_first {u_rxb.stage1_q*}
set chain_b_second {u_rxb.stage2_q*}

# Scan
set scan_chains 8
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1

# Routing layers
set signal_layer_min Metal1
set signal_layer_max Metal5
set pin_layer_side Metal3
set pin_layer_north Metal4

# Placement
set place_density 0.60
set timing_driven 1

# Clock tree
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_fanout 8
set cts_max_skew 0.15

# SRAM clock lead, balancing the accumulate path into the macros against the read path out
set sram_clock_lead -0.15
# A clock lead on the rotating code's flops, which the speed grade sets; none here
set code_clock_lead 0.0
set code_clock_cells {u_code.*}
set setup_margin 0.0

# Hold repair keeps 0.15 ns in hand, because at the SRAM inputs the fast corner reads up to
# 0.065 ns tighter after extraction than the repair estimates
set hold_margin 0.15

# The ECO repairs hold once more on extracted parasitics, where only the margin itself is needed
set eco_hold_margin 0.08

# Routing
set grt_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Kit views, slow corner or both
proc read_kit {{corners slow}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::macro_lef
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Tracks on the technology pitches
# Horizontal tracks at 0.42 um meet the 3.78 um rows, which the stock tracks do not.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Timing setup
proc load_timing {} {
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc load_stage {name {corners slow}} {
  read_kit $corners
  read_db $::flow_build/$name.odb
  load_timing
}

proc save_stage {name} {
  write_db $::flow_build/$name.odb
  write_def $::flow_build/$name.def
}

# Extraction rules for a corner
# The flow's rules hold typical metal only. The slow corner takes resistance and capacitance
# 11% above them and the fast corner 11% below, the spread of the sign-off's RC corners.
proc write_corner_rules {corner folder} {
  set rc_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
  set rules_file $folder/rcx_$corner.rules
  set handle [open $::platform_dir/rcx_patterns.rules]
  set rules_text [read $handle]
  close $handle
  set output [open $rules_file w]
  set section ""
  set rows 0
  foreach line [split $rules_text \n] {
    regexp {^Metal \d+ (\w+)} $line -> section
    set words [regexp -all -inline {\S+} $line]
    set numeric [expr {[llength $words] == 4}]
    foreach word $words {
      if {![string is double -strict $word]} {
        set numeric 0
      }
    }
    if {$numeric} {
      # Table row: distance, coupling, fringe and resistance, or three distances and a
      # resistance in the resistance tables
      lassign $words distance coupling fringe resistance
      if {$section ne "RESOVER"} {
        set coupling [expr {$coupling * $rc_scale}]
        set fringe [expr {$fringe * $rc_scale}]
      }
      set resistance [expr {$resistance * $rc_scale}]
      set line [format "%s %.6g %.6g %.6g" $distance $coupling $fringe $resistance]
      incr rows
    }
    puts $output $line
  }
  close $output
  if {$rows == 0} {
    error "no table rows read from $::platform_dir/rcx_patterns.rules"
  }
  puts "RULES $rows rule rows scaled by $rc_scale into $rules_file"
  return $rules_file
}

# Slack summary by clock
proc report_slack_by_clock {stage} {
  set summary [open $::report_dir/${stage}_slack.rpt w]
  foreach check {max min} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set endpoints $::report_dir/${stage}_${check}_$name.rpt
      report_checks -path_delay $check -path_group $name -group_path_count 1000000 \
        -endpoint_path_count 1 -format end > $endpoints
      set worst ""
      set total 0.0
      set count 0
      set handle [open $endpoints]
      foreach line [split [read $handle] \n] {
        if {[regexp {^\S+.*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*(\(\w+\))?$} $line -> required actual slack]} {
          incr count
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
      }
      close $handle
      if {$count == 0} {
        error "no endpoint of $name read from $endpoints"
      }
      set line [format "%s %s %s: worst %s ns, total negative %.3f ns, %d endpoints" \
        $stage [expr {$check eq "max" ? "setup" : "hold"}] $name $worst $total $count]
      puts $line
      puts $summary $line
    }
  }
  close $summary
}

source $flow_dir/yield_rules.tcl
source $flow_dir/spare_plan.tcl

# Settings of the derivative, on top of the eight-macro block's
set flow_block [env_or FLOW_BLOCK $design]
if {$flow_block ne $design} {
  source $flow_dir/$flow_block.tcl
}
