# Upland-RX targets, from the specification

kind = "block"
kit = "sky130hd"
cells = 170000

# ss 1.60 V 100 C for setup, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# converter
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# capture stream
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# APB and interrupt
[[timing.port]]
name = ["p*", "irq"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# outline at RTL freeze: bounding box of the notched die at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 6810000.0
