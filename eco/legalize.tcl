source eco/setup.tcl
load_eco $build/eco_2_repair.odb
set block [ord::get_db_block]

# standard cells are free to move; macros, taps, pins and the grid are fixed
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins

estimate -placement
report_design_area
report_stage_timing eco_3_legal
save_eco eco_3_legal
write_def $build/eco_3_legal.def
