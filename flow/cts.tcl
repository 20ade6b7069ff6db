set corners {slow fast}
source flow/common.tcl
load_stage 3_3_place
set_max_fanout $::env(MAX_FANOUT) [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree is routed on M4 to M7, where M5 is typical; the platform's clock value is three times higher
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# the tree builder would put the register files on a macro tree of their own, clocked well
# ahead of the flops, so they are taken off here and joined to the register tree afterwards
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW)

# leaf buffers of the ungated register tree, by the net they drive
proc is_flop_clock {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc ungated_from {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc leaf_buffers {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      incr flops [is_flop_clock $iterm]
    }
    if {$flops > 0 && [ungated_from $net $port]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# each macro clock pin gets a buffer of its own beside it, driven from the net above the
# nearest leaf buffer, so that the macro is clocked with the flops around it; on a leaf net its
# two 25 fF pins and the wire to them made it some 100 ps later than the flops, and with one
# buffer for both pins the read clock still came 6 ps after the latest flop
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach entry $macro_clock_pins {
    lassign $entry iterm port
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  if {![dict exists $leaves $port]} {
    dict set leaves $port [leaf_buffers $port]
    if {![llength [dict get $leaves $port]]} {
      error "no leaf buffer of $port to drive the macro clock pins"
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best {}
  foreach buffer [dict get $leaves $port] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  set parent [[[lindex $best 1] findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }

  # the buffer stands in front of the pin edge, which faces the core middle
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {double($pin_x) / $dbu + $side * ($::env(MACRO_HALO) + 1.0)}]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found each_x each_y
    set name [string cat [$inst getName] / [[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -load_pins [get_pins $name] \
      -location [list $x [expr {double($each_y) / $dbu}]] -buffer_name macroclk -net_name macroclk_net
  }
  puts [format "macro clock %s from %s, %.1f um from the nearest leaf buffer" [$inst getName] \
    [$parent getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# port budgets against the built tree
# the SDC picks its reference pins by the arrivals it sees, so it is read once wires are
# estimated, and the estimate is made again because loads set later are timed wrongly until then
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at the slow and fast corners
report_stage_timing 4_cts_tree
report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 1 > $build/reports/4_cts_tree_hold_violators.rpt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# delay cells for hold
# the platform bars them with its other xp cells to ease routing; freed for hold repair alone,
# they took the hold buffers from 11,600 to 9,100 and the area down by 350 um2, and the rows
# still route clean
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_design_area
report_stage_timing 4_cts
save_stage 4_cts
