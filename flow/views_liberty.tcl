# one corner a session, so that no other corner's delays enter the model
read_liberty $::env(VIEW_CELL_LIB)
foreach macro $::env(MACRO_LIBS) {
    read_liberty $macro
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# functional constraints without driving cells, whose delay would be counted into every arc
set file [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not [split [read $file] \n] set_driving_cell*]
close $file
set constraints $::env(HANDOFF_WORK)/liberty_$::env(VIEW_CORNER).sdc
set file [open $constraints w]
puts $file [join $lines \n]
close $file
read_sdc $constraints

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $::env(VIEW_LIB_OUT)
