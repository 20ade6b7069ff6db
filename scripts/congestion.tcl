# the Liberty views let the router tell leaf clock nets, which it routes as signals
source flow/common.tcl
read_def $::env(LAYOUT_DEF)
set_thread_count 4

# layers and adjustments as the flow sets them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# overflow is kept, so that the map shows where it falls
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
  error "global route left no congestion grid"
}

# the map counts blocked and reserved tracks as used
gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 \
  -display_option {"Heat Maps/Routing Congestion" true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
