# Hand-off netlist, parasitics and abstract of a level's final database

source flow/common/setup.tcl
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
file mkdir $views $work

read_kit {slow}
read_db $results/$::env(VIEW_STAGE).odb

write_verilog $views/$design.v

# The kit has one set of extraction rules, so every corner gets the same parasitics,
# under the name that its timing reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
    write_spef $views/$design.$corner.spef
}

write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef
