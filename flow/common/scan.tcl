# Scan insertion by odb: flop swap after the floorplan, one chain stitched by location
# after global placement. ASAP7's scan flop has only QN, so the chain inverts at every stage.

proc scan_twin_name {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size library]} {
        return SDFH${size}_$library
    }
    return ""
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $block $enable_port]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin_name [[$inst getMaster] getName]] ne ""} { lappend flops $inst }
    }
    foreach inst $flops {
        set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $enable
    }
    return [llength $flops]
}

# Flops behind one clock gate stay together in a chain, at the mean place of their
# members in the given order. Neighbours on different gates would see the gates' skew
# on their shift paths, and hold repair paid for it with a buffer chain on most such
# links. Each entry of the order starts with the flop's instance.
proc keep_gate_groups {order} {
    set units {}
    set groups [dict create]
    set index 0
    foreach entry $order {
        set net [[[lindex $entry 0] findITerm CLK] getNet]
        if {$net ne "NULL" && [gated_clock_net $net]} {
            dict lappend groups [$net getName] [list $index $entry]
        } else {
            lappend units [list $index [list $entry]]
        }
        incr index
    }
    dict for {name members} $groups {
        set position [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend units [list $position [lmap member $members { lindex $member 1 }]]
    }
    set ordered {}
    foreach unit [lsort -real -index 0 $units] { lappend ordered {*}[lindex $unit 1] }
    if {[llength $ordered] != [llength $order]} { error "chain order lost flops" }
    puts "scan order: [llength $order] flops, [dict size $groups] clock gate groups kept together"
    return $ordered
}

proc gated_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Serpentine order in horizontal bands, starting at the band nearest the scan input
# and using an even number of bands, so that the chain ends on the side where it began.
proc stitch_scan_chain {in_port out_port {band_height 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    if {![llength $flops]} { error "no scan flop to stitch" }
    set die [$block getDieArea]
    set height [expr {[$die dy] / double($dbu)}]
    set bands [expr {int(ceil($height / $band_height))}]
    if {$bands % 2} { incr bands }
    set band_height [expr {$height / $bands}]
    set input_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
    set from_north [expr {[$input_box yMin] / double($dbu) > $height / 2}]
    set from_east [expr {[$input_box xMin] / double($dbu) > [$die dx] / 2.0 / $dbu}]

    set members [dict create]
    foreach flop $flops {
        set row [expr {min($bands - 1, int([lindex $flop 2] / $band_height))}]
        dict lappend members $row $flop
    }
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        set row [expr {$from_north ? $bands - 1 - $band : $band}]
        if {![dict exists $members $row]} continue
        set direction [expr {($band % 2 == 0) == $from_east ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real -index 1 $direction [dict get $members $row]]
    }
    if {[llength $ordered] != [llength $flops]} { error "chain order lost flops" }
    set ordered [keep_gate_groups $ordered]

    set previous [port_net $block $in_port]
    set count 0
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_$count"]
            $output connect $previous
        }
        incr count
    }

    # The scan output leaves its constant for the last flop. Synthesis may drive the
    # constant through a buffer, and a net left behind under the port's name would be a
    # second driver of the port in any netlist written from the DEF.
    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
        $out_bterm disconnect
        remove_unloaded_net $old
        set kept [$block findNet $out_port]
        if {$kept ne "NULL"} { $kept rename ${out_port}_functional }
    }
    $out_bterm connect $previous
    return $count
}

# A net without loads goes, with its driver if that is a tie or a buffer, and so on
# back along the buffer's input.
proc remove_unloaded_net {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
        }
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver eq ""} { return }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan output was driven by $master [$driver getName], which is left unloaded"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
}
