source $::env(SCRIPTS_DIR)/load.tcl

# a trial of the first candidate as a metal-only change on the spares base: its cone on the nearest spares of
# each type, the changed nets routed with every other cell in place, then timing and antenna figures
load_design ../spares/6_final.odb ../spares/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spares_fit.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc read_extraction {} {
    set def $::env(OBJECTS_DIR)/fit_extract.def
    write_def $def
    set commands {}
    foreach {corner rules} [list slow $::env(FIT_SLOW_RC_RULES) fast $::env(FIT_FAST_RC_RULES)] {
        set spef $::env(OBJECTS_DIR)/fit_$corner.spef
        file delete $spef
        lappend commands "EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            openroad -threads 4 -exit $::env(FIT_EXTRACT_SCRIPT) > $spef.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OBJECTS_DIR)/fit_$corner.spef
    }
}

source $::env(FIT_CONE)

# spares by type, with their places
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(?!ff_).*_((?:nand2|nor2|inv|a21oi|o21ai|mux2|xor2|buf)_2)_\d+$} [$inst getName] -> type]} {
        lassign [$inst getLocation] x y
        dict lappend free $type [list $inst $x $y]
    }
}

# each cell of the cone takes the nearest free spare of its type
global_route -start_incremental
set mapped {}
set taken {}
set changed {}
foreach cell $fit_cells {
    lassign $cell name type pins cx cy
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]
    set best {}
    foreach item [dict get $free $type] {
        lassign $item inst sx sy
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $d < [lindex $best 1]} {
            set best [list $inst $d]
        }
    }
    lassign $best inst d
    dict set taken [$inst getName] 1
    $inst setDoNotTouch 0
    dict set mapped $name [list $inst $type $d $pins]
    note [format "%s %s -> %s at %.1f um" $name $type [$inst getName] [expr {double($d) / $dbu}]]
}

# the cone's own nets are the spares' output nets, with their stubs
set net_of {}
dict for {name item} $mapped {
    lassign $item inst type d pins
    foreach {pin net} $pins {
        if {$pin in {X Y}} {
            dict set net_of $net [[$inst findITerm $pin] getNet]
        }
    }
}
proc net_named {name} {
    if {[dict exists $::net_of $name]} {
        return [dict get $::net_of $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}
dict for {name item} $mapped {
    lassign $item inst type d pins
    foreach {pin net} $pins {
        if {$pin in {X Y}} {
            continue
        }
        set iterm [$inst findITerm $pin]
        dict set changed [[$iterm getNet] getName] 1
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $iterm connect [net_named $net]
        dict set changed $net 1
    }
}
foreach item $fit_reconnect {
    lassign $item register pin net
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    }
    if {$inst eq "NULL"} {
        error "no register $register"
    }
    set iterm [$inst findITerm $pin]
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net_named $net]
}
set nets {}
foreach name [dict keys $changed] {
    set net [expr {[dict exists $net_of $name] ? [dict get $net_of $name] : [$block findNet $name]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
set nets [lsort -unique $nets]
note "nets routed again: [llength $nets]"

# the change's nets routed with every other wire kept
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_fit_drc.rpt -verbose 1 -first_nets [lmap net $nets { $net getName }]
note "router violations: [expr {[file size $::env(REPORTS_DIR)/spares_fit_drc.rpt] > 0 ? {see spares_fit_drc.rpt} : 0}]"

# wire lengths of the change's nets
set lengths {}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend lengths [list [$net getName] [expr {[$wire getLength] / double($dbu)}]]
    }
}
set lengths [lsort -real -decreasing -index 1 $lengths]
note "wire length in all: [format %.1f [tcl::mathop::+ 0 {*}[lmap item $lengths { lindex $item 1 }]]] um, longest:"
foreach item [lrange $lengths 0 9] {
    note [format "  %s %.1f um" {*}$item]
}

# antenna rule on the routed change, which a metal-only change can mend with no diode
with_output_to_variable text { check_antennas -verbose }
puts $report $text
note "antenna violations: [check_antennas]"

read_extraction
foreach item $fit_reconnect {
    lassign $item register pin net
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -to [get_pins -hierarchical [string map {\\ {}} $register]/$pin] -digits 3
    }
    if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        note "setup at the slow corner into $register: $slack ns"
    }
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -to [get_pins -hierarchical [string map {\\ {}} $register]/$pin] -digits 3
    }
    if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        note "hold at the fast corner into $register: $slack ns"
    }
}
close $report
