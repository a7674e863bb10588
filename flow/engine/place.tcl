# am_engine placement: the top's cells in strips, spine, channels and band, scan chains 8 and 9, repair

source flow/common/setup.tcl
source flow/common/scan.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# Scan chains
# Each domain gets its own chain, ordered in a serpentine over bands of 20 um
# from the bottom edge, where both scan ports sit, up and back down again.
proc stitch_domain {clock in_port out_port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    }
    if {![llength $flops]} { error "no scan flop on $clock" }
    set band_height 20.0
    set ordered {}
    foreach flop [lsort -real -index 2 $flops] {
        set band [expr {int([lindex $flop 2] / $band_height)}]
        dict lappend bands $band $flop
    }
    set bands_in_order [lsort -integer [dict keys $bands]]
    set going_up {}
    set coming_down {}
    foreach band $bands_in_order {
        set members [lsort -real -index 1 [dict get $bands $band]]
        set half [expr {[llength $members] / 2}]
        lappend going_up {*}[lrange $members 0 [expr {$half - 1}]]
        set coming_down [concat [lreverse [lrange $members $half end]] $coming_down]
    }
    set ordered [keep_gate_groups [concat $going_up $coming_down]]

    set previous [port_net $block $in_port]
    set count 0
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${clock}_$count"]
            [$inst findITerm QN] connect $previous
        }
        incr count
    }
    set out_bterm [$block findBTerm $out_port]
    if {[$out_bterm getNet] ne "NULL"} { $out_bterm disconnect }
    $out_bterm connect $previous
    return $count
}

set core_length [stitch_domain clk "scan_in\[$core_chain\]" "scan_out\[$core_chain\]"]
set apb_length [stitch_domain apb_pclk "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]
puts "scan chain $core_chain: $core_length flops, chain $apb_chain: $apb_length flops"
set report [open $results/reports/scan_chains.txt w]
puts $report "chain $core_chain clk $core_length\nchain $apb_chain apb_pclk $apb_length"
close $report

# Repair and legalisation
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over apb_presetn, which sign-off wants buffered like every port.
# The port's net is kept, or setup repair takes the buffer out again.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net apb_presetn -buffer_name apb_presetn_input \
    -net_name apb_presetn_buffered
set_dont_touch [get_nets apb_presetn]

# Buffers and tie cells without a load
# Synthesis drives scan_out[8] and [9] low through a buffer, which drives nothing once
# the chains take the ports. Such cells go with their nets, and so does a cell that
# then drives nothing in turn.
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
        }
        if {!$loaded} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        incr removed
    }
}
puts "removed $removed buffers and tie cells without a load"

repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin

# rst_n is bounded by one period to the track port's reset synchronizer, 480 um up
# the spine, which setup repair leaves to the small buffers of the slew repair. The
# buffers of that wire are made the largest, as on a clock trunk, and later repairs
# are kept off them.
set strong_buffer [[ord::get_db] findMaster $rst_buffer]
set nets [list [port_net $block rst_n]]
set resized 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            $inst swapMaster $strong_buffer
            $inst setDoNotTouch 1
            incr resized
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
}
puts "rst_n buffers made $rst_buffer: $resized"

detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
