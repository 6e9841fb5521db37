foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set_cmd_units -time ns
source $::env(POWER_SDC)

# the wire estimate passes over the nets of ideal clocks
# a placement without its clock tree keeps them ideal, since a clock net that reaches every register would
# give their clock pins slews far beyond the tree's
if {$::env(POWER_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$::env(POWER_CLOCKS) ne "ideal"} {
    error "POWER_CLOCKS is propagated or ideal, not '$::env(POWER_CLOCKS)'"
}

set out $::env(POWER_OUT)
file mkdir $out

# wires
if {$::env(POWER_PARASITICS) eq "placement"} {
    source flow/layer_rc.tcl
    estimate_parasitics -placement
} elseif {[file isfile $::env(POWER_PARASITICS)]} {
    read_spef $::env(POWER_PARASITICS)
} elseif {$::env(POWER_PARASITICS) ne "none"} {
    error "POWER_PARASITICS is placement, none or a SPEF file, not '$::env(POWER_PARASITICS)'"
}
report_parasitic_annotation > $out/parasitics.txt

# workload activity, density per second and duty by pin name
set source [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $source line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        error "unread activity line '$line'"
    }
    set name [subst -nocommands -novariables $name]
    set activity($name) [list $density $duty]
    incr entries

    # synthesis names a register after its cell type ($_DFFE_PP_ with an enable, $_DFF_P_ once gated), so a
    # register also answers to its name without that suffix when the suffix alone has changed
    if {[regsub {\$_[A-Z0-9_]+_\.([^.]+)$} $name {.\1} base]} {
        if {[info exists by_base($base)] && $by_base($base) ne [list $density $duty]} {
            set by_base($base) ambiguous
        } else {
            set by_base($base) [list $density $duty]
        }
    }
}
close $source
if {$entries == 0} {
    error "no activity in $::env(POWER_ACTIVITY)"
}

# clock ports keep the activity of their clocks
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}

# set_power_activity takes the density per ns
set missing [open $out/unannotated.txt w]
set annotated 0
set unannotated 0
set renamed 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {![info exists activity($name)]} {
        puts $missing "port $name"
        incr unannotated
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}

# register and sram outputs, whose names persist between netlists
set registers [open $out/registers.txt w]
foreach cell [all_registers] {
    puts $registers [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        regsub {\$_[A-Z0-9_]+_\.([^.]+)$} $name {.\1} base
        if {[info exists activity($name)]} {
            set value $activity($name)
        } elseif {[info exists by_base($base)] && $by_base($base) ne "ambiguous"} {
            set value $by_base($base)
            incr renamed
        } else {
            puts $missing "register [get_full_name $pin]"
            incr unannotated
            continue
        }
        lassign $value density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
close $registers
close $missing
puts "annotated $annotated ports and register outputs ($renamed by the name without the cell type),\
    $unannotated left to propagation"
set counts [open $out/annotation.txt w]
puts $counts "annotated $annotated\nrenamed $renamed\nunannotated $unannotated"
close $counts

# clock gates, by master: clock pin, enable pins and gated clock
set source [open $::env(POWER_GATES)]
while {[gets $source line] >= 0} {
    lassign [split $line \t] master clock enables gated
    set gate_roles($master) [list $clock [split $enables ,] $gated]
}
close $source

proc gate_above {pin} {
    # the clock gate that drives a clock pin through buffers and inverters, if any
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[info exists ::gate_roles([get_property $cell ref_name])]} {
            return [get_full_name $cell]
        }
        set lib_cell [get_lib_cells -of_objects $cell]
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
}

# a gated clock toggles as its clock does while the gate is open, so the gate's output takes the clock's
# density and duty times the chance that an enable is high
# left to the timer, the output would also take the enable's own toggles, which the latch holds back while the
# clock is high
# gates behind other gates go after them, since their clock pins read the activity set upstream
# every gate of a level is read before any is set, because each setting makes the next reading propagate anew
set gates {}
foreach master [array names gate_roles] {
    foreach cell [get_cells -quiet -filter "ref_name==$master" *] {
        lappend gates [get_full_name $cell]
    }
}
foreach gate $gates {
    set above($gate) [gate_above [get_pins $gate/[lindex $gate_roles([get_property [get_cells $gate] ref_name]) 0]]]
}
proc gate_depth {gate} {
    if {$::above($gate) eq ""} {
        return 0
    }
    return [expr {[gate_depth $::above($gate)] + 1}]
}
set levels {}
foreach gate $gates {
    dict lappend levels [gate_depth $gate] $gate
}

set table [open $out/clock_gates.tsv w]
puts $table "gate\tdepth\tabove\tclock_density\tclock_duty\tenable_duties\topen\tgated_density\tgated_duty"
foreach depth [lsort -integer [dict keys $levels]] {
    set settings {}
    foreach gate [dict get $levels $depth] {
        lassign $gate_roles([get_property [get_cells $gate] ref_name]) clock enables gated
        lassign [get_property [get_pins $gate/$clock] activity] clock_density clock_duty
        set closed 1.0
        set duties {}
        foreach enable $enables {
            set duty [lindex [get_property [get_pins $gate/$enable] activity] 1]
            lappend duties $duty
            set closed [expr {$closed * (1.0 - $duty)}]
        }
        set open [expr {1.0 - $closed}]
        set density [expr {$clock_density * $open}]
        set duty [expr {$clock_duty * $open}]
        lappend settings $gate/$gated $density $duty
        puts $table [join [list $gate $depth $above($gate) $clock_density $clock_duty [join $duties ,] $open $density $duty] \t]
    }
    foreach {pin density duty} $settings {
        set_power_activity -pins [get_pins $pin] -density [expr {$density * 1e-9}] -duty $duty
    }
}
close $table
puts "clock gates: [llength $gates]"

# power of the design and of every instance
report_power > $out/power.txt
report_power -digits 6 -format json > $out/design.json
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json

# connectivity for the groups: instances with their kind, pins with direction and net
set netlist [open $out/netlist.tsv w]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        puts $netlist "clock\t[get_full_name $port]"
    }
}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        puts $netlist "port\t[$port getName]\t[string tolower [$port getIoType]]\t[$net getName]"
    }
}
proc cell_kind {master} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} {
        return physical
    } elseif {[info exists ::gate_roles($master)]} {
        return gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    return other
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists kinds($master)]} {
        set kinds($master) [cell_kind $master]
    }
    puts $netlist "cell\t[$inst getName]\t$master\t$kinds($master)"
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $netlist "pin\t[[$term getMTerm] getName]\t[string tolower [$term getIoType]]\t[$net getName]"
        }
    }
}
close $netlist
puts "POWER ESTIMATE WRITTEN"
