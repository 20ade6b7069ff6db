set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# a bus in bit order, or a scalar port
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      return [list $term]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $term -> index]} {
      lappend bits [list $index $term]
    }
  }
  if {$bits eq {}} {
    error "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bits_of {names} {
  set all {}
  foreach name $names {
    lappend all {*}[port_bits $name]
  }
  return $all
}

# tracks: M4 y = 0.012 + k * 0.048, M5 x = 0.012 + k * 0.048
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc put_row {pins layer edge start pitch} {
  global die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach pin $pins {
    set at [on_track $position]
    switch $edge {
      west  { set location [list $die_x0 $at] }
      east  { set location [list $die_x1 $at] }
      south { set location [list $at $die_y0] }
      north { set location [list $at $die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc centered {count pitch middle} {
  return [expr {$middle - ($count - 1) * $pitch / 2.0}]
}

set hor $::env(PIN_LAYER_HOR)
set ver $::env(PIN_LAYER_VER)
set mid_x [expr {($die_x0 + $die_x1) / 2.0}]
set mid_y [expr {($die_y0 + $die_y1) / 2.0}]

# pass-through, south to north, the same heights on both edges
set pt_pitch $::env(PT_PIN_PITCH)
set pt_in [bits_of {pt_in_data pt_in_side pt_in_valid}]
set pt_out [bits_of {pt_out_data pt_out_side pt_out_valid}]
set pt_y0 [centered [llength $pt_in] $pt_pitch $mid_y]
put_row $pt_in $hor west $pt_y0 $pt_pitch
put_row $pt_out $hor east $pt_y0 $pt_pitch
put_row {pt_rst_n pt_clk} $hor west [expr {$pt_y0 - 8 * $pt_pitch}] [expr {4 * $pt_pitch}]

# candidate stream on the north edge
set pitch $::env(EDGE_PIN_PITCH)
set north [bits_of {cand_valid cand_ready cand_data}]
put_row $north $ver north [centered [llength $north] $pitch $mid_x] $pitch

# byte stream, register port, clocks, resets and scan on the south edge
set south [bits_of {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  scan_en scan_in clk rst_n byte_valid byte_ready byte_last byte_keep byte_data scan_out}]
put_row $south $ver south [centered [llength $south] $pitch $mid_x] $pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no planned edge"
  }
}
