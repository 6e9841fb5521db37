lassign $argv top out_dir
set sources [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner first
read_liberty $::env(SYNTH_SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers keep their names, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc

set_clock_gating -off
synthesize -power $::env(SYNTH_POWER_WEIGHT) -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
report_cell_usage -flat > $out_dir/stat.txt
report_estimate > $out_dir/estimate.txt
