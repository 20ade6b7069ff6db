# pass-through stages kept at their own edges, beside their pins
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pin_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$low eq {} || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq {} || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
  return [list $low $high]
}

proc stage_region {name prefix x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType $::env(PT_REGION_TYPE)
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name: no instance starts with $prefix"
  }
  puts "region $name: $count instances"
}

set width [um $::env(PT_REGION_WIDTH)]
set margin [um $::env(PT_REGION_MARGIN)]
lassign [pin_span pt_in_*] y0 y1
stage_region pt_west $::env(PT_WEST_CELLS) [$core xMin] [expr {[$core xMin] + $width}] \
  [expr {$y0 - $margin}] [expr {$y1 + $margin}]
lassign [pin_span pt_out_*] y0 y1
stage_region pt_east $::env(PT_EAST_CELLS) [expr {[$core xMax] - $width}] [$core xMax] \
  [expr {$y0 - $margin}] [expr {$y1 + $margin}]
