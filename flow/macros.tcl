set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set mid_x [expr {($core_x0 + $core_x1) / 2.0}]
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_PIN_CHANNEL)

proc find_macro {token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${token}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $token: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# pins clear of the M5 tracks
# where an M5 track ran through the middle of a macro's pins, the router came down onto them
# from M5, and the via's M4 cover reached the macro's supply stripes 0.048 um inside the edge.
# pins whose outer edge lies 0.018 um from the nearest M5 track outside the macro are entered on M4,
# so the macro moves by up to 7 sites. R0 has its pins on the west edge and MY on the east edge
proc clear_of_tracks {x width orient} {
  global dbu
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set pitch [expr {double($step) / $dbu}]
  set best {}
  for {set sites 0} {$sites < 8} {incr sites} {
    set moved [expr {$x + $sites * $::env(SITE_WIDTH)}]
    if {$orient eq "R0"} {
      set edge $moved
      set wanted $::env(MACRO_PIN_TRACK_OFFSET)
    } else {
      set edge [expr {$moved + $width}]
      set wanted [expr {$pitch - $::env(MACRO_PIN_TRACK_OFFSET)}]
    }
    set past [expr {fmod([um $edge] - $origin, $step) / double($dbu)}]
    set miss [expr {abs($past - $wanted)}]
    if {$best eq {} || $miss < [lindex $best 0] - 1e-6} {
      set best [list $miss $moved]
    }
  }
  return [lindex $best 1]
}

# the LEF pins sit on the west edge: R0 faces west, MY faces east
proc put_macro {token x y orient} {
  global halo channel dbu core_x0 core_y0
  set inst [find_macro $token]
  set master [$inst getMaster]
  set w [expr {double([$master getWidth]) / $dbu}]
  set h [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $::env(SITE_WIDTH)]}]
  set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $::env(MACRO_Y_GRID)]}]
  if {$orient in {R0 MY}} {
    set x [clear_of_tracks $x $w $orient]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]

  # pin channel kept for hold buffers, soft so that repair can use it
  if {$orient eq "R0" || $orient eq "MX"} {
    set cx0 [expr {[$box xMin] - [um [expr {$halo + $channel}]]}]
    set cx1 [expr {[$box xMin] - [um $halo]}]
  } else {
    set cx0 [expr {[$box xMax] + [um $halo]}]
    set cx1 [expr {[$box xMax] + [um [expr {$halo + $channel}]]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $cx0 [$box yMin] $cx1 [$box yMax]]
  $blockage setSoft
  puts [format "macro %-8s %-28s %s at %.3f %.3f" $token [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  return [list $w $h]
}

set lit_w 8.36
set lit_h 33.6
set slot_h 28.0
set pair_gap [expr {2 * ($halo + $channel) + 10.0}]

# literal models, two columns of three inside the pass-through strips
set gap [expr {min($::env(MACRO_GAP), ($core_h - 3 * $lit_h) / 4.0)}]
if {$gap < 0} {
  error "literal columns ([expr {3 * $lit_h}] um) are taller than the core ($core_h um)"
}

# a whole number of the macro grid from one macro to the next keeps the gaps alike
set gap [expr {ceil(($lit_h + $gap) / $::env(MACRO_Y_GRID) - 1e-6) * $::env(MACRO_Y_GRID) - $lit_h}]
if {3 * $lit_h + 2 * $gap > $core_h} {
  error "literal columns with gaps of $gap um are taller than the core ($core_h um)"
}
set column_y0 [expr {$mid_y - (3 * $lit_h + 2 * $gap) / 2.0}]
set west_x [expr {$core_x0 + $::env(PT_STRIP)}]
set east_x [expr {$core_x1 - $::env(PT_STRIP) - $lit_w}]
foreach {token row} {u_lit0 2 u_lit1 1 u_lit2 0} {
  put_macro $token $west_x [expr {$column_y0 + $row * ($lit_h + $gap)}] MY
}
foreach {token row} {u_lit3 2 u_lit4 1 u_lit5 0} {
  put_macro $token $east_x [expr {$column_y0 + $row * ($lit_h + $gap)}] R0
}

# window buffer under the candidate pins, flush with the north edge
set north_y [expr {$core_y1 - $lit_h}]
put_macro u_win_lo [expr {$mid_x - $pair_gap / 2.0 - $lit_w}] $north_y MY
put_macro u_win_hi [expr {$mid_x + $pair_gap / 2.0}] $north_y R0

# slot prices beside the lanes
set slot_offset [expr {0.22 * $core_w}]
put_macro u_slot0 [expr {$mid_x - $slot_offset - $lit_w}] [expr {$core_y1 - $slot_h}] MY
put_macro u_slot1 [expr {$mid_x + $slot_offset}] [expr {$core_y1 - $slot_h}] R0

# other models beside the coder, flush with the south edge
put_macro u_oth0 [expr {$mid_x - $pair_gap / 2.0 - $lit_w}] $core_y0 MY
put_macro u_oth1 [expr {$mid_x + $pair_gap / 2.0}] $core_y0 R0
