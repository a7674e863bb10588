# am_engine ECO on the routed database: timing repair on extracted wires, then the
# changed nets routed again, for up to eco_rounds rounds

source flow/common/setup.tcl
load_stage 5_route 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set block [ord::get_db_block]

# Both corners take the one set of extraction rules, through a SPEF file, as the
# final check reads them.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Pins and places of every signal net, so that the nets that a repair touched can be
# found and their wires taken off before the router sees them.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc report_slack {label} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup \
        [expr {1e12 * [sta::total_negative_slack_cmd max]}] $hold]
    return [list $setup $hold]
}

# Input ports whose nets reach a cell other than a buffer. A setup repair can move a
# load onto the port's own net past its buffer, and sign-off wants a buffer between
# every port and the logic. Clock ports are left out.
proc bare_input_ports {} {
    set bare {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk apb_pclk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [$net getName]
                break
            }
        }
    }
    return $bare
}

proc buffer_bare_input_ports {buffer_cell} {
    set bare [bare_input_ports]
    foreach net_name $bare {
        insert_buffer -net $net_name -buffer_cell $buffer_cell -buffer_name port_buffer -net_name ${net_name}_buffered
        puts "buffered input port $net_name again"
    }
    return [llength $bare]
}

# Sign-off bounds the slew at registers' clock pins to 60 ps at the typical corner,
# which the flow does not time. At the slow corner these slews run about 1.5 times as
# long (91.7 ps against 61.5 at the worst leaf of route-engine-10), so a clock buffer
# whose sinks see more than 85 ps there is given the next larger size.
set clock_sink_slew 85
set clock_buffer_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
proc slow_clock_drivers {} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $::clock_sink_slew} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "no single driver of clock pin [get_full_name $pin]" }
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] [get_property $cell ref_name]
    }
    return $drivers
}
proc upsize_clock_drivers {drivers} {
    dict for {name master} $drivers {
        set size [lsearch -exact $::clock_buffer_sizes $master]
        if {$size < 0 || $size == [llength $::clock_buffer_sizes] - 1} {
            puts "WARNING: clock driver $name ($master) has sinks over $::clock_sink_slew ps and no larger size"
            continue
        }
        set larger [lindex $::clock_buffer_sizes [expr {$size + 1}]]
        replace_cell [get_cells $name] [get_lib_cells */$larger]
        puts "clock driver $name: $master to $larger"
    }
}

set spef $results/6_eco.spef
extract_corners $spef
lassign [report_slack "5_route extracted"] setup hold
set slow_clocks [slow_clock_drivers]
puts "clock drivers with sinks over $clock_sink_slew ps at the slow corner: [dict size $slow_clocks]"

# Without a round the wires stay as routed, and so does the router's report.
file copy -force $results/reports/5_route_drc.rpt $results/reports/6_eco_drc.rpt
set round 0
set bare [bare_input_ports]
while {$round < $eco_rounds && ($setup < $eco_setup_margin || $hold < $eco_hold_margin
        || ($round == 0 && ([llength $bare] || [dict size $slow_clocks])))} {
    incr round

    remove_fillers
    set before [net_signatures]
    global_route -start_incremental
    if {$round == 1} { upsize_clock_drivers $slow_clocks }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    buffer_bare_input_ports $port_buffer
    detailed_placement
    check_placement -verbose

    # Fill goes back ahead of the router, which must see the decap cells' M1 shapes.
    filler_placement $fill_cells
    global_connect

    # wires off every net whose pins, cells or places changed
    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "ECO round $round: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $results/reports/6_eco_congestion.rpt
    detailed_route -output_drc $results/reports/6_eco_drc.rpt -verbose 1

    extract_corners $spef
    set previous $setup
    lassign [report_slack "6_eco round $round"] setup hold

    # A round that gains no setup and leaves hold met ends the ECO.
    if {$setup < $previous + 1.0 && $hold >= $eco_hold_margin} break
}

check_placement -verbose
set bare [bare_input_ports]
if {[llength $bare]} { error "input ports without a buffer: $bare" }
set slow_clocks [slow_clock_drivers]
puts "clock drivers with sinks over $clock_sink_slew ps at the slow corner after the ECO: [dict size $slow_clocks]"
save_stage 6_eco

# Parasitics for each corner, under the names that each corner's timing reads, as
# after routing
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
    write_spef $results/6_eco.$corner.spef
}
read_spef -corner slow $results/6_eco.slow.spef
read_spef -corner fast $results/6_eco.fast.spef
report_stage 6_eco
