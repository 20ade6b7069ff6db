# times in ps, loads in fF

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pt_clk -period 1000 [get_ports pt_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk pt_clk}]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk pt_clk reg_clk}]

# scan shift is off in functional use, so scan muxes and clock-gate test pins take no part
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register-file macros have only a typical view, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pt_clk [at_mean_arrival pt_clk]
set at_reg_clk [at_mean_arrival reg_clk]

# candidate stream, north edge
set cand_inputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$at_clk -min 0 $cand_inputs
set_input_delay {*}$at_clk -max 500 $cand_inputs
set_output_delay {*}$at_clk -min 0 [get_ports cand_ready]
set_output_delay {*}$at_clk -max 500 [get_ports cand_ready]

# byte stream, south edge
set byte_outputs [get_ports {byte_valid byte_data[*] byte_keep[*] byte_last}]
set_input_delay {*}$at_clk -min 0 [get_ports byte_ready]
set_input_delay {*}$at_clk -max 555 [get_ports byte_ready]
set_output_delay {*}$at_clk -min 0 $byte_outputs
set_output_delay {*}$at_clk -max 555 $byte_outputs

# pass-through, west in and east out
set pt_inputs [get_ports {pt_in_valid pt_in_data[*] pt_in_side[*]}]
set pt_outputs [get_ports {pt_out_valid pt_out_data[*] pt_out_side[*]}]
set_input_delay {*}$at_pt_clk -min 0 $pt_inputs
set_input_delay {*}$at_pt_clk -max 550 $pt_inputs
set_output_delay {*}$at_pt_clk -min 0 $pt_outputs
set_output_delay {*}$at_pt_clk -max 550 $pt_outputs

# register port, south edge
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg_clk -min 0 $reg_inputs
set_input_delay {*}$at_reg_clk -max 4000 $reg_inputs
set_output_delay {*}$at_reg_clk -min 0 $reg_outputs
set_output_delay {*}$at_reg_clk -max 4000 $reg_outputs

# scan chains stay within one clock: chains 0 to 20 on clk, 21 and 22 on pt_clk, 23 on reg_clk
proc scan_ports {name chains} {
  get_ports [lmap chain $chains {string cat $name "\[" $chain "\]"}]
}
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set pt_chains {21 22}
set reg_chains {23}

# scan port delays follow the chain's clock, as in shift mode
set_input_delay {*}$at_clk -min 0 [scan_ports scan_in $clk_chains]
set_input_delay {*}$at_clk -max 500 [scan_ports scan_in $clk_chains]
set_output_delay {*}$at_clk -min 0 [scan_ports scan_out $clk_chains]
set_output_delay {*}$at_clk -max 500 [scan_ports scan_out $clk_chains]
set_input_delay {*}$at_pt_clk -min 0 [scan_ports scan_in $pt_chains]
set_input_delay {*}$at_pt_clk -max 550 [scan_ports scan_in $pt_chains]
set_output_delay {*}$at_pt_clk -min 0 [scan_ports scan_out $pt_chains]
set_output_delay {*}$at_pt_clk -max 550 [scan_ports scan_out $pt_chains]
set_input_delay {*}$at_reg_clk -min 0 [scan_ports scan_in $reg_chains]
set_input_delay {*}$at_reg_clk -max 4000 [scan_ports scan_in $reg_chains]
set_output_delay {*}$at_reg_clk -min 0 [scan_ports scan_out $reg_chains]
set_output_delay {*}$at_reg_clk -max 4000 [scan_ports scan_out $reg_chains]

# scan ports in functional use
# the scan inputs reach only scan data pins, which case analysis holds off, and
# the outputs are chain ends that are read only while shifting, so neither has
# a functional budget. they are bounded like the shift mode's 4 ns outside with
# 1 ns on chip, which also keeps the first flop of each chain timed
set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_in[*]}]
# the same bound for the chain ends
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]

# mailbox between reg_clk and clk
# the engine samples the request and the held control value only behind its
# two-flop synchronizer, so the paths need a bound on delay, not a setup check
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
# the register side samples the acknowledge and the held snapshot the same way
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
# the mailbox clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the same in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# reset inputs
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_clk -max 4000 [get_ports rst_n]
set_input_delay {*}$at_pt_clk -min 0 [get_ports pt_rst_n]
set_input_delay {*}$at_pt_clk -max 4000 [get_ports pt_rst_n]
set_input_delay {*}$at_reg_clk -min 0 [get_ports reg_rst_n]
set_input_delay {*}$at_reg_clk -max 4000 [get_ports reg_rst_n]
# each reset is asynchronous and enters only its own two-flop synchronizer, so
# it is bounded rather than timed to a clock, with 1 ns on chip after 4 ns outside
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n pt_rst_n reg_rst_n}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n pt_rst_n reg_rst_n}]
