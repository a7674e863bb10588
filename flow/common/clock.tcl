# Clock tree helpers. In the engine the memories' clock gates come off the clock before
# the tree is built and hang on the register tree after it, so that the builder does not
# balance the memories on a macro tree of their own, ahead of the flops.

proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Masters of the hardened blocks that BLOCK_LEFS names. Their clock pins lead to a tree
# of their own, not to a memory.
proc partition_masters {} {
    set names {}
    if {![info exists ::env(BLOCK_LEFS)]} { return $names }
    foreach lef $::env(BLOCK_LEFS) {
        set channel [open $lef r]
        foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $channel]] { lappend names $name }
        close $channel
    }
    return $names
}

# Integrated clock gates of the loaded libraries: master name to {clock input, output}
proc clock_gate_masters {} {
    set gates [dict create]
    foreach cell [get_lib_cells -quiet */*] {
        if {![get_property $cell is_clock_gate]} continue
        set clock ""
        set output ""
        foreach pin [get_lib_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_property $pin is_clock]} { set clock [get_name $pin] }
            if {$direction eq "output"} { set output [get_name $pin] }
        }
        if {$clock ne "" && $output ne ""} { dict set gates [get_name $cell] [list $clock $output] }
    }
    return $gates
}

# Enable and test-enable pins of every clock gate instance in the timer's netlist
proc clock_gate_enable_pins {} {
    set masters [dict keys [clock_gate_masters]]
    if {![llength $masters]} { return {} }
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ [join $masters { || ref_name =~ }]"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# The cell output that drives an instance pin, or NULL
proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return NULL
}

# Every memory clock pin is driven by the output of its own clock gate. The gate's clock
# input comes off its net, so the macro stays behind the gate. A macro clock pin without
# a gate in front stops the step, because moving the macro itself would leave its gate
# driving nothing. Masters named in keep stay on the clock, as sinks of the tree. Returns
# {gate clock pin, its net's name, macro master} per gate.
proc detach_memory_clocks {{keep {}}} {
    set gates [clock_gate_masters]
    set detached {}
    set seen [dict create]
    foreach iterm [memory_clock_pins] {
        set macro [[$iterm getInst] getMaster]
        if {[$macro getName] in $keep} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set driver [pin_driver $iterm]
        if {$driver eq "NULL"} { error "memory clock pin $name has no driver" }
        set gate [$driver getInst]
        set gate_master [[$gate getMaster] getName]
        if {![dict exists $gates $gate_master] || [[$driver getMTerm] getName] ne [lindex [dict get $gates $gate_master] 1]} {
            error "memory clock pin $name is driven by [$gate getName]/[[$driver getMTerm] getName], not by a clock gate"
        }
        if {[dict exists $seen [$gate getName]]} continue
        dict set seen [$gate getName] 1
        set clock_pin [$gate findITerm [lindex [dict get $gates $gate_master] 0]]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} { error "clock gate [$gate getName] has no clock" }
        lappend detached [list $clock_pin [$net getName] [$macro getName]]
        $clock_pin disconnect
    }
    return $detached
}

# Buffers and inverters of the loaded libraries, by master name
proc buffer_masters {} {
    set buffers [dict create]
    foreach cell [get_lib_cells -quiet */*] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict set buffers [get_name $cell] 1 }
    }
    return $buffers
}

# The clock gate whose output reaches a pin through buffers and inverters alone, or
# NULL. gates and buffers come from clock_gate_masters and buffer_masters.
proc clock_gate_of_pin {iterm gates buffers} {
    set driver [pin_driver $iterm]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $gates $master]} {
            return [expr {[[$driver getMTerm] getName] eq [lindex [dict get $gates $master] 1] ? $inst : "NULL"}]
        }
        if {![dict exists $buffers $master]} { return NULL }
        set input NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} { set input $other }
        }
        if {$input eq "NULL"} { return NULL }
        set driver [pin_driver $input]
    }
    return NULL
}

# Depth of every net of the tree below the clock port's net (depth 0).
proc clock_net_depths {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set depths [dict create $root 0]
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match clkbuf* [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    dict set depths [$output getNet] [expr {[dict get $depths $net] + 1}]
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return $depths
}

# Each detached gate gets a clock buffer of its own, driven from the nearest net of the
# tree that lies the given number of levels above the leaves (by macro master), so that
# the memory sees about the latency of the flops. The buffer starts on the gate, and
# detailed placement moves it to the nearest free row. The gate becomes gate_name.
proc attach_memory_clocks {detached port buffer_name gate_name levels_above} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL"} { error "no cell $buffer_name" }
    set gate_master [[ord::get_db] findMaster $gate_name]
    if {$gate_master eq "NULL"} { error "no cell $gate_name" }
    set depths [clock_net_depths $port]
    set leaf_depth [tcl::mathfunc::max {*}[dict values $depths]]
    set count 0
    foreach entry $detached {
        lassign $entry iterm net_name master
        set depth [expr {max(1, $leaf_depth - [dict get $levels_above $master])}]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e18
        dict for {net net_depth} $depths {
            if {$net_depth != $depth} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [$driver getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} { set best $net; set best_distance $distance }
            }
        }
        if {$best eq ""} { error "no clock net at depth $depth" }
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$count"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "clknet_memory_$count"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        [$iterm getInst] swapMaster $gate_master
        incr count
    }
    return $count
}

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

# Clock pins of registers and memories at or below an output pin, through buffers and
# inverters, and the most clock cells passed on the way: {sinks stages}
proc clock_sinks_below {output buffers} {
    set sinks {}
    set stages 0
    set net [$output getNet]
    if {$net eq "NULL"} { return [list $sinks $stages] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $buffers [[$inst getMaster] getName]]} {
            foreach next [$inst getITerms] {
                if {![$next isOutputSignal]} continue
                lassign [clock_sinks_below $next $buffers] below below_stages
                lappend sinks {*}$below
                set stages [expr {max($stages, $below_stages + 1)}]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $stages]
}

# Each clock gate against the free leaves of the tree from port: the depth of the net
# that clocks it (the leaf buffers' inputs lie one above the leaves), the clock cells
# below it, its sinks and the farthest of them, and at each corner the mean arrival at
# its sinks against the mean over the registers behind no gate. Returns the largest
# offset at each corner.
proc report_clock_gates {file port corners} {
    set block [ord::get_db_block]
    set gates [clock_gate_masters]
    set buffers [buffer_masters]
    set depths [clock_net_depths $port]
    set leaf_depth [tcl::mathfunc::max {*}[dict values $depths]]
    set units [[$block getDb] getDbuPerMicron]

    set rows {}
    set gated [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $gates $master]} continue
        lassign [dict get $gates $master] clock_name output_name
        set clock_net [[$inst findITerm $clock_name] getNet]
        set depth [expr {$clock_net ne "NULL" && [dict exists $depths $clock_net] ? [dict get $depths $clock_net] : "-"}]
        lassign [clock_sinks_below [$inst findITerm $output_name] $buffers] sinks stages
        lassign [[$inst findITerm $clock_name] getAvgXY] found x y
        set farthest 0
        set pins {}
        foreach sink $sinks {
            lassign [$sink getAvgXY] found sink_x sink_y
            set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
            set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            lappend pins $pin
            dict set gated [get_full_name $pin] 1
        }
        lappend rows [list [$inst getName] $depth $stages $pins [expr {double($farthest) / $units}]]
    }

    set free {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [dict exists $gated [get_full_name $pin]]} continue
        if {[dict exists $gates [get_property $cell ref_name]]} continue
        lappend free $pin
    }
    if {![llength $free]} { error "no register behind no clock gate" }

    set report [open $file w]
    puts $report [format "clock gates %d, leaf nets at depth %d (the leaf buffers' inputs at %d)" [llength $rows] $leaf_depth \
        [expr {$leaf_depth - 1}]]
    set worst [dict create]
    foreach corner $corners {
        set arrivals [lmap pin $free { clock_pin_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sorted [lsort -real $arrivals]
        puts $report ""
        puts $report [format "corner %s: free registers %d, mean %.1f ps (%.1f to %.1f)" $corner [llength $free] $mean \
            [lindex $sorted 0] [lindex $sorted end]]
        puts $report [format "  %-60s %5s %6s %5s %9s %8s %8s" gate depth stages sinks farthest arrival offset]
        set offsets {}
        foreach row $rows {
            lassign $row name depth stages pins farthest
            if {![llength $pins]} {
                puts $report [format "  %-60s %5s %6d %5d" $name $depth $stages 0]
                continue
            }
            set gate_arrivals [lmap pin $pins { clock_pin_arrival $pin $corner }]
            set gate_mean [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
            lappend offsets [expr {$gate_mean - $mean}]
            puts $report [format "  %-60s %5s %6d %5d %7.1fum %8.1f %+8.1f" $name $depth $stages [llength $pins] $farthest \
                $gate_mean [expr {$gate_mean - $mean}]]
        }
        if {[llength $offsets]} {
            set sorted [lsort -real $offsets]
            set largest [expr {max(abs([lindex $sorted 0]), abs([lindex $sorted end]))}]
            dict set worst $corner $largest
            puts $report [format "gate_offset_ps %s earliest %+.1f latest %+.1f mean %+.1f" $corner [lindex $sorted 0] \
                [lindex $sorted end] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
        }
    }
    set leaf_place [llength [lsearch -all -index 1 $rows [expr {$leaf_depth - 1}]]]
    set last_stage [llength [lsearch -all -index 2 $rows 0]]
    puts $report ""
    puts $report [format "gates in place of a leaf buffer %d, driving their sinks without a clock cell between %d, of %d" \
        $leaf_place $last_stage [llength $rows]]
    close $report
    return $worst
}

# Clock pins of the edge-triggered registers of clk, gated ones included, without the
# memories and the clock gates themselves
proc register_clock_pins {} {
    set gates [clock_gate_masters]
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[dict exists $gates [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "no register clock pin found" }
    return $pins
}

# Clock arrival at every memory clock pin against the spread of the registers' own,
# at the slow corner, written to a report.
proc report_memory_clocks {file} {
    set arrivals {}
    foreach pin [register_clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { error "no register clock pin found" }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set median [lindex $arrivals [expr {$count / 2}]]
    set report [open $file w]
    puts $report [format "registers %d  earliest %.1f  median %.1f  latest %.1f ps" $count \
        [lindex $arrivals 0] $median [lindex $arrivals end]]
    foreach iterm [memory_clock_pins] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        puts $report [format "%-52s %7.1f ps  %+6.1f ps from the median" $name $arrival [expr {$arrival - $median}]]
    }
    close $report
}
