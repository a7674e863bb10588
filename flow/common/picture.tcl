# Layout picture of one level from its DEF, for the README and the run records.
# Supply wires and fill are hidden, so the macros, cells and signal wiring show.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)] && $::env(BLOCK_LEFS) ne ""} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)
set options {}
foreach control {{Nets/Power false} {Nets/Ground false}} {
    lappend options -display_option $control
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
