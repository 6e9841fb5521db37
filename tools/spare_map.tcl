lassign $argv cone mapped

read_liberty $::env(SYNTH_SLOW_LIB)

# every cell but the spare types is barred
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $::env(SPARE_CELLS) $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer -none

read_rtl -top spare_cone $cone
synthesize -goal area
write_netlist -flat $mapped
report_cell_usage -flat
