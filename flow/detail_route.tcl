set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_1_grt
set_propagated_clock [all_clocks]

# signals and clocks stay on M2 to M7, under the supply mesh on M8 and M9
file mkdir $build/reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

# violations left by the router fail the stage
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the router wrote no DRC markers, so its violations are unknown"
}
set markers [$category getMarkerCount]
puts "router violations: $markers"
if {$markers > 0} {
  save_stage 5_2_route_failed
  error "the router left $markers violations, see $build/reports/5_2_route_drc.rpt"
}

# antennas on the detailed routes
check_stage_antennas $build/reports/5_2_antenna.rpt

# fill every row gap, then join the fillers to the supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_2_route
