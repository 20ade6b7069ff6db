set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
set late_rules $::env(LATE_RULES)
file mkdir $build/reports

# banned cells, first column of the ban list
proc banned_cells {} {
  set names {}
  set list [open $::env(BANNED_CELLS)]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend names [lindex [split $line "\t"] 0]
  }
  close $list
  if {[llength $names] == 0} {
    error "no cells in $::env(BANNED_CELLS)"
  }
  return $names
}

# a database of the ECO with the late RC, every banned cell barred
proc load_eco {path} {
  read_db $path
  read_constraints $::env(FUNC_SDC)
  source $::env(LATE_RC)
  # clock wires run on M4 to M7, where M5 is typical
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFLQ* DHL* DLL*}
  set_dont_use [banned_cells]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_propagated_clock [all_clocks]
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
  }
}

# the SDC picks its reference pins from the arrivals, so it is read again on new parasitics
proc estimate {kind} {
  estimate_parasitics $kind
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics $kind
}

# extracted parasitics with the late rules, read for both corners
proc extract_late {spef} {
  global corners late_rules
  extract_parasitics -ext_model_file $late_rules
  write_spef $spef
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# endpoints under a slack, setup or hold, at either corner
proc failing_ends {delay margin} {
  global corners
  set count 0
  foreach corner $corners {
    incr count [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]]
  }
  return $count
}

proc save_eco {stage} {
  global build
  write_db $build/$stage.odb
}

# clock tree cells (drivers of clock nets), held in place while the ECO legalizes
proc set_tree_status {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus $status
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell drives a clock net"
  }
  puts "clock tree cells set $status: $count"
}
