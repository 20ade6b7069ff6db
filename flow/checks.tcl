# constraints: every object that the SDC names must exist
proc read_constraints {sdc} {
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set missing [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing).*$} $messages]
  if {[llength $missing] > 0} {
    error "$sdc: [llength $missing] constraints match nothing, first: [lindex $missing 0]"
  }
}

# every endpoint must be timed
proc check_endpoints {} {
  with_output_to_variable messages {
    set clean [check_setup -verbose -unconstrained_endpoints]
  }
  puts -nonewline $messages
  if {!$clean} {
    error "unconstrained endpoints: [string trim $messages]"
  }
}

# macros on the manufacturing grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "macro $name: not placed"
      continue
    }
    set box [$inst getBBox]
    set off [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] % $grid}}]
    if {[lsort -unique $off] ne {0}} {
      lappend faults "macro $name: off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name: outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name: overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] legal"
}

# every supply pin on a supply net
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a [string tolower $type] net"
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "FAIL supply $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected"
  }
}

# every supply net reaches its pins and every cell through the grid
proc check_supply_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
