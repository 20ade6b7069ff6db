set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process $::env(CLOCK_CORNER)
set clocks {clk pt_clk reg_clk}

# liberty of one corner
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# netlist and extracted wires
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(CLOCK_SPEF)

# the tree is not marked built, so the SDC's port budgets count from the clock
# edge and skip their timing pass, which moves no clock arrival
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

puts "corner $process"

# register clock pins and every clock pin of the macros, whose write clocks
# have checks only and so are not register clocks to the timer
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# latency midway between early and late, so that the derates widen neither
# the skew nor the insertion delay, and clock gates left out as part of the tree
set found [dict create]
foreach pin $sinks {
  set inst [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set macro [expr {![string match *_ASAP7_75t_* [get_property $inst ref_name]]}]
  set reaching [get_property $pin clocks]
  if {![llength $reaching] || ![string is double -strict $late] || ![string is double -strict $early]} {
    puts "unclocked [get_full_name $pin]"
    continue
  }
  foreach clock $reaching {
    dict lappend found [get_name $clock] [list [expr {($early + $late) / 2}] $macro [get_full_name $pin]]
  }
}

foreach clock $clocks {
  if {![dict exists $found $clock]} {
    puts "clock $clock sinks 0"
    continue
  }
  set times [lsort -real -index 0 [dict get $found $clock]]
  set low [lindex $times 0]
  set high [lindex $times end]
  set macros [llength [lsearch -all -index 1 $times 1]]
  puts [format "clock %s sinks %d macro_pins %d latency_min %.2f latency_max %.2f skew %.2f earliest %s latest %s" \
    $clock [llength $times] $macros [lindex $low 0] [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}] \
    [lindex $low 2] [lindex $high 2]]
}

# the tool's own skew figures
puts "section skew setup"
report_clock_skew -setup -digits 2
puts "section skew hold"
report_clock_skew -hold -digits 2
puts "section end"
