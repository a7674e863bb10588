# Worst slacks of a level from its hand-off views alone

set design $::env(DESIGN)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corners {slow fast}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef $lef } }
define_corners {*}$corners
foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    foreach lib $::env($variable) { read_liberty -corner $corner $lib }
    if {[info exists ::env(BLOCK_$variable)]} {
        foreach lib $::env(BLOCK_$variable) { read_liberty -corner $corner $lib }
    }
}

read_verilog $views/$design.v
link_design $design
foreach corner $corners { read_spef -corner $corner $views/$design.$corner.spef }
read_sdc $views/$design.$mode.sdc

source flow/common/view_slacks.tcl
write_view_slacks $::env(VIEW_WORK)/$mode.handoff.txt $corners
