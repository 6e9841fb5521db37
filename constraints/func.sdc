# core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the srams launch read data on the falling edge, 0.34 to 0.48 ns after it in their typical view
# the read path is designed for data 1 ns after that edge, so the half-cycle transfer keeps 0.6 ns more
set_clock_uncertainty -setup 0.9 -fall_from [get_clocks clk] -rise_to [get_clocks clk]

# apb clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, so their delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# the srams' address and mask pins carry a 0.04 ns limit that no cell meets
# they are held to this limit instead, which is the cell library's own
set_max_transition 1.5 [current_design]

# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

# the flow's constraints leave scan_en free, so that shift paths get timed and repaired too
if {![info exists scan_enable_free]} {
    # functional mode, no shift
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets count from the mean arrival at the registers
source /opt/signoff/sdc.tcl

# converter
set core [at_mean_arrival clk]
set converter [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay {*}$core -max 3.5 $converter
set_input_delay {*}$core -min 0.0 $converter

# capture stream
set_input_delay {*}$core -max 5.0 [get_ports cap_ready]
set_input_delay {*}$core -min 0.0 [get_ports cap_ready]
set stream [get_ports {cap_data[*] cap_valid cap_last}]
set_output_delay {*}$core -max 5.0 $stream
set_output_delay {*}$core -min 0.0 $stream

# scan chains 0 to 14 and the scan controls
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 2.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$core -max 2.5 $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# apb and interrupt
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 18.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 18.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chain 15 and the scan controls
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -max 10.0 -add_delay $scan_controls
set_input_delay {*}$apb -min 0.0 -add_delay $scan_controls
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# both resets assert asynchronously and are released through the reset synchronizers
# the assertion is bounded by one period of the clock that the reset clears
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# every crossing between clk and pclk passes a synchronizer or is held data behind one
# the bound is one core period, so held data settles before its synchronized enable can take it
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
