source $::env(SCRIPTS_DIR)/load.tcl

# the spares keep their places in the revision; those that stood in the ceded rows, which the revision's
# floorplan left unplaced, move to the nearest free sites below the new edge and are fixed there, by script,
# since the legalizer would place every other cell too
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]

# the revision's new top row takes the taps of the ceded row above it, which can stand on a spare: such a
# spare moves as well
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAP_STRIP_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $taps [$box yMin]]} {
        continue
    }
    foreach interval [dict get $taps [$box yMin]] {
        lassign $interval start end
        if {[$box xMin] < $end && [$box xMax] > $start} {
            puts "[$inst getName] stands on a tap of the new top row"
            $inst setPlacementStatus NONE
            break
        }
    }
}

# rows of the revision and the sites that placed cells take in them; the other cells are not placed yet
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# each spare of the ceded rows takes the nearest free run of sites below the new edge, a tie cell with a free
# site on either side
proc free_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set pad [expr {[string match *conb* [[$inst getMaster] getName]] ? 1 : 0}]
    set best {}
    foreach row $::rows {
        lassign $row row_y row_left row_right orient site
        set row_cost [expr {abs($row_y - $y)}]
        if {$best ne {} && $row_cost >= [lindex $best 0]} {
            continue
        }
        set used [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
        set need [expr {$width + 2 * $pad * $site}]
        for {set position [expr {$row_left + (max(0, $x - $row_left - 200000) / $site) * $site}]} \
            {$position + $need <= $row_right && $position <= $x + 200000} {incr position $site} {
            set clear 1
            foreach interval $used {
                lassign $interval start end
                if {$position < $end && $position + $need > $start} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set cost [expr {$row_cost + abs($position - $x)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y [expr {$position + $pad * $site}] $orient]
                }
            }
        }
    }
    if {$best eq {}} {
        error "no free sites for [$inst getName]"
    }
    lassign $best cost row_y position orient
    $inst setOrient $orient
    $inst setLocation $position $row_y
    $inst setPlacementStatus LOCKED
    dict lappend ::taken $row_y [list [expr {$position - $pad * 460}] [expr {$position + $width + $pad * 460}]]
}

set moved 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
        lassign [$inst getLocation] x y
        free_place $inst $x [expr {min($y, $core_top - [[$inst getMaster] getHeight])}]
        puts "[$inst getName] at [lmap value [$inst getLocation] { expr {$value / 1000.0} }]"
        incr moved
    }
}
puts "spares moved from the ceded rows and the taps: $moved"
# locked rather than firm, since the placement stages release every firm cell after the bus registers' turn
set fixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            error "spare [$inst getName] is not fixed"
        }
        incr fixed
    }
}
puts "spares fixed: $fixed"

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
