source eco/setup.tcl
load_eco $build/eco_4_route.odb
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supply_pins

set results $build/results
file mkdir $results
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# extracted timing with the late rules
extract_late $results/final.spef
report_design_area
puts [format "cell area %.1f um2" [cell_area]]
report_stage_timing eco_final
