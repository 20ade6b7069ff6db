set ::clock_tree_built 1
source flow/checks.tcl
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set design $::env(DESIGN)
# the functional model is named by its corner, the shift-mode model by mode and corner
set mode_sdc [dict create func $::env(FUNC_SDC) shift constraints/shift.sdc]
if {![dict exists $mode_sdc $mode]} {
  error "HANDOFF_MODE $mode: expected func or shift"
}
set model [expr {$mode eq "func" ? $corner : "shift_$corner"}]
file mkdir $out $work

read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_RC)

# one corner a session, the macros' typical view in each
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# drivers are the top's to set, and a timing model may count a driving cell into every arc
set sdc_file [dict get $mode_sdc $mode]
set source [open $sdc_file]
set sdc [open $work/${mode}_model_$corner.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "$sdc_file: set_driving_cell continues on the next line"
    }
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
puts "set_driving_cell lines left out: $dropped"

read_constraints $work/${mode}_model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# clocks of the arrival at a port
proc arrival_clocks {port} {
  with_output_to_variable text {
    report_arrival [get_ports $port]
  }
  set clocks {}
  foreach {match clock} [regexp -all -line -inline {^\((\S+) [\^v]\)} $text] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return $clocks
}

set library [string tolower [file tail $out]_$model]
write_timing_model -library_name $library -cell_name $design $out/${design}_$model.lib

# abstract and pin file once, with the slow functional model
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef $out/$design.lef

  # clock of each port: its own clock for a clock port, else the clock of its arrival
  set port_clock [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set port_clock [get_full_name $source] [get_name $clock]
    }
  }

  # pin centre and edge from the database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "$name: [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [dict create W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
      S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    if {[dict exists $port_clock $name]} {
      set clock [dict get $port_clock $name]
    } else {
      set clocks [arrival_clocks $name]
      if {[llength $clocks] > 1} {
        error "$name: arrives on several clocks: $clocks"
      }
      set clock [expr {[llength $clocks] ? [lindex $clocks 0] : "none"}]
    }
    set along [expr {$edge in {N S} ? $x : $y}]
    lappend rows [list [lsearch {N E S W} $edge] $along [join [list $name [string tolower [$bterm getIoType]] $clock \
      $edge [[$box getTechLayer] getName] [format %.3f [expr {$x / $units}]] [format %.3f [expr {$y / $units}]]] ,]]
  }

  # by edge, clockwise from the north, and along each edge from west or south
  set pins [open $out/${design}_pins.csv w]
  puts $pins "name,direction,clock,edge,layer,x_um,y_um"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $pins [lindex $row 2]
  }
  close $pins
}
