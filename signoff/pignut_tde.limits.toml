# PIGNUT-TDE sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned 38,000 instances; ceiling at twice that
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# static IR analysis takes 6 mW for each SRAM
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# clocks, 3% of the period for setup and 50 ps for hold
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.728]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# sample port, timed at the pin of the forwarded clk_adc
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [1.0, 7.2]
against = "pin"

# framer port, 65% of the clk_core period outside the block
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.3, 7.9]
output_ns = [0.0, 7.9]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.3, 7.9]
output_ns = [0.0, 7.9]

# AXI4-Lite and interrupt, 40% of clk_cfg
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0.0, 40.0]

# scan shift, 40% of scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# drivers and loads on every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# throughput on the sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 18000

# outline fixed at RTL freeze: 45% of the frozen netlist's 395,888 um2 of cells and the eight SRAMs
# gives a core of about 5,521,200 um2 at 1.5:1; the rest is the die margin and one row of rounding
[[goal]]
figure = "die_area_um2"
max = 5660000
