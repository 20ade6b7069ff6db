source flow/common.tcl
load_stage 3_1_scan
check_endpoints

# fan-out bound so that scan_en and the resets become buffer trees
set_max_fanout $::env(MAX_FANOUT) [current_design]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_design_area

# repair adds cells, and CI stops at this stage, so macros and supply pins are checked here too
check_macros
check_supply_pins

write_verilog $build/3_2_global.v
save_stage 3_2_global
