# Flat timing across both levels: the engine's netlist with the tile's netlist in
# every copy, each copy's parasitics read under its instance path, one mode and one
# corner per session, as sign-off times a single level.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set variable [string toupper $corner]_LIBS
foreach lib $::env($variable) { read_liberty $lib }

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design am_engine

read_spef $::env(ENGINE_SPEF)
foreach tile [get_cells -filter "ref_name == am_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set stream [open $report w]
puts $stream "flat timing: mode $mode, corner $corner"
close $stream
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report

# broadcast and road return: each hop is one register to the next in one cycle
if {$mode eq "func"} {
    foreach tile [get_cells -filter "ref_name == am_tile" *] {
        set name [get_full_name $tile]
        report_checks -path_delay max -through [get_pins $name/bc_lane*] -format end >> $report
        report_checks -path_delay max -through [get_pins $name/road_valid] -format end >> $report
    }
}
report_tns >> $report
puts [format "FLAT %s %s setup_wns_ps %.1f" $mode $corner [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "FLAT %s %s hold_wns_ps %.1f" $mode $corner [expr {1e12 * [sta::worst_slack_cmd min]}]]
