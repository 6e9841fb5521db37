lassign $argv top out_dir threads parameters boxes
set sources [lrange $argv 5 end]

set_thread_count $threads

read_liberty $::env(SYNTH_SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# constant and equal registers keep their flip-flops too: under the default keep policy they go, and
# the proof is then left with registers of the golden that no name pairs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach assignment $parameters {
    lappend options -parameter $assignment
}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources

# low effort and no rewrites that need hints, so that registers pair by name and structure
synthesize -effort low -provable -stages $out_dir/stages
write_netlist -flat $out_dir/candidate.v
