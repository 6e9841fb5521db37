source $::env(SCRIPTS_DIR)/load.tcl

# the routed database of the source variant, beside this variant's results
load_design ../$::env(ECO_SOURCE)/5_route.odb ../$::env(ECO_SOURCE)/5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# repairs size and buffer only: no pin swaps, no rebuilt or copied logic
set_opt_config -keep_logic 1 -copy_registers off

# both corners on the parasitics of sign-off's extractor, the kit's maximum rules at the slow corner and minimum
# rules at the fast one; the router's own extraction read about 11% less capacitance on long nets
proc read_extraction {} {
    set def $::env(OBJECTS_DIR)/eco_extract.def
    write_def $def
    set commands {}
    foreach {corner rules} [list slow $::env(ECO_SLOW_RC_RULES) fast $::env(ECO_FAST_RC_RULES)] {
        set spef $::env(OBJECTS_DIR)/eco_$corner.spef
        file delete $spef
        lappend commands "EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            openroad -threads 4 -exit $::env(ECO_EXTRACT_SCRIPT) > $spef.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/eco_$corner.spef
        if {![file exists $spef] || [file size $spef] == 0} {
            error "no parasitics in $spef, see $spef.log"
        }
        read_spef -corner $corner $spef
    }
}

# returns the count of limit violations and of slack misses
proc report_eco {name} {
    set out [open $::env(REPORTS_DIR)/5_eco_$name.rpt w]
    set misses 0
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set line [format "%s %s setup worst %.3f total %.3f hold worst %.3f" $name $corner $setup \
            [total_negative_slack -max -corner $corner] $hold]
        puts $out $line
        puts $line
        incr misses [expr {($setup < $::setup_target) + ($hold < 0.0)}]
    }
    foreach check {max_slew max_capacitance} {
        foreach corner {slow fast} {
            with_output_to_variable text { report_check_types -$check -violators -corner $corner }
            set count [regexp -all VIOLATED $text]
            puts $out "$name $corner $check violators $count"
            puts $out $text
            puts "$name $corner $check violators $count"
            incr misses $count
        }
    }
    close $out
    return $misses
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# signal nets whose wire is far longer than their pins' box, as the router leads them round full channels
proc detoured_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        set xs [concat [lmap box $boxes { $box xMin }] [lmap box $boxes { $box xMax }]]
        set ys [concat [lmap box $boxes { $box yMin }] [lmap box $boxes { $box yMax }]]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set length [$wire getLength]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {$length > 2.5 * $span + 300 * $dbu} {
            lappend found $net
        }
    }
    return $found
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# routes the given nets again, ahead of the others, which give way
# with their wires left in place, the router led repaired nets in the full cross channels round whole SRAM blocks
# a route left with violations goes on from its wires, and where that leaves some, their nets are routed again
# first, with guides of their own round the crowded place
proc reroute {nets} {
    set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
    set rounds 0
    while {1} {
        set names {}
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend names [$net getName]
        }
        puts "nets routed again: [llength $names]"
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
        set first {}
        if {[llength $names] > 0} {
            set first [list -first_nets $names]
        }

        # antenna margin against the other reading of wire areas at sign-off
        repair_antennas -ratio_margin 10
        check_placement -verbose
        detailed_route {*}$::route_args {*}$first

        # rerouted long nets can break the antenna rules again
        set tries 0
        while {([check_antennas] > 0 || [file size $drc_report] > 0) && $tries < 2} {
            repair_antennas -ratio_margin 10
            detailed_route {*}$::route_args {*}$first
            incr tries
        }
        if {[file size $drc_report] == 0} {
            break
        }
        incr rounds
        if {$rounds > 3} {
            error "the router left violations, listed in $drc_report"
        }
        global_route -start_incremental
        set nets [violation_nets $drc_report]
    }
    if {![design_is_routed -verbose]} {
        error "the repaired design has unrouted nets"
    }
}

# nets in a violation that the detailed route left, by name in its report
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "$report names net $name, which the design lacks"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

# one round of repair on extracted wires, with the changed nets routed again
proc repair_round {} {
    set block [ord::get_db_block]

    # placement of every cell ahead of the repair, and the pin count of every net
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [placement_of $inst]
    }
    set pin_counts {}
    foreach net [$block getNets] {
        dict set pin_counts [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
    repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose

    # only new and resized cells move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
            && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins were added, removed, resized or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [placement_of $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pin_counts $name]
            || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    reroute [dict values $touched]
}

# repair targets, with margins that cover the difference to sign-off's extraction
# there, long nets read up to 10% more capacitance, and the worst setup paths 0.1 to 0.2 ns less slack
set setup_margin 0.3
set setup_target 0.15
set hold_margin 0.05

read_extraction
report_eco before

remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# a diode beside every macro input whose met4 piece is long
# sign-off's antenna check reads the met4 wire joined to such a pin apart from the via that leads to its driver
# the met4 side-area ratio of 400 allows 15 um of met4 on an SRAM input (gate area 0.06 um2, 0.8 um thick),
# and a pin gets a diode once its piece passes half of that
set diode_length 7.5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]

# length of the met4 wire that touches the pin's box through met4 alone
proc met4_piece {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0.0
    }
    set rects {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $::met4} {
            lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set pin [$iterm getBBox]
    set reached [list [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
    set length 0
    set grown 1
    while {$grown} {
        set grown 0
        set left {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set touches 0
            foreach other $reached {
                lassign $other a0 b0 a1 b1
                if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
                    set touches 1
                    break
                }
            }
            if {$touches} {
                lappend reached $rect
                incr length [expr {max($x1 - $x0, $y1 - $y0)}]
                set grown 1
            } else {
                lappend left $rect
            }
        }
        set rects $left
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_nets {}
set diode_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
            || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set piece [met4_piece $iterm]
        if {$piece <= $diode_length} {
            continue
        }
        puts [format "diode beside %s/%s, met4 piece %.1f um" [$inst getName] [[$iterm getMTerm] getName] $piece]

        # just outside the macro edge that holds the pin
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$macro yMax]} {
            set y [expr {[$macro yMax] + $dbu}]
        } elseif {[$box yMin] <= [$macro yMin]} {
            set y [expr {[$macro yMin] - 4 * $dbu}]
        } elseif {[$box xMax] >= [$macro xMax]} {
            set x [expr {[$macro xMax] + $dbu}]
        } else {
            set x [expr {[$macro xMin] - 4 * $dbu}]
        }
        set diode [odb::dbInst_create $block $diode_master pin_diode_$diode_count]
        incr diode_count
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        lappend diode_nets [$iterm getNet]
    }
}
puts "diodes beside macro inputs: $diode_count"

# a tie cell beside some cells breaks the npc spacing rule (npc.2), so each keeps a free site on either side,
# in this legalization and in every later one; a tie that lacks them moves, and its net is routed again
set ties {}
set tie_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend ties $inst
        dict set tie_places [$inst getName] [placement_of $inst]
    }
}
set_placement_padding -instances [lmap inst $ties { $inst getName }] -left 1 -right 1

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match pin_diode_* [$inst getName]]
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set tie_nets {}
foreach inst $ties {
    if {[placement_of $inst] ne [dict get $tie_places [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend tie_nets $net
            }
        }
    }
}
puts "tie cells moved for their free sites: [llength $tie_nets] nets of [llength $ties] ties"

# the route's violations lie where more nets cross than there are tracks, so their nets go first with the
# detoured nets, and the repair sees the wires they can have
set route_violations [violation_nets $::env(REPORTS_DIR)/../$::env(ECO_SOURCE)/5_route_drc.rpt]
puts "nets in the route's violations: [llength $route_violations]"
reroute [concat $diode_nets $tie_nets $route_violations [detoured_nets]]
read_extraction

# rounds of repair, each followed by routing again the nets that the router led round a channel
set round 0
while {[report_eco round$round] > 0 && $round < 6} {
    incr round
    repair_round
    global_route -start_incremental
    reroute [detoured_nets]
    read_extraction
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
