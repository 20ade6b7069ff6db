source eco/setup.tcl
load_eco $build/eco_3_legal.odb
set block [ord::get_db_block]

# global route of every net, then repair on its wires
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/eco_4_congestion.rpt -verbose
estimate -global_routing
report_stage_timing eco_4_grt_before_repair

# repair on the global routes, which are updated where cells change
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_tree_status LOCKED
detailed_placement
set_tree_status PLACED
global_route -end_incremental -congestion_report_file $build/reports/eco_4_congestion_repaired.rpt
check_placement -verbose
estimate -global_routing
report_design_area
report_stage_timing eco_4_grt

# the frozen cells, their places and the nets on their pins
set frozen [dict create]
set state [open $build/eco_frozen_cells.txt]
while {[gets $state line] >= 0} {
  dict set frozen [lindex $line 0] [lrange $line 1 end]
}
close $state

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# a net is routed again where a cell on it is new, resized, moved or flipped, or a pin changed nets;
# the other nets keep their frozen wires, which the detailed router leaves as they are
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0 rewired 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^FILLER} $master]} {
    continue
  }
  dict set present $name 1
  set pins [signal_pins $inst]
  if {![dict exists $frozen $name]} {
    dict incr counts added
    set changed 1
  } else {
    lassign [dict get $frozen $name] old_master x y orient old_pins
    set changed 0
    if {$old_master ne $master} {
      dict incr counts resized
      set changed 1
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict incr counts moved
      set changed 1
    }
    if {$old_pins ne $pins} {
      dict incr counts rewired
      foreach {pin net_name} $old_pins {
        dict set touched $net_name 1
      }
      set changed 1
    }
  }
  if {$changed} {
    foreach {pin net_name} $pins {
      dict set touched $net_name 1
    }
  }
}
dict for {name record} $frozen {
  if {![dict exists $present $name]} {
    dict incr counts removed
    foreach {pin net_name} [lindex $record 4] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set report [open $build/reports/eco_4_changes.txt w]
dict for {kind count} $counts {
  puts $report "cells $kind $count"
}
puts $report "nets routed again $rerouted"
puts $report "nets without wires before routing $unrouted"
close $report
puts [exec cat $build/reports/eco_4_changes.txt]


detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build/reports/eco_4_route_drc.rpt -verbose 1
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the router wrote no DRC markers, so its violations are unknown"
}
set markers [$category getMarkerCount]
puts "router violations: $markers"
if {$markers > 0} {
  save_eco eco_4_route_failed
  error "the router left $markers violations, see $build/reports/eco_4_route_drc.rpt"
}
check_stage_antennas $build/reports/eco_4_antenna.rpt
save_eco eco_4_route
