# Kit views, design loading and stage hand-over shared by the layout stages

set results $::env(RESULTS)
set design $::env(DESIGN)
file mkdir $results $results/reports
source $::env(SETTINGS)

# Tool-specific additions, if the make include names a hook file: hook_NAME runs at
# run_hook NAME, which returns what the hook returns, or nothing without one.
if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} { source $::env(STAGE_HOOKS) }
proc run_hook {name} {
    if {[info commands hook_$name] ne ""} { return [hook_$name] }
    return ""
}

# Setup is repaired at the slow corner and hold at the fast one.
proc read_kit {{corners {slow fast}}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef $lef } }
    define_corners {*}$corners
    foreach corner $corners {
        set variable [string toupper $corner]_LIBS
        foreach lib $::env($variable) { read_liberty -corner $corner $lib }
        if {[info exists ::env(BLOCK_$variable)]} {
            foreach lib $::env(BLOCK_$variable) { read_liberty -corner $corner $lib }
        }
    }
}

# Timing set-up of every stage: the functional constraints, with the scan enable
# left free so that shift paths get their hold repair too.
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max $::scan_enable_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
    # The enable changes only around shift, at 10 ns, so its setup gets the shift period.
    set_multicycle_path -setup $::scan_enable_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$::scan_enable_cycles - 1}] -from [get_ports scan_en]
    # The crossings' max delays would also time the enable into the registers of other
    # clocks against the core period. Sign-off times that path in the shift mode.
    foreach clock [get_clocks -quiet *] {
        if {[get_name $clock] ne "clk"} {
            set_false_path -setup -from [get_ports scan_en] -to $clock
        }
    }
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE_CELLS)
    run_hook constraints
}

# Behind the tree, port budgets count from its mean arrival, and clock wires are
# estimated on M5, which the tree's upper levels use, in place of the kit's mean
# clock value, which is two and a half times as resistive.
proc load_stage {stage {tree_built 0}} {
    read_kit
    read_db $::results/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_wire_rc -clock -layer M5
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}

proc report_stage {stage} {
    set file $::results/reports/$stage.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_wns >> $file
    report_tns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
