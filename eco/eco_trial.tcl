source flow/common.tcl
set out $::env(ECO_OUT)
set late_rc $::env(LATE_RC)
file mkdir $out

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# with a clock tree the clock port drives a few buffers, and the port budgets follow the tree
set tree [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100}]
if {$tree} {
  set ::clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# a routed database is also extracted before the edits; every comparison is made on placement
# estimates, because the edited nets have no wires until the incremental route
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc parasitics {rc_file} {
  source $rc_file
  estimate_parasitics -placement
}

proc extracted {rules tag} {
  global out
  extract_parasitics -ext_model_file $rules
  write_spef $out/$tag.spef
  read_spef $out/$tag.spef
}

proc cell_area {} {
  set area 0.0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# worst slack, total negative slack and worst paths of each clock
proc timing_summary {tag} {
  global out
  set summary [open $out/$tag.timing w]
  foreach group {clk pt_clk reg_clk} {
    set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1]
    if {![llength $worst]} {
      error "$tag: no setup path in group $group"
    }
    puts $summary [format "%s %s wns %.1f tns %.1f violators %d" $tag $group \
      [get_property [lindex $worst 0] slack] $tns [llength $ends]]
    foreach path $worst {
      puts $summary [format "%s %s path %.1f %s %s" $tag $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -path_group $group -group_path_count 1 -fields {slew cap fanout} \
      -digits 1 > $out/${tag}_${group}_path.rpt
  }
  puts $summary [format "%s area %.1f" $tag [cell_area]]
  close $summary

  # every endpoint of the two fast clocks, for the loss at each
  set ends [open $out/${tag}_endpoints.txt w]
  foreach group {clk pt_clk} {
    foreach end [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 100000] {
      puts $ends [format "%s %s %.1f" $group [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
  close $ends
  puts [exec cat $out/$tag.timing]
}

# before: frozen cells, platform RC
if {$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extracted $::env(PLATFORM_DIR)/rcx_patterns.rules before_extracted
  timing_summary before_extracted
  extracted $::env(LATE_RULES) late_rc_extracted
  timing_summary late_rc_extracted
}
parasitics $::env(PLATFORM_DIR)/setRC.tcl
timing_summary before

# late RC alone
parasitics $late_rc
timing_summary late_rc

# fill would leave the new cells no room; the trial leaves the gaps open
if {$routed} {
  remove_fillers
}

# swaps and re-maps from the ban list
source $::env(SWAP_PLAN)
set counts [dict create]
set new_insts {}
set compounds {}
set strong_twins {}
set choices [dict create]
set width_changes 0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $swap_plan $old]} {
    continue
  }
  set plan [dict get $swap_plan $old]
  if {[lindex $plan 0] eq "swap"} {
    set master [$db findMaster [lindex $plan 1]]
    if {$master eq "NULL"} {
      error "no master [lindex $plan 1] for $old"
    }
    set wider [expr {[$master getWidth] != [[$inst getMaster] getWidth]}]
    if {![$inst swapMaster $master]} {
      error "swap of [$inst getName] from $old to [lindex $plan 1] failed"
    }
    if {$wider} {
      incr width_changes
      set is_new([$inst getName]) 1
    }
    dict incr counts "swap $old -> [lindex $plan 1]"
    if {[lindex $plan 2] ne ""} {
      lappend strong_twins [list $inst [lindex $plan 2]]
    }
  } else {
    lappend compounds $inst
  }
}

# input slacks of each compound, read once before any re-map
parasitics $late_rc
set stage_delay $::env(ECO_STAGE_DELAY)
set slack_target $::env(ECO_SLACK_TARGET)
set unnamed 0
foreach inst $compounds {
  set alternatives [lindex [dict get $swap_plan [[$inst getMaster] getName]] 1]
  set slacks [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        incr unnamed
        break
      }
      dict set slacks [[$iterm getMTerm] getName] [get_property $pin slack_max]
    }
  }

  # the decomposition that leaves the most slack, at a stage delay per cell from input to output;
  # slack beyond the target counts for nothing, so the smallest serves wherever it is enough
  set choice 0
  if {[dict size $slacks]} {
    set best_slack {}
    set number 0
    foreach alternative $alternatives {
      set worst {}
      dict for {pin depth} [lindex $alternative 0] {
        set left [expr {[dict get $slacks $pin] - $depth * $stage_delay}]
        if {$worst eq {} || $left < $worst} {
          set worst $left
        }
      }
      set worst [expr {min($worst, $slack_target)}]
      if {$best_slack eq {} || $worst > $best_slack + 0.01} {
        set best_slack $worst
        set choice $number
      }
      incr number
    }
  }
  set chosen([$inst getName]) $choice
}

foreach inst $compounds {
  set old [[$inst getMaster] getName]

  # re-map: the pieces take the old input and output nets, inner nets are new
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set choice $chosen($name)
  set pieces [lindex [lindex [dict get $swap_plan $old] 1] $choice 1]
  dict incr choices "$old [expr {$choice == 0 ? {smallest} : {other}}]"
  set number 0
  foreach piece $pieces {
    lassign $piece cell out_pin output pins
    foreach signal [concat $output [dict values $pins]] {
      if {![dict exists $nets $signal]} {
        set inner [odb::dbNet_create $block ${name}_eco_$signal]
        if {$inner eq "NULL"} {
          error "net ${name}_eco_$signal exists already"
        }
        dict set nets $signal $inner
      }
    }
  }
  foreach piece $pieces {
    lassign $piece cell out_pin output pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no master $cell for $old"
    }
    # the last piece drives the old output and keeps the old name
    set piece_name [expr {$number == [llength $pieces] - 1 ? $name : "${name}_eco_$number"}]
    set new [odb::dbInst_create $block $master $piece_name]
    if {$new eq "NULL"} {
      error "cannot create $piece_name"
    }
    incr number
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    [$new findITerm $out_pin] connect [dict get $nets $output]
    dict for {pin signal} $pins {
      [$new findITerm $pin] connect [dict get $nets $signal]
    }
    [$new findITerm VDD] connect $vdd
    [$new findITerm VSS] connect $vss
    lappend new_insts $new
    set is_new([$new getName]) 1
  }
  dict incr counts "remap $old -> [llength $pieces] cells"
}
set summary [open $out/swaps.txt w]
dict for {kind count} $counts {
  puts $summary "$count $kind"
}
dict for {kind count} $choices {
  puts $summary "$count decomposition $kind"
}
puts $summary "compounds without a timing name $unnamed"
puts $summary "width changes $width_changes"
puts $summary "new instances [llength $new_insts]"
close $summary

# legalize: on a routed database only new and resized cells move, since wires hold the rest;
# on a placed one neighbours may move too, because locked rows sent some pieces 90 um away
set locked {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [$inst getLocation]
  if {$routed && [$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set far 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} {
    lassign $start_place([$inst getName]) x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 5 * $units} {
      incr far
    }
  } elseif {$start_place([$inst getName]) ne [$inst getLocation]} {
    incr moved
  }
}
set summary [open $out/swaps.txt a]
puts $summary "unchanged cells moved by legalization $moved"
puts $summary "new cells legalized over 5 um from their start $far"
close $summary
check_placement -verbose
check_supply_pins

# after: new cells, late RC
parasitics $late_rc
timing_summary after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/after_drv.rpt

write_def $out/eco_swapped.def

# swapped cells that end failing paths take the stronger SLVT twin where one exists
set upsize {}
foreach item $strong_twins {
  lassign $item inst twin
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slack_max] < 0} {
        lappend upsize $inst $twin
      }
      break
    }
  }
}
set upsized 0
foreach {inst twin} $upsize {
  if {![$inst swapMaster [$db findMaster $twin]]} {
    error "swap of [$inst getName] to $twin failed"
  }
  set is_upsized([$inst getName]) 1
  incr upsized
}
set locked {}
foreach inst [$block getInsts] {
  if {$routed && [$inst getPlacementStatus] eq "PLACED" && ![info exists is_upsized([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set summary [open $out/swaps.txt a]
puts $summary "swapped cells on failing paths upsized to the SLVT x2 twin $upsized"
close $summary
parasitics $late_rc
timing_summary upsized
write_def $out/eco_upsized.def

# repair on the fixed placement, with every banned cell barred
set banned {}
set stream [open $::env(BANNED_CELLS)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend banned [lindex [split $line \t] 0]
}
close $stream
if {![llength $banned]} {
  error "no banned cells in $::env(BANNED_CELLS)"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFLQ* DHL* DLL*}
set_dont_use $banned
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0 {*}$::env(ECO_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
check_supply_pins
set repair [open $out/repair.txt w]
puts $repair "instances before repair $cells_before, after [llength [$block getInsts]]"
close $repair

parasitics $late_rc
timing_summary repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/repaired_drv.rpt

write_verilog $out/eco.v
write_db $out/eco.odb
write_def $out/eco.def
