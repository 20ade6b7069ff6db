set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
set late_rules $::env(LATE_RULES)
set results $build/results
file mkdir $results $build/reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints $::env(FUNC_SDC)
source $::env(LATE_RC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFLQ* DHL* DLL*}
set_dont_use [banned_cells]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# parasitics from one rules file, read for both corners
proc extract {rules spef} {
  global corners
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# endpoints under the margin, setup and hold, at either corner
proc failing_ends {delay margin} {
  global corners
  set count 0
  foreach corner $corners {
    incr count [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]]
  }
  return $count
}

# pin and net pairs of a cell's signal pins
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

# banned instances
source $::env(SWAP_PLAN)
set swaps {}
set compounds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $swap_plan $master]} {
    continue
  }
  set plan [dict get $swap_plan $master]
  if {[lindex $plan 0] eq "swap"} {
    lappend swaps $inst [lindex $plan 1]
  } else {
    dict lappend compounds $master [$inst getName]
  }
}

# a compound needs new cells and wires, which this stage does not build; the flow keeps
# compounds out, so one here means a stale database
if {[dict size $compounds]} {
  set count 0
  dict for {master names} $compounds {
    puts "FAIL $master: [llength $names] instances, first [lindex $names 0]"
    incr count [llength $names]
  }
  error "$count banned compound instances of [dict size $compounds] cells need a re-map, which the ECO cannot make on the routed database"
}

# frozen layout with the platform rules, then with the late rules
set spef $build/eco_timing.spef
extract $platform/rcx_patterns.rules $spef
report_stage_timing eco_frozen
extract $late_rules $spef
file delete $spef
report_stage_timing eco_late

# x1 SLVT to the LVT twin, same footprint and pins, so the wires stay
foreach {inst twin} $swaps {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no master $twin for [$inst getName]"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "$twin is not the footprint of [[$inst getMaster] getName]"
  }
  if {![$inst swapMaster $master]} {
    error "swap of [$inst getName] to $twin failed"
  }
}
set summary [open $build/reports/eco_changes.txt w]
puts $summary "banned instances swapped to the LVT twin [expr {[llength $swaps] / 2}]"

# repair only if an endpoint misses
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_failing [failing_ends max $setup_margin]
set hold_failing [failing_ends min $hold_margin]
puts $summary "endpoints under the setup margin of $setup_margin ps $setup_failing"
puts $summary "endpoints under the hold margin of $hold_margin ps $hold_failing"
set repaired [expr {$setup_failing + $hold_failing > 0}]

if {$repaired} {
  remove_fillers
  global_route -start_incremental

  # cells and the nets on their pins, before the repair
  set start [dict create]
  set start_pins [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set start_pins [$inst getName] [signal_pins $inst]
  }

  if {$setup_failing} {
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_REPAIR_OPTIONS)
  }
  if {$hold_failing} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_OPTIONS)
  }

  # new and resized cells are legalized; the others keep their place, even where only a net
  # on one of their pins changed
  set changed [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $state} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[lindex [dict get $start [$inst getName]] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  check_placement -verbose

  # wires of every net on a changed or removed cell, or on a pin that changed nets, are routed again
  set touched [dict create]
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [signal_pins $inst]
    if {[dict exists $changed $name]} {
      foreach {pin net_name} $pins {
        dict set touched $net_name 1
      }
    } elseif {[dict get $start_pins $name] ne $pins} {
      incr rewired
      foreach {pin net_name} [concat [dict get $start_pins $name] $pins] {
        dict set touched $net_name 1
      }
    }
  }
  set removed 0
  dict for {name pins} $start_pins {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      foreach {pin net_name} $pins {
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
  puts $summary "cells added or resized [dict size $changed], removed $removed, rewired in place $rewired"
  puts $summary "unchanged cells moved $moved"
  puts $summary "nets routed again $rerouted"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the router wrote no DRC markers, so its violations are unknown"
  }
  set markers [$category getMarkerCount]
  puts "router violations: $markers"
  if {$markers > 0} {
    error "the router left $markers violations, see $build/reports/eco_route_drc.rpt"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts $summary "cells added or resized 0, removed 0, rewired in place 0"
  puts $summary "unchanged cells moved 0"
  puts $summary "nets routed again 0"
}
close $summary
puts [exec cat $build/reports/eco_changes.txt]

check_placement -verbose
check_macros
check_supply_pins

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# the ECO database with the late rules
extract $late_rules $results/final.spef
report_stage_timing eco_final
set setup_left [failing_ends max 0]
set hold_left [failing_ends min 0]
if {$setup_left + $hold_left > 0} {
  error "after the ECO $setup_left endpoints miss setup and $hold_left miss hold with the late rules"
}
