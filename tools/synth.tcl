# Synthesis of one level at the slow corner. Settings come from the environment
# (SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_RESETS, SYNTH_NETLIST, SYNTH_REPORTS, and for a
# level with hardened blocks SYNTH_BLOCKS and SYNTH_BLOCK_LIBS).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
set slvt_limit [setting SLVT_LIMIT 0.35]
file mkdir $reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 8]

# libraries: standard cells of every Vt first, macros and hardened blocks last
foreach lib [concat [setting SLOW_LIBS] [setting SYNTH_BLOCK_LIBS none]] {
    if {$lib ne "none"} { read_liberty $lib }
}
set_dont_use [setting DONT_USE_CELLS]
read_lef -tech [setting TECH_LEF]
read_lef -library [concat [setting CELL_LEFS] [setting MACRO_LEFS]]

# Registers pair by name with the RTL, and constant or equal ones stay, so the
# sign-off's register-by-register check can follow the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs [setting SYNTH_RESETS]
foreach block [setting SYNTH_BLOCKS none] {
    if {$block ne "none"} { read_rtl -blackbox $block }
}
read_rtl -top $top {*}[setting SYNTH_FILES]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages [file join $reports stages]
write_netlist $netlist

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 5 > $reports/paths.txt
report_estimate > $reports/estimate.txt

# Vt mix of the netlist
set counts [dict create total 0 SL 0 L 0 R 0 other 0]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(} $line -> cell vt]} {
        dict incr counts $vt
        dict incr counts total
    } elseif {[regexp {^\s*(fake\S+|am_\S+)\s+\S+\s*\(} $line]} {
        dict incr counts other
    }
}
close $channel
set total [dict get $counts total]
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
set summary [format "cells %d  SLVT %d (%.1f%%)  LVT %d  RVT %d  macros and blocks %d" \
    $total [dict get $counts SL] [expr {100 * $share}] [dict get $counts L] [dict get $counts R] [dict get $counts other]]
set channel [open $reports/vt.txt w]
puts $channel $summary
close $channel
puts $summary
if {$total == 0} { error "no standard cell found in $netlist" }
if {$share > $slvt_limit} {
    error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
