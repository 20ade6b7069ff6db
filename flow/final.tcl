set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_2_route
set_propagated_clock [all_clocks]
check_placement -verbose
check_macros
check_supply_pins

# instances by kind
set counts [dict create cells 0 fill 0 taps 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^FILLER} [$master getName]]} {
    dict incr counts fill
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
file mkdir $build/reports
set report [open $build/reports/6_final_instances.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report
puts "instances: $counts"

# the database and DEF go out before extraction, which drops the router's patches
set results $build/results
file mkdir $results
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# extracted timing at both corners, from the one set of rules the platform has
# the SDC is read again for reference pins on extracted wires, and the loads it sets are
# timed wrongly until the parasitics are read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
report_design_area
report_stage_timing 6_final
