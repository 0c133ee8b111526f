# Placed design: constraints, macros and supplies, for CI

source $::env(FLOW_CONFIG)

set report_file $::env(REPORT)
set failures 0
set lines {}
proc result {name problems} {
    if {[llength $problems]} {
        lappend ::lines "FAIL $name"
        foreach problem [lrange $problems 0 49] {
            lappend ::lines "  $problem"
        }
        if {[llength $problems] > 50} {
            lappend ::lines "  and [expr {[llength $problems] - 50}] more"
        }
        incr ::failures
    } else {
        lappend ::lines "PASS $name"
    }
}

read_kit
read_db $flow_build/4_place.odb
set block [ord::get_db_block]

# Constraints that name nothing
# Every warning of the timer while it reads the SDC counts, since each one is
# an object that was not found or a command that was dropped.
with_output_to_variable text { read_sdc $sdc_file }
set problems {}
foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
        lappend problems $line
    }
}
result sdc_names $problems

# Unconstrained endpoints and other gaps
# Spare flops have their clock pins tied low by plan, so the timer lists them as unclocked.
# Only such pins on their group's own tie nets are let through.
with_output_to_variable text { check_setup -verbose }
set problems {}
set header ""
set spare_clocks 0
foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        set header $line
        set header_listed 0
        continue
    }
    set pin [string trim $line]
    if {[string match "*unclocked register/latch pins*" $header]
        && [regexp "^(${spare_prefix}\\d+)_\\w+/CLK$" $pin -> group]} {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
            && [regexp "^${group}_low_\\d+$" [[$iterm getNet] getName]]} {
            incr spare_clocks
            continue
        }
    }
    if {!$header_listed} {
        lappend problems $header
        set header_listed 1
    }
    lappend problems $line
}
if {$header ne "" && [llength $problems] == 0 && $spare_clocks == 0} {
    lappend problems $header
}
result check_setup $problems
lappend lines "NOTE $spare_clocks spare flop clock pins tied low by plan"

# Macros inside the die, placed, apart and in a legal orientation
set die [$block getDieArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "$name is not placed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name lies outside the die"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend problems "$name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {![llength $macros]} {
    lappend problems "no macro in the design"
}
result macros $problems

# Legal placement of every instance
set problems {}
if {[catch {check_placement -verbose} message]} {
    lappend problems $message
}
result placement $problems

# Every supply pin on a supply net, and each supply net in one piece
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        lappend problems "[$net getName]: $message"
    }
}
result supplies $problems

# Report
set result [expr {$failures ? "FAIL" : "PASS"}]
lappend lines "RESULT $result"
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$failures} {
    exit 1
}
