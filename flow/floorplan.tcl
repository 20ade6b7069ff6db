source flow/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set rows [expr {int(ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $::env(ROW_HEIGHT)))}]
set sites [expr {int(ceil($core_area / ($rows * $::env(ROW_HEIGHT)) / $::env(SITE_WIDTH)))}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %d rows x %d sites at %s%%" \
  $cell_area $macro_area $rows $sites $::env(CORE_UTILIZATION)]

# the frozen outline stands, whatever a later netlist would give
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($rows * $::env(ROW_HEIGHT) * $sites * $::env(SITE_WIDTH))}]
puts [format "frozen outline: core %d rows x %d sites, %.1f%% utilization" $rows $sites $utilization]

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites \
  -core_space $::env(CORE_MARGIN)
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
check_macros
source flow/pins.tcl

# taps cut the rows around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl
source flow/scan_swap.tcl
source flow/regions.tcl

# flops by clock fix the number of scan chains
file mkdir $build/reports
set report [open $build/reports/flops_by_clock.txt w]
puts $report "clock flops chains_needed"
dict for {clock members} [flops_by_clock {^SDFH}] {
  puts $report "$clock [llength $members] [expr {int(ceil([llength $members] / double($::env(SCAN_MAX_CHAIN))))}]"
}
close $report

report_design_area
save_stage 2_floorplan
