source $::env(SCRIPTS_DIR)/load.tcl

# release 1.1's final database, beside this variant's results
load_design ../$::env(SPARES_SOURCE)/6_final.odb ../$::env(SPARES_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_logic 1 -copy_registers off

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_spares.rpt w]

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

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

# sign-off's parasitics at both corners
proc read_extraction {} {
    set def $::env(OBJECTS_DIR)/spares_extract.def
    write_def $def
    set commands {}
    foreach {corner rules} [list slow $::env(SPARES_SLOW_RC_RULES) fast $::env(SPARES_FAST_RC_RULES)] {
        set spef $::env(OBJECTS_DIR)/spares_$corner.spef
        file delete $spef
        lappend commands "EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            openroad -threads 4 -exit $::env(SPARES_EXTRACT_SCRIPT) > $spef.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/spares_$corner.spef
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

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# targets with the margins of release 1.0's repair, which cover the difference to sign-off's extraction
set setup_target 0.15
set setup_margin 0.3
set hold_target 0.0
set hold_margin 0.05

# the start: every cell's place and every net's pins
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [placement_of $inst]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
note "start: [dict size $start_cells] cells"

read_extraction
report_round start

# the trees of the ungated core clock and of pclk: nets reached from the port through buffers and inverters
# of the tree, with no clock gate on the way; a leaf is such a net that clocks registers
proc register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[string match sky130_fd_sc_hd__*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc clock_leaves {port} {
    set root [[$::block findBTerm $port] getNet]
    set queue [list $root 0]
    set leaves {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[register_pin $iterm]} {
                incr registers
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)\w*_\d+$} $master -> kind]} {
                set next [[$inst findITerm [expr {[string match *inv* $kind] ? "Y" : "X"}]] getNet]
                lappend queue $next [expr {$inverted ^ [string match *inv* $kind]}]
            }
        }
        if {$registers > 0 && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

# reset nets: reached from the synchronizer's last stage through buffers and the test mode's reset mux, feeding
# RESET_B pins
proc reset_nets {pattern} {
    set sources [lmap inst [$::block getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $sources] != 1} {
        error "reset synchronizer $pattern matches [llength $sources] cells"
    }
    set queue [list [[[lindex $sources 0] findITerm Q] getNet]]
    set nets {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set resets 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            } elseif {[regexp {__(buf|clkbuf|mux2)_\d+$} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
        if {$resets > 0} {
            lappend nets $net
        }
    }
    return $nets
}

set clk_leaves [clock_leaves clk]
set pclk_leaves [clock_leaves pclk]
set core_resets [reset_nets {u_core_reset.second_stage*}]
set apb_resets [reset_nets {u_apb_reset.second_stage*}]
note "ungated clk leaves [llength $clk_leaves], pclk leaves [llength $pclk_leaves],\
    core reset nets [llength $core_resets], APB reset nets [llength $apb_resets]"
foreach {name nets} [list clk $clk_leaves pclk $pclk_leaves "core reset" $core_resets "APB reset" $apb_resets] {
    if {[llength $nets] == 0} {
        error "no $name nets found"
    }
}

# fillers make room: each new cell takes the nearest run of abutting fillers in its own or a nearby row that is
# wide enough, with room for a padding of sites on each side, and only those fillers go
proc filler_rows {} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getOrient]]
        }
    }
    dict map {y items} $rows { lsort -integer -index 0 $items }
}

proc make_room {inst x y padding {stubs 0}} {
    set site [expr {round(0.46 * $::dbu)}]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] + 2 * $padding * $site}]
    set candidates {}
    dict for {row_y items} $::fillers {
        set row_cost [expr {abs($row_y - $y)}]
        if {$row_cost > 60 * $::dbu} {
            continue
        }
        set count [llength $items]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $items $first 0]
            if {abs($start - $x) > 200 * $::dbu} {
                continue
            }
            set end [lindex $items $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $items [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $items $last 1]
            }
            if {$end - $start >= $width} {
                lappend candidates [list [expr {$row_cost + abs($start - $x)}] $row_y $first $last]
            }
        }
    }
    # a spare gate needs room above it for the stub of each output, which routed met1 can take
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost row_y first last
        set items [dict get $::fillers $row_y]
        set left [expr {[lindex $items $first 0] + $padding * $site}]
        if {!$stubs || [stubs_fit $master $left $row_y [lindex $items $first 3]]} {
            set best $candidate
            break
        }
    }
    if {$best eq {}} {
        error "no room for [$inst getName] near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    lassign $best cost row_y first last
    set items [dict get $::fillers $row_y]
    set orient [lindex $items $first 3]
    set start [lindex $items $first 0]
    set end [lindex $items $last 1]
    foreach item [lrange $items $first $last] {
        if {[lindex $item 2] ne {}} {
            odb::dbInst_destroy [lindex $item 2]
            incr ::fillers_removed
        }
    }
    set left [expr {$start + $padding * $site}]
    set right [expr {$left + [$master getWidth] + $padding * $site}]
    # what the cell leaves of the run stays free for the next one, as a run of its own
    set rest {}
    if {$end > $right} {
        lappend rest [list $right $end {} $orient]
    }
    dict set ::fillers $row_y [lsort -integer -index 0 [concat [lreplace $items $first $last] $rest]]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}
set fillers_removed 0

# a filler run that a cell split keeps no filler instance; runs are rebuilt from the fillers left once a cluster
# is placed, with the cells' own places as the rest
proc refresh_fillers {} {
    set ::fillers [filler_rows]
}

# the cluster's mix and the level that holds each gate's output still: every input of a cell ties to the level
# named for its type
set mix $::env(SPARES_MIX)
set tie_level {
    nand2_2 lo nor2_2 lo mux2_2 lo
    a21oi_2 hi o21ai_2 hi inv_2 hi xor2_2 hi buf_2 hi
}
set tie_limit $::env(SPARES_TIE_FANOUT)
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_2]
set flops_per_cluster $::env(SPARES_FLOPS)

source $::env(SPARES_PLAN)
note "clusters: [llength $spare_clusters], mix: $mix, flip-flops [expr {$flops_per_cluster}] each"

# APB clusters: those standing within the given distance of a register of the bridge
set bridge_registers [lmap inst [$block getInsts] {
    expr {[string match u_apb_bridge.* [$inst getName]] ? [centre_of $inst] : [continue]}
}]
set bridge_reach [expr {$::env(SPARES_BRIDGE_REACH) * $dbu}]
proc near_bridge {x y} {
    foreach point $::bridge_registers {
        lassign $point bx by
        if {abs($bx - $x) + abs($by - $y) <= $::bridge_reach} {
            return 1
        }
    }
    return 0
}

global_route -start_incremental

# output stubs: each spare output gets its contact and a short met1 wire, placed with the cell, clear of every
# met1 shape of the routed nets around the clusters, so that a later change in met1 to met4 can start from it
source $::env(SPARES_STUB_SCRIPT)
stub_setup
set stub_areas {}
foreach cluster $spare_clusters {
    lassign $cluster cluster_name group cx cy
    lappend stub_areas [list [expr {round(($cx - 210) * $dbu)}] [expr {round(($cy - 70) * $dbu)}] \
        [expr {round(($cx + 210) * $dbu)}] [expr {round(($cy + 70) * $dbu)}]]
}
note "met1 shapes round the clusters: [collect_met1 $stub_areas]"

set spare_gates {}
set spare_ties {}
set spare_flops {}
set used_leaves {}
set flop_rows {}
set cluster_rows {}
set fillers [filler_rows]

proc nearest_net {nets inst} {
    set best {}
    foreach net $nets {
        set d [distance $inst [driver_of $net]]
        if {$best eq {} || $d < [lindex $best 1]} {
            set best [list $net $d]
        }
    }
    return [lindex $best 0]
}

# the register on the leaf that the spare goes ahead of in its chain: the nearest whose scan input comes from a
# register or buffer that is no synchronizer stage, so that no synchronizer gains a load
proc chain_neighbour {leaf inst} {
    set best {}
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![register_pin $iterm] || [string match spare_* [$other getName]]
            || [regexp {sync|_stage} [$other getName]]} {
            continue
        }
        set scan_in [$other findITerm SCD]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$scan_in getNet]]
        if {$driver eq {} || [regexp {sync|_stage} [$driver getName]]} {
            continue
        }
        set d [distance $inst $other]
        if {$best eq {} || $d < [lindex $best 1]} {
            set best [list $other $d]
        }
    }
    if {$best eq {}} {
        error "no register on [$leaf getName] to chain [$inst getName] ahead of"
    }
    return [lindex $best 0]
}

# distance from a point to the nearest filler run that takes a master
proc room_distance {master x y} {
    set width [$master getWidth]
    set best {}
    dict for {row_y items} $::fillers {
        set row_cost [expr {abs($row_y - $y)}]
        if {$row_cost > 60 * $::dbu || ($best ne {} && $row_cost >= $best)} {
            continue
        }
        set count [llength $items]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $items $first 0]
            set cost [expr {$row_cost + abs($start - $x)}]
            if {$best ne {} && $cost >= $best} {
                continue
            }
            set end [lindex $items $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $items [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $items $last 1]
            }
            if {$end - $start >= $width} {
                set best $cost
            }
        }
    }
    expr {$best eq {} ? 1e12 : $best}
}

# of the free leaves nearest the cluster, the first with room for a flip-flop within 20 um of its buffer, else
# the one with the nearest room
proc choose_leaf {leaves x y} {
    set choices {}
    foreach net $leaves {
        if {[dict exists $::used_leaves [$net getName]] || [driver_of $net] eq {}} {
            continue
        }
        lassign [centre_of [driver_of $net]] dx dy
        lappend choices [list $net [expr {abs($dx - $x) + abs($dy - $y)}] $dx $dy]
    }
    if {[llength $choices] == 0} {
        error "every leaf has a spare flip-flop"
    }
    set best {}
    foreach choice [lrange [lsort -integer -index 1 $choices] 0 11] {
        lassign $choice net d dx dy
        set room [room_distance $::flop_master $dx $dy]
        if {$room <= 20 * $::dbu} {
            return $net
        }
        if {$best eq {} || $room < [lindex $best 1]} {
            set best [list $net $room]
        }
    }
    return [lindex $best 0]
}

proc add_flop {name cluster leaves resets x y tie} {
    set inst [odb::dbInst_create $::block $::flop_master $name]
    set leaf [choose_leaf $leaves $x $y]
    dict set ::used_leaves [$leaf getName] 1
    lassign [centre_of [driver_of $leaf]] lx ly
    make_room $inst $lx $ly 0
    [$inst findITerm CLK] connect $leaf
    set reset [nearest_net $resets $inst]
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm D] connect $tie

    set neighbour [chain_neighbour $leaf $inst]
    set scan_in [$neighbour findITerm SCD]
    set previous [$scan_in getNet]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    set q [new_net ${name}_q]
    [$inst findITerm Q] connect $q
    $scan_in connect $q
    lappend ::spare_flops $inst
    lappend ::flop_rows [list $name $cluster [$leaf getName] [driver_of $leaf] [$reset getName] [$neighbour getName] \
        [[$inst findITerm SCE] getNet]]
}

foreach cluster $spare_clusters {
    lassign $cluster cluster_name group cx cy
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]

    set tie [odb::dbInst_create $block $tie_master spare_${cluster_name}_tie]
    make_room $tie $x $y 1
    lappend spare_ties $tie
    set levels [dict create hi [new_net spare_${cluster_name}_hi] lo [new_net spare_${cluster_name}_lo]]
    [$tie findITerm HI] connect [dict get $levels hi]
    [$tie findITerm LO] connect [dict get $levels lo]
    $tie setDoNotTouch 1

    set cells 1
    foreach {type count} $mix {
        set master [$db findMaster sky130_fd_sc_hd__$type]
        if {$master eq "NULL"} {
            error "no cell sky130_fd_sc_hd__$type"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name spare_${cluster_name}_${type}_$index
            set inst [odb::dbInst_create $block $master $name]
            make_room $inst $x $y 0 1
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm getIoType] eq "INPUT"} {
                    $iterm connect [dict get $levels [dict get $tie_level $type]]
                } else {
                    set net [new_net ${name}_[$mterm getName]]
                    $iterm connect $net
                }
            }
            draw_stubs $inst
            $inst setDoNotTouch 1
            $inst setPlacementStatus FIRM
            lappend spare_gates $inst
            incr cells
        }
    }

    # each flip-flop's data input takes the tie net with fewer loads
    for {set index 0} {$index < $flops_per_cluster} {incr index} {
        set tie_net [expr {[llength [[dict get $levels lo] getITerms]] <= [llength [[dict get $levels hi] getITerms]]
            ? [dict get $levels lo] : [dict get $levels hi]}]
        add_flop spare_ff_${cluster_name}_$index $cluster_name $clk_leaves $core_resets $x $y $tie_net
        incr cells
    }
    if {[near_bridge $x $y]} {
        set tie_net [expr {[llength [[dict get $levels lo] getITerms]] <= [llength [[dict get $levels hi] getITerms]]
            ? [dict get $levels lo] : [dict get $levels hi]}]
        add_flop spare_ff_${cluster_name}_pclk $cluster_name $pclk_leaves $apb_resets $x $y $tie_net
        incr cells
    }

    foreach level {hi lo} {
        set net [dict get $levels $level]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $tie_limit} {
            error "[$net getName] has $loads loads, above the limit of $tie_limit"
        }
        $net setDoNotTouch 1
    }
    lappend cluster_rows [list $cluster_name $group $cx $cy $cells]
}
# the tie cells keep a site clear on each side in legalization, which release 1.1's own ties do not all have
set_placement_padding -instances [lmap inst $spare_ties { $inst getName }] -left 1 -right 1
note "output stubs: $stub_kinds"
note "spares placed: [llength $spare_gates] gates, [llength $spare_ties] ties, [llength $spare_flops] flip-flops,\
    $fillers_removed fillers removed"

# the spares' area over the plan's free area, the notched core less the SRAMs
set spare_area 0
foreach inst [concat $spare_gates $spare_ties $spare_flops] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$::env(SPARES_FREE_AREA) * 1e6}]
note [format "spare area %.1f um2, %.3f%% of the free area of %.4f mm2" $spare_area \
    [expr {100.0 * $spare_area / $free_area}] $::env(SPARES_FREE_AREA)]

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

proc new_cells {} {
    lmap inst [$::block getInsts] { expr {[dict exists $::start_cells [$inst getName]] ? [continue] : $inst} }
}

set placed_at {}
foreach inst [new_cells] {
    dict set placed_at [$inst getName] [placement_of $inst]
}
legalize
set shifted 0
foreach inst [new_cells] {
    if {[dict get $placed_at [$inst getName]] ne [placement_of $inst]} {
        incr shifted
    }
}
note "spares moved by legalization: $shifted"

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
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1} {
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
        if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] ne $pins} {
            dict set changed $name $net
        }
    }
    return [dict values $changed]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_spares_drc.rpt -verbose 1]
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
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
    detailed_route {*}$::route_args -first_nets $names
    set drc_report $::env(REPORTS_DIR)/5_spares_drc.rpt
    set tries 0
    while {([check_antennas] > 0 || [file size $drc_report] > 0) && $tries < 3} {
        antenna_round
        detailed_route {*}$::route_args -first_nets $names
        incr tries
    }
    if {[file size $drc_report] > 0} {
        error "the router left violations, listed in $drc_report"
    }
    if {![design_is_routed -verbose]} {
        error "the design has unrouted nets"
    }
}

# antenna repair with the diodes in place recognised, new ones under this stage's own prefix
proc antenna_round {} {
    set before [lmap inst [$::block getInsts] {
        expr {[string match *diode* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -diode_only
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match *diode* [[$inst getMaster] getName]] && $inst ni $before} {
            $inst rename spares_diode_$::diode_index
            incr ::diode_index
            incr count
        }
    }
    note "antenna diodes added: $count"
    if {$count > 0} {
        refresh_fillers
        foreach inst [new_cells] {
            if {[$inst getPlacementStatus] eq "NONE"} {
                lassign [centre_of $inst] x y
                make_room $inst $x $y 0
            }
        }
        legalize
    }
}
set diode_index 0

reroute [changed_nets]
read_extraction

# repair: start cells and spares keep their sizes and places, so only buffers on the changed nets are added
set round 0
set keep [concat $spare_flops]
while {[report_round round$round] > 0 && $round < 3} {
    incr round
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || $inst in $keep} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || $inst in $keep} {
            $inst setDoNotTouch 0
        }
    }
    foreach inst $spare_gates {
        $inst setDoNotTouch 1
    }
    foreach inst $spare_ties {
        $inst setDoNotTouch 1
    }
    refresh_fillers
    foreach inst [new_cells] {
        if {[$inst getPlacementStatus] eq "NONE" || ![dict exists $placed_at [$inst getName]]} {
            lassign [centre_of $inst] x y
            make_room $inst $x $y 0
            dict set placed_at [$inst getName] [placement_of $inst]
        }
    }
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

# every spare stays where it is in any later flow
foreach inst [concat $spare_gates $spare_ties $spare_flops] {
    $inst setPlacementStatus FIRM
}


check_antennas -report_file $::env(REPORTS_DIR)/5_spares_antennas.rpt
filler_placement -prefix SPARES_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

# the record: clusters, spare flip-flops, added cells
set out [open $::env(REPORTS_DIR)/spares_clusters.tsv w]
puts $out "cluster\tgroup\tx_um\ty_um\tcells"
foreach row $cluster_rows {
    puts $out [join $row \t]
}
close $out
set out [open $::env(REPORTS_DIR)/spares_flops.tsv w]
puts $out "flop\tcluster\tclock_leaf\tleaf_driver\tdistance_um\treset\tahead_of\tscan_enable"
foreach row $flop_rows {
    lassign $row name cluster leaf driver reset neighbour sce
    set d [format %.1f [expr {double([distance [find_inst $name] $driver]) / $dbu}]]
    puts $out [join [list $name $cluster $leaf [$driver getName] $d $reset $neighbour [$sce getName]] \t]
}
close $out
set out [open $::env(RESULTS_DIR)/spares_added.txt w]
foreach inst [new_cells] {
    if {![string match *FILLER* [$inst getName]]} {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $out
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
