source eco/setup.tcl
load_eco $build/eco_1_swap.odb
set block [ord::get_db_block]

# timing on the placement estimate, with the late layer RC
estimate -placement
report_stage_timing eco_2_swapped

# slew, capacitance and fanout, then setup and hold; the new cells overlap until legalized
# functional mode holds scan_en at 0, which hides the slew of its tree from repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

estimate -placement
report_stage_timing eco_2_repair
puts [format "cell area %.1f um2" [cell_area]]
save_eco eco_2_repair
