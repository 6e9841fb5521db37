source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set out $::env(REPORT_DIR)
file mkdir $out

# routed stages are timed on extracted parasitics, global routes and placements on estimated wires
if {$::env(REPORT_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$corner.spef
    }
} elseif {$::env(REPORT_STAGE) eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

check_setup -verbose > $out/check_setup.txt

# inputs that nothing reads, which the timer lists as endpoints without a constraint
set unread [open $out/unread_inputs.txt w]
foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        puts $unread [get_full_name $port]
    }
}
close $unread

# worst setup at the slow corner and hold at the fast one, with the failing endpoints by clock
set summary [open $out/summary.tsv w]
puts $summary "check\tclock\tworst_ns\ttotal_ns\tfailing"
foreach {check corner name} {max slow setup min fast hold} {
    set worst [worst_slack -$check]
    set clocks {}
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $clocks $clock]} {
            dict set clocks $clock [list 0.0 0]
        }
        lassign [dict get $clocks $clock] total failing
        dict set clocks $clock [list [expr {$total + $slack}] [incr failing]]
    }
    set total 0.0
    set failing 0
    dict for {clock figures} $clocks {
        puts $summary [format "%s\t%s\t\t%.3f\t%d" $name $clock {*}$figures]
        set total [expr {$total + [lindex $figures 0]}]
        incr failing [lindex $figures 1]
    }
    puts $summary [format "%s\tall\t%.3f\t%.3f\t%d" $name $worst $total $failing]
}
close $summary

# the worst setup endpoints with the share of their delay in cells and in wires
set paths [open $out/setup_paths.tsv w]
puts $paths "slack_ns\tstart\tend\tcell_ns\twire_ns\tcells"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set cell_delay 0.0
    set wire_delay 0.0
    set cells 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
                incr cells
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    puts $paths [format "%.3f\t%s\t%s\t%.3f\t%.3f\t%d" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cell_delay $wire_delay $cells]
}
close $paths

# every cell reaches both supplies
set grid [open $out/power_grid.txt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $grid "$net: fail: $message"
    } else {
        puts $grid "$net: pass"
    }
}
close $grid
