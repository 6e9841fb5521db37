# chains by location after global placement, pclk registers on chains of their own
set block [ord::get_db_block]
set chain_count 16
set pclk_chains $::env(SCAN_PCLK_CHAINS)
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]

proc ::scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# the net that a port buffer drives, or the port's own net
proc ::scan_input_net {block name} {
    set bterm [::scan_port_net $block $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[string match *__buf_* [$master getName]]} {
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc ::scan_remove_idle_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match *__conb_* [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# scan flip-flops by clock and edge, by their names without escapes as the timer gives them
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ ""} [$inst getName]] $inst
    }
}
if {[dict size $scan_flops] == 0} {
    error "scan stitch: no scan flip-flops"
}
set domain_of {}
foreach clock {clk pclk} {
    foreach edge {fall rise} {
        foreach register [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered] {
            set name [string map {\\ ""} [get_full_name $register]]
            if {[dict exists $scan_flops $name]} {
                dict set domain_of $name [list $clock $edge]
            }
        }
    }
}
set unclocked {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $domain_of $name]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked] > 0} {
    error "scan stitch: [llength $unclocked] scan flip-flops have no clock, first [lindex $unclocked 0]"
}

# flip-flops whose D reads the net, through buffers and pairs of inverters that repair may have added
proc ::scan_readers {net scan_flops {inverted 0}} {
    set readers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        set name [string map {\\ ""} [$inst getName]]
        if {$pin eq "D" && !$inverted && [dict exists $scan_flops $name]} {
            lappend readers $name
        } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|inv|clkinv)_} $master kind]} {
            set flip [expr {[string match *inv* $kind] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend readers {*}[::scan_readers [$output getNet] $scan_flops $flip]
                }
            }
        }
    }
    return $readers
}

proc ::scan_follower {inst scan_flops} {
    set net [[$inst findITerm Q] getNet]
    set followers {}
    if {$net ne "NULL"} {
        set followers [::scan_readers $net $scan_flops]
    }
    if {[llength $followers] != 1} {
        set readers {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend readers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) [[$iterm getMTerm] getName]"
            }
        }
        error "scan stitch: synchronizer stage [$inst getName] feeds [llength $followers] flip-flops, its output net holds: [join $readers {, }]"
    }
    return [lindex $followers 0]
}
# a synchronizer stage is followed in its chain by the stage that it feeds, so no chain ends on it
set next_stage {}
set followed {}
set stages 0
foreach name [dict keys $scan_flops] {
    foreach pattern $::env(SCAN_SYNC_STAGES) {
        if {[string match $pattern $name]} {
            set follower [::scan_follower [dict get $scan_flops $name] $scan_flops]
            if {[dict get $domain_of $name] ne [dict get $domain_of $follower]} {
                error "scan stitch: $name and $follower are clocked apart"
            }
            dict set next_stage $name $follower
            dict set followed $follower 1
            incr stages
            break
        }
    }
}
if {$stages == 0} {
    error "scan stitch: no synchronizer stage matches $::env(SCAN_SYNC_STAGES)"
}

# units of one flip-flop, or of a synchronizer's stages in order
set units {}
foreach name [dict keys $scan_flops] {
    if {[dict exists $followed $name]} {
        continue
    }
    set unit [list $name]
    while {[dict exists $next_stage [lindex $unit end]]} {
        lappend unit [dict get $next_stage [lindex $unit end]]
    }
    set location [[dict get $scan_flops $name] getLocation]
    dict lappend units [lindex [dict get $domain_of $name] 0] [list {*}$location [dict get $domain_of $name] $unit]
}

# serpentine order in horizontal bands, falling-edge flip-flops first
set chains {}
set first_chain 0
foreach {clock count} [list clk [expr {$chain_count - $pclk_chains}] pclk $pclk_chains] {
    if {![dict exists $units $clock]} {
        error "scan stitch: no scan flip-flops on $clock"
    }
    set entries [dict get $units $clock]
    set keyed {}
    foreach entry $entries {
        lassign $entry x y domain unit
        set row [expr {$y / $band}]
        lappend keyed [list [expr {[lindex $domain 1] eq "fall" ? 0 : 1}] $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    set total 0
    foreach item $ordered {
        incr total [llength [lindex $item 3]]
    }
    set chain $first_chain
    set filled 0
    foreach item $ordered {
        set unit [lindex $item 3]
        set share [expr {double($total) * ($chain - $first_chain + 1) / $count}]
        if {$filled >= $share && $chain < $first_chain + $count - 1} {
            incr chain
        }
        dict lappend chains $chain {*}$unit
        incr filled [llength $unit]
    }
    incr first_chain $count
}

# enable, then the links from scan_in through the chain to scan_out
set enable [::scan_input_net $block scan_en]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
        error "scan stitch: chain $chain is empty"
    }
    set previous [::scan_input_net $block "scan_in\[$chain\]"]
    set index 0
    foreach name [dict get $chains $chain] {
        set inst [dict get $scan_flops $name]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
            $q connect $previous
        }
        incr index
    }

    # scan_out is tied low in the netlist, through a port buffer or not
    set bterm [::scan_port_net $block "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
    } else {
        $bterm disconnect
        $bterm connect $previous
    }
    dict set lengths $chain [llength [dict get $chains $chain]]
}
::scan_remove_idle_ties $block

utl::report "scan stitch: [dict size $scan_flops] scan flip-flops in $chain_count chains, $stages synchronizer stages kept with their followers"
dict for {chain length} $lengths {
    utl::report "scan stitch: chain $chain holds $length flip-flops"
}
