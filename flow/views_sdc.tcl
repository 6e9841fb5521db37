# every corner is loaded, so that the port budgets take the register nearest the mean arrival at all of them
define_corners {*}[dict keys $::env(VIEW_CORNER_LIBS)]
dict for {corner library} $::env(VIEW_CORNER_LIBS) {
    read_liberty -corner $corner $library
    foreach macro $::env(MACRO_LIBS) {
        read_liberty -corner $corner $macro
    }
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# constraints as read behind the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_WORK)/$::env(VIEW_MODE).sdc
write_sdc -digits 4 $written

# driving cells name the library of the first corner, which another session may not have loaded
# and every corner repeats the derates of the srams, whose library is the same at all of them
set file [open $written]
set lines {}
foreach line [split [read $file] \n] {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match set_timing_derate* $line] && $line in $lines} {
        continue
    }
    lappend lines $line
}
close $file
set file [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $file [join $lines \n]
close $file
