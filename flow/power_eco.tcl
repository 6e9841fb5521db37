source $::env(SCRIPTS_DIR)/load.tcl

# the routed database of the power variant's base, beside this variant's results
load_design ../$::env(ECO_SOURCE)/5_route.odb ../$::env(ECO_SOURCE)/5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_logic 1 -copy_registers off

# both corners on the parasitics of sign-off's extractor, as in flow/eco.tcl
proc read_extraction {} {
    set def $::env(OBJECTS_DIR)/power_eco_extract.def
    write_def $def
    set commands {}
    foreach {corner rules} [list slow $::env(ECO_SLOW_RC_RULES) fast $::env(ECO_FAST_RC_RULES)] {
        set spef $::env(OBJECTS_DIR)/power_eco_$corner.spef
        file delete $spef
        lappend commands "EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            openroad -threads 4 -exit $::env(ECO_EXTRACT_SCRIPT) > $spef.log 2>&1"
    }
    exec -ignorestderr sh -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/power_eco_$corner.spef
        if {![file exists $spef] || [file size $spef] == 0} {
            error "no parasitics in $spef, see $spef.log"
        }
        read_spef -corner $corner $spef
    }
}

proc report_eco {name} {
    set out [open $::env(REPORTS_DIR)/5_power_eco_$name.rpt w]
    foreach corner {slow fast} {
        puts $out [format "%s %s setup worst %.3f hold worst %.3f" $name $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        foreach check {max_slew max_capacitance} {
            with_output_to_variable text { report_check_types -$check -violators -corner $corner }
            puts $out "$name $corner $check violators [regexp -all VIOLATED $text]"
            puts $out $text
        }
    }
    close $out
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

read_extraction
report_eco before

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [placement_of $inst]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# slew and capacitance on data nets, then the timing that the repairs moved
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -copy_registers off -verbose

# clock drivers whose registers see a slow edge take the next size of their own kind
# sign-off's limit is 150 ps at tt, which the tree's leaves reach at about 0.2 ns at ss
set upsized 0
set seen {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] < 0.19} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_property $driver instance]]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|sdlclkp|buf|inv))_(\d+)$} $master -> family size]} {
        continue
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size} {
            set bigger [[ord::get_db] findMaster ${family}_$larger]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                incr upsized
                break
            }
        }
    }
}
utl::report "clock drivers upsized for slew: $upsized"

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

# nets whose pins were added, removed, resized or moved are routed again, ahead of the others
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
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_power_eco.rpt

set drc_report $::env(REPORTS_DIR)/5_power_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -first_nets [dict keys $touched]]
repair_antennas -ratio_margin 10
check_placement -verbose
detailed_route {*}$route_args
set tries 0
while {([check_antennas] > 0 || [file size $drc_report] > 0) && $tries < 3} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
    incr tries
}
if {[file size $drc_report] > 0} {
    error "the router left violations, listed in $drc_report"
}
if {![design_is_routed -verbose]} {
    error "the repaired design has unrouted nets"
}

read_extraction
report_eco after

check_antennas -report_file $::env(REPORTS_DIR)/5_power_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
