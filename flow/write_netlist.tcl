# netlist of a saved stage without the tap cells, which have no function
read_db $::env(ODB_FILE)
write_verilog -remove_cells [list sky130_fd_sc_hd__tapvpwrvgnd_1] $::env(VERILOG_FILE)
exit
