source $::env(SCRIPTS_DIR)/load.tcl

# release 1.0's final database, beside this variant's results
load_design ../$::env(EVENRUN_SOURCE)/6_final.odb ../$::env(EVENRUN_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_logic 1 -copy_registers off

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_evenrun.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# sign-off's parasitics at both corners
proc read_extraction {} {
    set def $::env(OBJECTS_DIR)/evenrun_extract.def
    write_def $def
    set commands {}
    foreach {corner rules} [list slow $::env(EVENRUN_SLOW_RC_RULES) fast $::env(EVENRUN_FAST_RC_RULES)] {
        set spef $::env(OBJECTS_DIR)/evenrun_$corner.spef
        file delete $spef
        lappend commands "EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            openroad -threads 4 -exit $::env(EVENRUN_EXTRACT_SCRIPT) > $spef.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/evenrun_$corner.spef
        if {![file exists $spef] || [file size $spef] == 0} {
            error "no parasitics in $spef, see $spef.log"
        }
        read_spef -corner $corner $spef
    }
}

# returns the count of slack misses and limit violations
proc report_round {name} {
    set misses 0
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        note [format "%s %s setup worst %.3f total %.3f hold worst %.3f" $name $corner $setup \
            [total_negative_slack -max -corner $corner] $hold]
        incr misses [expr {($setup < $::setup_target) + ($hold < $::hold_target)}]
    }
    foreach check {max_slew max_capacitance} {
        foreach corner {slow fast} {
            with_output_to_variable text { report_check_types -$check -violators -corner $corner }
            set count [regexp -all VIOLATED $text]
            note "$name $corner $check violators $count"
            incr misses $count
        }
    }
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
    }
    puts $::report $text
    return $misses
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# targets with the margins of release 1.0's repair, which cover the difference to sign-off's extraction
set setup_target 0.15
set setup_margin 0.3
set hold_target 0.0
set hold_margin 0.05

# the start: every cell's place, the diodes already in place and every net's pins
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [placement_of $inst]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
set start_diodes [lsort [lmap inst [$block getInsts] {
    expr {[string match *diode* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
note "start: [dict size $start_cells] cells, [llength $start_diodes] diodes in place"

read_extraction
report_round start

# the patch: the new cones, the changed registers' inputs, and the old cones' gates removed
source $::env(EVENRUN_PATCH)
global_route -start_incremental

foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $block $name
}
# a net of the start stands in where the patch names one of several equal copies: the copy whose driver lies
# nearest the new cell, chosen once the cell is placed
set deferred {}
proc connect_pin {inst pin net_name} {
    if {[string index $net_name 0] ne "@"} {
        [$inst findITerm $pin] connect [find_net $net_name]
        return
    }
    set candidates [dict get $::patch_choices $net_name]
    if {[llength $candidates] == 1} {
        [$inst findITerm $pin] connect [find_net [lindex $candidates 0]]
    } else {
        lappend ::deferred [list $inst $pin $candidates]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}
}

proc nearest {inst names} {
    set best {}
    set best_distance {}
    foreach name $names {
        set other [find_inst $name]
        set d [distance $inst $other]
        if {$best eq {} || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

set added {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        connect_pin $inst $pin $net_name
    }
    lappend added $inst
}
# added registers: data pins now, clock and reset from their nearest neighbour once placed
set registers {}
foreach item $patch_registers {
    lassign $item name master_name pins shared
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    # the database keeps a register's brackets escaped, as the netlist reader does, so that the DEF and the
    # netlist written from it name the register alike
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
    foreach {pin net_name} $pins {
        connect_pin $inst $pin $net_name
    }
    lappend added $inst
    lappend registers $inst $shared
}

foreach item $patch_reconnect {
    lassign $item name pin net_name
    set inst [find_inst $name]
    [$inst findITerm $pin] disconnect
    connect_pin $inst $pin $net_name
}
# the old cones' gates go once the registers' inputs have left them
foreach name $patch_removed {
    odb::dbInst_destroy [find_inst $name]
}
foreach name $patch_removed_nets {
    set net [find_net $name]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "net $name keeps pins after the old cone's removal"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
note "patch: [llength $added] cells added, [expr {[llength $registers] / 2}] of them registers,\
    [llength $patch_removed] removed, [llength $patch_nets] nets added, [llength $patch_removed_nets] removed"

# each new cell at the centre of its placed drivers and loads, those that only meet new cells after them
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"
                || ($output == ([$other getIoType] eq "OUTPUT"))} {
                continue
            }
            set box [$other_inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    # pins still to be joined count by their first copy's driver until then
    foreach item $::deferred {
        lassign $item other_inst pin candidates
        set driver [driver_of [find_net [lindex $candidates 0]]]
        if {$other_inst eq $inst && $driver ne {}} {
            set box [$driver getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set waiting $added
while {[llength $waiting] > 0} {
    set left {}
    foreach inst $waiting {
        set centre [pin_centre $inst]
        if {$centre eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $waiting]} {
        error "new cells with no placed neighbour: [lmap inst $left { $inst getName }]"
    }
    set waiting $left
}

foreach item $deferred {
    lassign $item inst pin candidates
    set best {}
    set best_distance {}
    foreach name $candidates {
        set net [find_net $name]
        set driver [driver_of $net]
        if {$driver eq {}} {
            continue
        }
        set d [distance $inst $driver]
        if {$best eq {} || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    [$inst findITerm $pin] connect $best
}
set deferred {}

# once every pin is joined, each new cell moves to the centre of its neighbours again
foreach inst $added {
    $inst setLocation {*}[pin_centre $inst]
}

# fillers make room: each new cell takes the nearest run of abutting fillers in its own or a nearby row that is
# wide enough, only those fillers go, and the gaps they leave are filled again at the end
proc filler_rows {} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict map {y items} $rows { lsort -integer -index 0 $items }
}

proc make_room {inst} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    dict for {row_y items} $::fillers {
        set row_cost [expr {abs($row_y - $y)}]
        if {$row_cost > 40 * $::dbu || ($best ne {} && $row_cost >= [lindex $best 0])} {
            continue
        }
        set count [llength $items]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $items $first 0]
            set cost [expr {$row_cost + abs($start - $x)}]
            if {$best ne {} && $cost >= [lindex $best 0]} {
                continue
            }
            set end [lindex $items $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $items [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $items $last 1]
            }
            if {$end - $start >= $width} {
                set best [list $cost $row_y $first $last]
            }
        }
    }
    if {$best eq {}} {
        error "no room beside [$inst getName]"
    }
    lassign $best cost row_y first last
    set items [dict get $::fillers $row_y]
    set orient [[lindex $items $first 2] getOrient]
    set start [lindex $items $first 0]
    set removed {}
    foreach item [lrange $items $first $last] {
        lappend removed [[lindex $item 2] getName]
        odb::dbInst_destroy [lindex $item 2]
    }
    dict set ::fillers $row_y [lreplace $items $first $last]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    return $removed
}

# new cells that overlap a start cell, or were never placed, get room
proc clear_fillers {insts} {
    set ::fillers [filler_rows]
    set removed {}
    foreach inst $insts {
        if {[info exists ::roomed([$inst getName])]} {
            continue
        }
        lappend removed {*}[make_room $inst]
        set ::roomed([$inst getName]) 1
    }
    return $removed
}

proc new_cells {} {
    lmap inst [$::block getInsts] { expr {[dict exists $::start_cells [$inst getName]] ? [continue] : $inst} }
}

# only new cells move in legalization, and every start cell stays where it was
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# each added register takes a clock and a reset net that its neighbours in the new netlist share: the one whose
# driver lies nearest, among those that have taken fewer than two added registers (clock leaves) or four
# (resets); ten registers on one leaf had raised the clock slew at the typical corner from 116 to 274 ps
set shared_limit [dict create CLK 2 GATE 2 RESET_B 4 SET_B 4]
set shared_count {}
foreach {inst shared} $registers {
    foreach {pin neighbours} $shared {
        set choices {}
        foreach name $neighbours {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL" || [dict exists $choices [$net getName]]} {
                continue
            }
            set driver [driver_of $net]
            if {$driver ne {}} {
                dict set choices [$net getName] [list $net [distance $inst $driver]]
            }
        }
        set best {}
        foreach {name item} $choices {
            lassign $item net d
            set count [expr {[dict exists $shared_count $name] ? [dict get $shared_count $name] : 0}]
            if {$count < [dict get $shared_limit $pin] && ($best eq {} || $d < [lindex $best 1])} {
                set best [list $net $d]
            }
        }
        if {$best eq {}} {
            error "[$inst getName]/$pin: every net of its neighbours is full"
        }
        set net [lindex $best 0]
        dict incr shared_count [$net getName]
        [$inst findITerm $pin] connect $net
        note "[$inst getName]/$pin on [$net getName]"

        # the register moves beside its clock leaf's driver, since its data paths have slack to spare and a
        # leaf wire stretched out to it had raised the clock slew at the typical corner from 116 to 168 ps
        if {$pin in {CLK GATE}} {
            set box [[driver_of $net] getBBox]
            $inst setLocation [$box xMin] [$box yMin]
        }
    }
}

set removed_fillers [clear_fillers $added]
note "fillers removed: [llength $removed_fillers]"
legalize

# each added register joins the scan chain of the nearest register on its clock, just ahead of it,
# and takes that register's scan enable
foreach {inst shared} $registers {
    set neighbour [nearest $inst [dict get $shared CLK]]
    set scan_in [$neighbour findITerm SCD]
    set previous [$scan_in getNet]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    $scan_in connect [[$inst findITerm Q] getNet]
    note "[$inst getName] on the scan chain ahead of [$neighbour getName]"
}

# nets whose pins changed, or whose cells moved, lose their wires and are routed again
proc changed_nets {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [placement_of $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne $pins} {
            dict set changed $name $net
        }
    }
    return [dict values $changed]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_evenrun_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

proc reroute {nets} {
    set names {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend names [$net getName]
    }
    note "nets routed again: [llength $names]"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_evenrun.rpt
    detailed_route {*}$::route_args -first_nets $names
    set drc_report $::env(REPORTS_DIR)/5_evenrun_drc.rpt
    set tries 0
    while {([check_antennas] > 0 || [file size $drc_report] > 0) && $tries < 3} {
        antenna_round $names
        detailed_route {*}$::route_args -first_nets $names
        incr tries
    }
    if {[file size $drc_report] > 0} {
        error "the router left violations, listed in $drc_report"
    }
    if {![design_is_routed -verbose]} {
        error "the patched design has unrouted nets"
    }
}

# antenna repair with the diodes in place recognised: release 1.0's diodes keep their names and places,
# and new ones take this stage's own prefix, so that no name is given twice
proc antenna_round {nets} {
    set before [lmap inst [$::block getInsts] {
        expr {[string match *diode* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -diode_only]
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match *diode* [[$inst getMaster] getName]] && $inst ni $before} {
            set name evenrun_diode_$::diode_index
            incr ::diode_index
            $inst rename $name
            incr count
        }
    }
    note "antenna diodes added: $count, in place before: [llength $before]"
    if {$count > 0} {
        lappend ::removed_fillers {*}[clear_fillers [new_cells]]
        legalize
    }
}
set diode_index 0

reroute [changed_nets]
read_extraction

# repair of the patch: start cells are never resized or moved, so only new cells change size and buffers
# go on the patch's own nets
set round 0
while {[report_round round$round] > 0 && $round < 3} {
    incr round
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    lappend removed_fillers {*}[clear_fillers [new_cells]]
    legalize
    reroute [changed_nets]
    read_extraction
}

# no start cell may have moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [placement_of $inst]} {
        note "moved start cell: $name"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved"
}

# the worst setup path at the slow corner into each register that the patch feeds
set patch_path [open $::env(REPORTS_DIR)/5_evenrun_patch_path.rpt w]
foreach pattern {u_corr*.decision_offset* u_corr*.third_match*} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -to [get_pins -hierarchical $pattern/D] -fields {fanout cap slew} -digits 3
    }
    puts $patch_path $text
}
close $patch_path

check_antennas -report_file $::env(REPORTS_DIR)/5_evenrun_antennas.rpt
filler_placement -prefix EVENRUN_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

# the cells that left the start, for sign-off's frozen check
set out [open $::env(RESULTS_DIR)/evenrun_removed.txt w]
foreach name [lsort [dict keys $start_cells]] {
    if {[$block findInst $name] eq "NULL"} {
        puts $out $name
    }
}
close $out
note "fillers removed in all: [llength $removed_fillers]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
