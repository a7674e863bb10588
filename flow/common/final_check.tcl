# Final check of a level's last database: extracted slack in the functional mode at
# both corners, unconstrained endpoints, placement, macros, supplies and routing.
# Each figure is printed as "CHECK name value" for flow/check_flow.py.

source flow/common/setup.tcl
source flow/common/clock.tcl
set stage $::env(CHECK_STAGE)

read_kit
read_db $results/$stage.odb
set block [ord::get_db_block]

# placement and macros
set placement_errors 0
if {[catch {check_placement -verbose} message]} {
    puts $message
    set placement_errors 1
}
puts "CHECK placement_errors $placement_errors"

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_errors 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro outside the die or unplaced: [$inst getName]"
        incr macro_errors
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            incr macro_errors
        }
    }
}
puts "CHECK macro_errors $macro_errors"

# Every memory clock pin must hang behind a clock gate. A tree step that moves the
# macro pin instead of its gate's clock input leaves the gate driving nothing.
set gates [clock_gate_masters]
set buffers [buffer_masters]
set partitions [partition_masters]
set ungated 0
set gated 0
foreach iterm [memory_clock_pins] {
    if {[[[$iterm getInst] getMaster] getName] in $partitions} continue
    set gate [clock_gate_of_pin $iterm $gates $buffers]
    if {$gate ne "NULL" && [[$gate findITerm [lindex [dict get $gates [[$gate getMaster] getName]] 0]] getNet] eq "NULL"} {
        puts "clock gate without a clock: [$gate getName]"
        set gate NULL
    }
    if {$gate eq "NULL"} {
        incr ungated
        if {$ungated <= 10} {
            set driver [pin_driver $iterm]
            set from [expr {$driver eq "NULL" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
            puts "memory clock pin behind no clock gate: [[$iterm getInst] getName]/[[$iterm getMTerm] getName], driven by $from"
        }
    } else {
        incr gated
    }
}
puts "memory clock pins behind a clock gate: $gated"
puts "CHECK ungated_memory_clocks $ungated"

# supplies: every power and ground pin of every instance on a net
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected_supply
            if {$unconnected_supply <= 10} { puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts "CHECK unconnected_supply $unconnected_supply"

# routing: every signal net with two or more pins carries wires
set unrouted 0
set routed [expr {![info exists ::env(CHECK_ROUTED)] || $::env(CHECK_ROUTED) != 0}]
foreach net [expr {$routed ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "unrouted net: [$net getName]" }
    }
}
puts "CHECK unrouted_nets $unrouted"

# timing on extracted parasitics, functional mode as signed off
set routed_stage [expr {![info exists ::env(CHECK_ROUTED)] || $::env(CHECK_ROUTED) != 0}]
set ::clock_tree_built $routed_stage
read_sdc $::env(SDC_FUNC)
if {$routed_stage} { set_propagated_clock [all_clocks] }
# A routed database is extracted; a placed one gets the placement estimate.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) == 0} {
    source $::env(RC_SCRIPT)
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/$stage.check.spef
    foreach corner {slow fast} { read_spef -corner $corner $results/$stage.check.spef }
}

puts "CHECK_SETUP_BEGIN"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
puts "CHECK_SETUP_END"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/reports/$stage.final_setup.txt
report_checks -path_delay min -group_path_count 5 > $results/reports/$stage.final_hold.txt
puts [format "CHECK setup_wns_ps %.1f" [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]]
puts [format "CHECK setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "CHECK hold_wns_ps %.1f" [expr {1e12 * min(0, [sta::worst_slack_cmd min])}]]
puts [format "CHECK setup_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "CHECK hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
