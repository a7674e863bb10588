# Hold buffers of a database by what their chain ends on: an SRAM, a tile, a flop,
# other logic or a port. DB names the database.

read_db $::env(DB)
set block [ord::get_db_block]
set counts [dict create]

proc sink_kind {master} {
    if {[string match "fakeram*" $master]} { return sram }
    if {$master eq "am_tile"} { return tile }
    if {[string match "*DFF*" $master] || [string match "SDF*" $master]} { return flop }
    return logic
}

foreach inst [$block getInsts] {
    if {![string match "hold*" [$inst getName]]} continue

    # follow the chain of hold buffers to its end
    set current $inst
    set kind none
    for {set step 0} {$step < 64} {incr step} {
        set output ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} break
        set next ""
        set kinds {}
        foreach sink [$output getITerms] {
            if {[$sink isOutputSignal]} continue
            set sink_inst [$sink getInst]
            if {[string match "hold*" [$sink_inst getName]]} {
                set next $sink_inst
            } else {
                lappend kinds [sink_kind [[$sink_inst getMaster] getName]]
            }
        }
        if {$next ne ""} { set current $next; continue }
        if {[llength $kinds]} {
            set kind [lindex [lsort -unique $kinds] 0]
        } elseif {[llength [$output getBTerms]]} {
            set kind port
        }
        break
    }
    dict incr counts $kind
}

puts "hold buffers by the end of their chain: $counts"
