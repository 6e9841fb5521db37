set out $::env(POWER_REPORT_DIR)
file mkdir $out

foreach lib $::env(POWER_REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_REPORT_ODB)
if {$::env(POWER_REPORT_SPEF) ne ""} {
    read_spef $::env(POWER_REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(POWER_REPORT_SDC)
set_propagated_clock [all_clocks]

# path groups: clock-gating checks apart from the paths into registers and macros
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_sram_*"]
if {[llength $enables] > 0} {
    group_path -name gating -to $enables
}
group_path -name macro_inputs -to [get_pins -quiet -of_objects $macros -filter "direction == input"]
group_path -name macro_outputs -from $macros
group_path -name ports -from [all_inputs] -to [all_outputs]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

set table [open $out/paths.tsv w]
puts $table "group\tcheck\tworst_ns\tfailing\tendpoints\tworst_endpoint"
set names [list {*}[expr {[llength $enables] > 0 ? "gating" : ""}] macro_inputs macro_outputs ports inputs outputs]
foreach clock [all_clocks] {
    lappend names [get_name $clock]
}
foreach check {max min} {
    foreach group $names {
        set worst ""
        set worst_end ""
        set failing 0
        set count 0
        foreach path [find_timing_paths -path_delay $check -path_group $group -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [get_property $path endpoint]]
            }
            if {$slack < 0} {
                incr failing
            }
            incr count
        }
        if {$count > 0} {
            puts $table [format "%s\t%s\t%.3f\t%d\t%d\t%s" $group [expr {$check eq "max" ? "setup" : "hold"}] $worst $failing $count $worst_end]
        }
    }
}
close $table

# the scan enable tree: its load pins, their slew and the delay from the port
set port_arrival ""
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_full_name $pin] eq "scan_en"} {
        set port_arrival [get_property $pin arrival_max_rise]
    }
}
$iterator finish
if {$port_arrival eq ""} {
    error "power report: no arrival at scan_en"
}
set tree [open $out/scan_en.tsv w]
puts $tree "pins\tworst_slew_ns\tmean_slew_ns\tleast_delay_ns\tmost_delay_ns\tmost_delay_pin"
set count 0
set slew_sum 0.0
set worst_slew 0.0
set least 1e9
set most 0.0
set most_pin ""
foreach pin [get_pins -hierarchical -quiet */SCE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    set delay [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    incr count
    set slew_sum [expr {$slew_sum + $slew}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set least [expr {min($least, $delay)}]
    if {$delay > $most} {
        set most $delay
        set most_pin [get_full_name $pin]
    }
}
if {$count == 0} {
    error "power report: no scan enable pins found"
}
puts $tree [format "%d\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $count $worst_slew [expr {$slew_sum / $count}] $least $most $most_pin]
close $tree

# clock gates and the registers that each clocks, through the buffers of its tree but not through another gate
proc clocked_registers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$iterm isClocked] && ![string match *dlclkp* $name]} {
            incr count
        } elseif {[regexp {__(clk)?(buf|inv)} $name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [clocked_registers [$output getNet]]
                }
            }
        }
    }
    return $count
}

set gate_table [open $out/clock_gates.tsv w]
puts $gate_table "gate\tcell\tregisters"
foreach gate $gates {
    set inst [sta::sta_to_db_inst $gate]
    set registers 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set registers [clocked_registers [$iterm getNet]]
        }
    }
    puts $gate_table [format "%s\t%s\t%d" [get_full_name $gate] [get_property $gate ref_name] $registers]
}
close $gate_table
puts "power report: [llength $gates] clock gates, $count scan enable pins"
