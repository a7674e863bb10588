# Clock arrival across the levels of the engine: the top's flops, the tiles' flops
# (clock pin plus the tile's insertion delay) and the SRAM clock pins

# Arrival of a pin's rising clock edge at one corner, midway between early and late,
# as sign-off's mean arrival counts it (ps).
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] ($corner): $text"
    }
    expr {($early + $late) / 2.0}
}

# Rising-edge max_clock_tree_path of a block's Liberty, as a table of input slew to
# delay (ps). A scalar value comes back as a single entry at slew 0.
proc liberty_insertion_table {lib} {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit : "1(\w+)"} $text -> unit]} { error "$lib gives no time unit" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*(index_1\("[^"]*"\);\s*)?values\("([^"]*)"\)} \
            $text -> template index_text values]} {
        error "$lib gives no max_clock_tree_path"
    }
    set values [lmap value [split $values ,] { expr {[string trim $value] * $scale} }]
    if {$template eq "scalar"} { return [list 0.0 [lindex $values 0]] }
    if {$index_text ne ""} {
        regexp {"([^"]*)"} $index_text -> index
    } elseif {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
        error "$lib: no index_1 for template $template"
    }
    set slews [lmap value [split $index ,] { expr {[string trim $value] * $scale} }]
    if {[llength $slews] != [llength $values]} { error "$lib: max_clock_tree_path has [llength $values] values for [llength $slews] slews" }
    set table {}
    foreach slew $slews value $values { lappend table $slew $value }
    return $table
}

# Linear interpolation in such a table, held at its ends
proc table_lookup {table slew} {
    set previous {}
    foreach {x y} $table {
        if {$slew <= $x} {
            if {![llength $previous]} { return $y }
            lassign $previous x0 y0
            return [expr {$y0 + ($y - $y0) * ($slew - $x0) / ($x - $x0)}]
        }
        set previous [list $x $y]
    }
    return [lindex $table end]
}

# Writes the table of arrivals for each corner. port_cells are the hit and track port
# registers, whose largest offset from the mean is given on its own line; a limit is
# checked by the caller.
proc report_clock_levels {file corners block_libs port_cells} {
    set registers {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend registers $pin
    }
    if {![llength $registers]} { error "no register of clk found" }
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
