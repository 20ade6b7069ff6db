source flow/common.tcl
load_stage 2_floorplan

# a first placement gives the flops their places
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

set block [ord::get_db_block]

set domains [flops_by_clock {^SDFH}]
set flops {}
set clock_of [dict create]
dict for {clock members} $domains {
  foreach inst $members {
    dict set clock_of $inst $clock
    lappend flops $inst
  }
}

# a flop fed by an input port or by another clock may be a synchronizer's first stage
proc maybe_first_stage {inst} {
  global clock_of
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "cell"} {
    set driver [[ord::get_db_block] findInst $source]
    if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of $inst]} {
      return 1
    }
  }
  return 0
}

# chains per clock as the constraints give them, each under the limit
proc index_list {text} {
  set indices {}
  foreach part [split $text ,] {
    if {[regexp {^([0-9]+)-([0-9]+)$} $part -> first last]} {
      for {set k $first} {$k <= $last} {incr k} {
        lappend indices $k
      }
    } else {
      lappend indices $part
    }
  }
  return $indices
}
set chain_ports [dict create]
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] clock indices
  dict set chain_ports $clock [index_list $indices]
}
set limit $::env(SCAN_MAX_CHAIN)
dict for {clock members} $domains {
  if {![dict exists $chain_ports $clock]} {
    error "no scan ports are given for clock $clock"
  }
  set ports [llength [dict get $chain_ports $clock]]
  if {[llength $members] > $ports * $limit} {
    error "clock $clock has [llength $members] flops, over $ports chains of $limit"
  }
}

# order by a snake over bands of rows, then cut into equal pieces
set band [um 4.32]
set chains {}
dict for {clock members} $domains {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength [dict get $chain_ports $clock]]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set pieces {}
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    if {$chain eq {}} {
      error "clock $clock has too few flops for [llength [dict get $chain_ports $clock]] chains"
    }
    # never end on a possible first stage: such a flop moves to the front
    set tries 0
    while {[maybe_first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      if {[incr tries] > [llength $chain]} {
        error "chain of $clock holds only first stages"
      }
    }
    lassign [[lindex $chain 0] getLocation] x y
    lappend pieces [list $x $chain]
  }

  # ports in order, chains by the place of their first flop
  foreach piece [lsort -integer -index 0 $pieces] index [dict get $chain_ports $clock] {
    lappend chains [list $index $clock [lindex $piece 1]]
  }
}

proc drop_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_if_unused $input
    }
  }
  odb::dbNet_destroy $net
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock length first last"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock members
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan port $index is missing"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old ne "NULL"} {
    drop_if_unused $old
  }
  puts $report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan: [llength $flops] flops in [llength $chains] chains over [dict size $domains] clocks"

save_stage 3_1_scan
