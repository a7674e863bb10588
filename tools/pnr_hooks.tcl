# laypnr additions to the layout stages (see run_hook in flow/common/setup.tcl)

# Timing, repair and reports read as sign-off will. Repair may also spend more area
# for time than by default, which stopped setup repair while long wires still ran on
# small drivers.
proc hook_constraints {} {
    set_signoff_aim
    set_opt_config -area_per_period 20
    # Sign-off models no crosstalk. A level whose settings clear repair_crosstalk
    # repairs without the aim's crosstalk terms, which at the top cost about 200 ps
    # of setup and padded the hit inputs with hold cells that sign-off did not need.
    if {[info exists ::repair_crosstalk] && !$::repair_crosstalk} {
        set_signoff_parts -crosstalk_terms 0
    }
}

# Extra arguments of the clock tree: a bound on skew keeps the registers of the
# port paths near the mean arrival that the port budgets count from.
proc hook_cts_arguments {} {
    return [list -max_skew $::clock_max_skew]
}
