# Clock arrival across the levels of the engine: the top's flops, the tiles' flops
# (clock pin plus the tile's insertion delay) and the SRAM clock pins

# Writes the table of arrivals for each corner. port_cells are the hit and track port
# registers, whose largest offset from the mean is given on its own line; a limit is
# checked by the caller.
proc report_clock_levels {file corners block_libs port_cells} {
    set registers [register_clock_pins]
    set ports [dict create]
    foreach cell $port_cells { dict set ports [get_full_name $cell] 1 }

    set report [open $file w]
    set worst_port [dict create]
    foreach corner $corners {
        set arrivals {}
        set port_arrivals {}
        foreach pin $registers {
            set arrival [clock_pin_arrival $pin $corner]
            lappend arrivals $arrival
            if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} { lappend port_arrivals $arrival }
        }
        set count [llength $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
        set sorted [lsort -real $arrivals]
        puts $report "corner $corner"
        puts $report [format "  %-60s %8s %8s %8s %8s" level earliest mean latest spread]
        puts $report [format "  %-60s %8.1f %8.1f %8.1f %8.1f" "top flops ($count)" [lindex $sorted 0] $mean [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        if {[llength $port_arrivals]} {
            set sorted [lsort -real $port_arrivals]
            set offset [expr {max(abs([lindex $sorted 0] - $mean), abs([lindex $sorted end] - $mean))}]
            dict set worst_port $corner $offset
            puts $report [format "  %-60s %8.1f %8s %8.1f %8.1f" "hit and track port registers ([llength $port_arrivals])" \
                [lindex $sorted 0] "" [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }
        puts $report [format "  %-60s %8s %8s %8s %8s" pin arrival insertion flops offset]
        foreach tile [get_cells -filter "ref_name == am_tile" *] {
            set pin [get_pins [get_full_name $tile]/clk]
            set arrival [clock_pin_arrival $pin $corner]
            set lib [dict get $block_libs $corner]
            set insertion [table_lookup [liberty_insertion_table $lib] [get_property $pin slew_max_rise]]
            set flops [expr {$arrival + $insertion}]
            puts $report [format "  %-60s %8.1f %8.1f %8.1f %+8.1f" [get_full_name $pin] $arrival $insertion $flops [expr {$flops - $mean}]]
        }
        foreach iterm [memory_clock_pins] {
            if {[[[$iterm getInst] getMaster] getName] eq "am_tile"} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set arrival [clock_pin_arrival [get_pins $name] $corner]
            puts $report [format "  %-60s %8.1f %8s %8s %+8.1f" $name $arrival "" "" [expr {$arrival - $mean}]]
        }
        puts $report ""
    }
    dict for {corner offset} $worst_port {
        puts $report [format "port_register_offset_ps %s %.1f" $corner $offset]
    }
    close $report
    return $worst_port
}
