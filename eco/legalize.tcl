source eco/setup.tcl
load_eco $build/eco_2_repair.odb
set block [ord::get_db_block]

# standard cells are free to move, but for the clock trees, whose buffers keep the
# skew of the frozen tree; macros, taps, pins and the grid are fixed
set_tree_status LOCKED
detailed_placement
set_tree_status PLACED
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins

estimate -placement
report_design_area
report_stage_timing eco_3_legal
save_eco eco_3_legal
write_def $build/eco_3_legal.def
