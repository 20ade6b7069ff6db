source flow/common.tcl
load_stage 3_2_global
check_endpoints
set_max_fanout $::env(MAX_FANOUT) [current_design]

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins

# placed timing at the slow corner
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build/reports/place_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 1 > $build/reports/place_violators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt
set timing [open $build/reports/place_timing.rpt w]
foreach group [lmap clock [all_clocks] {get_name $clock}] {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $timing [format "group %-12s wns %s tns %.1f violators %d" $group $wns $tns [llength $ends]]
}
puts $timing "wns [worst_slack -max]"
puts $timing "tns [total_negative_slack -max]"
close $timing
report_wns
report_tns

write_verilog $build/3_3_place.v
save_stage 3_3_place
