kind = "block"
kit = "asap7"

# planned size of the synthesized netlist, as corrected after the first synthesis
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 1.2 }

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pt_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, functional mode
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "byte_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput on the sustained 3:1 workload
[[goal]]
figure = "bench_cycles_per_byte"
max = 8.0

# outline frozen at closure on the kit as installed, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33689.0

# power at the typical corner on the sustained workload, release 1.1
[[goal]]
figure = "power_mw"
max = 75.0
