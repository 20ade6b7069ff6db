source eco/setup.tcl
load_eco $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# every cell of the frozen database with its place and the nets on its signal pins,
# for the nets that the route step must route again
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
set state [open $build/eco_frozen_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]]} {
    continue
  }
  puts $state [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [signal_pins $inst]]
}
close $state

# input slacks of the compounds on the frozen routes with the late rules
source $::env(SWAP_PLAN)
set swaps {}
set compounds {}
set before [dict create]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $swap_plan $old]} {
    continue
  }
  set plan [dict get $swap_plan $old]
  dict incr before "[lindex $plan 0] $old"
  if {[lindex $plan 0] eq "swap"} {
    lappend swaps $inst [lindex $plan 1]
  } else {
    lappend compounds $inst
  }
}
extract_late $build/eco_frozen_late.spef
report_stage_timing eco_0_frozen_late
file delete $build/eco_frozen_late.spef

# the re-map that leaves the most slack, at a stage delay per cell from input to output;
# slack beyond the target counts for nothing, so the smallest serves wherever it is enough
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
        set slacks [dict create]
        break
      }
      dict set slacks [[$iterm getMTerm] getName] [get_property $pin slack_max]
    }
  }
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
if {$unnamed > 0} {
  error "$unnamed compounds have an input pin that timing cannot find"
}

# fill gives the new cells no room
remove_fillers

# x1 SLVT to the LVT twin, same footprint and pins
foreach {inst twin} $swaps {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no master $twin for [$inst getName]"
  }
  if {![$inst swapMaster $master]} {
    error "swap of [$inst getName] to $twin failed"
  }
}

# compounds re-mapped in place: the last piece drives the old output and keeps the old name,
# inner nets are new, and legalization finds the pieces their rows
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set choices [dict create]
set pieces_added 0
foreach inst $compounds {
  set old [[$inst getMaster] getName]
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
  set number 0
  foreach piece $pieces {
    lassign $piece cell out_pin output pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no master $cell for $old"
    }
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
  }
  incr pieces_added [llength $pieces]
}

# banned instances left, by kind
source $::env(SWAP_PLAN)
set after [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $swap_plan $master]} {
    dict incr after "[lindex [dict get $swap_plan $master] 0] $master"
  }
}
set report [open $build/reports/eco_1_swap.txt w]
set kinds [dict create swap 0 remap 0]
dict for {key count} $before {
  dict incr kinds [lindex $key 0] $count
}
puts $report "banned before: x1 SLVT [dict get $kinds swap], compound [dict get $kinds remap]"
puts $report "banned after: [dict size $after] kinds, [tcl::mathop::+ 0 {*}[dict values $after]] instances"
puts $report "x1 SLVT swapped to the LVT twin [expr {[llength $swaps] / 2}]"
puts $report "compounds re-mapped [llength $compounds] into $pieces_added cells"
dict for {kind count} [lsort -stride 2 -index 0 $choices] {
  puts $report "  $kind $count"
}
dict for {key count} [lsort -stride 2 -index 0 $before] {
  puts $report "before $key $count"
}
close $report
puts [exec cat $build/reports/eco_1_swap.txt]
if {[dict size $after]} {
  error "banned instances left after the swap: $after"
}
save_eco eco_1_swap
