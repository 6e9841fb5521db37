source $::env(SCRIPTS_DIR)/load.tcl

# the patched DEF of release 1.2's final layout, with release 1.2's constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LENBOUND_DEF)
read_sdc $::env(RESULTS_DIR)/../$::env(LENBOUND_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/5_lenbound.rpt w]

# the changed nets' wire, antenna and router rules; a metal-only change can add no diode
set nets {}
foreach name [split [string trim [read [open $::env(LENBOUND_NETS)]]] \n] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the patched layout"
    }
    lappend nets $net
}
set total 0.0
set longest {}
foreach net $nets {
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    set total [expr {$total + $length}]
    lappend longest [list [$net getName] $length]
}
set longest [lsort -real -decreasing -index 1 $longest]
puts $report [format "changed nets: %d, wire %.1f um, longest %s %.1f um" [llength $nets] $total {*}[lindex $longest 0]]
foreach item $longest {
    puts $report [format "  %-40s %8.1f um" {*}$item]
}
with_output_to_variable text { check_antennas -verbose }
puts $report $text
set antenna [check_antennas]
puts $report "antenna violations: $antenna"
close $report
if {$antenna > 0} {
    error "$antenna antenna violations on the patched layout"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
