# Worst slacks of the loaded design for the hand-off comparison, one "slack CORNER
# CHECK PATHS VALUE" line each

# Worst slack of the paths that report_checks finds with the given options, or
# nothing where it finds none
proc view_slack {options} {
    with_output_to_variable text [list report_checks {*}$options -format slack_only -digits 4]
    set values {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s*$} $line -> value]} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::min {*}$values]
}

# The port paths are listed apart, because their constraints are the ones that the
# written SDC resolves.
proc write_view_slacks {file corners} {
    set report [open $file w]
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            puts $report [format "slack %s %s all %.4f" $corner $check [worst_slack -$side -corner $corner]]
            foreach {paths selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
                set value [view_slack [list -path_delay $side -scenes $corner {*}$selection]]
                if {$value ne ""} { puts $report [format "slack %s %s %s %.4f" $corner $check $paths $value] }
            }
        }
    }
    close $report
}
