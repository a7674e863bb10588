# Clock tree helpers: memories come off the clock before the tree is built and
# hang on the register tree after it, so that the builder does not balance them
# on a macro tree of their own, ahead of the flops.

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

# Masters named in keep stay on the clock, as sinks of the tree.
proc detach_memory_clocks {{keep {}}} {
    set detached {}
    foreach iterm [memory_clock_pins] {
        if {[[[$iterm getInst] getMaster] getName] in $keep} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
    return $detached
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

# Each memory clock pin gets a buffer of its own, driven from the nearest net of the
# tree that lies the given number of levels above the leaves (by master), so that the
# memory sees about the latency of the flops. The buffer starts on the pin, and
# detailed placement moves it to the nearest free row.
proc attach_memory_clocks {detached port buffer_name levels_above} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL"} { error "no cell $buffer_name" }
    set depths [clock_net_depths $port]
    set leaf_depth [tcl::mathfunc::max {*}[dict values $depths]]
    set count 0
    foreach entry $detached {
        set iterm [lindex $entry 0]
        set master [[[$iterm getInst] getMaster] getName]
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
        incr count
    }
    return $count
}

# Clock arrival at every memory clock pin against the spread of the registers' own,
# at the slow corner, written to a report.
proc report_memory_clocks {file} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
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
