# gatesyn tools/synth.tcl OUT_DIR SDC THREADS TOP FILE..
lassign $argv out_dir sdc threads top
set sources [lrange $argv 4 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# libraries: LVT first so flops and tie cells come out LVT, macros last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# flops without a scan twin are barred; scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design
# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.txt
