set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_wire_rc -clock -layer M5

# capacity kept back for the router, by layer
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# reference pins of the port budgets from the routed wires
estimate_parasitics -global_routing
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

# repair on the global routes, which are updated where cells change
global_route -start_incremental
# functional mode holds scan_en at 0, which hides the slew of its tree from repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# hold repair can put a small hold buffer in front of heavy loads, such as four macro
# write-data pins, and leave its slew over the limit, so slew and load are repaired again
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
check_placement -verbose

# antennas: repaired on the global routes with metal bridges where a layer has a rule;
# the kit's technology has none and its libraries hold no diode cell, so here this repairs nothing
set ruled [antenna_layers]
if {[llength $ruled] > 0} {
  puts "antenna rules on: $ruled"
  repair_antennas -jumper_only -ratio_margin 10
} else {
  puts "antenna: no layer of the technology has an antenna rule, so there is nothing to repair"
}
check_stage_antennas $build/reports/5_1_antenna.rpt

estimate_parasitics -global_routing
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_design_area
report_stage_timing 5_1_grt
save_stage 5_1_grt
