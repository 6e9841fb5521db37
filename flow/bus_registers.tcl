# the bus registers stay fixed through global placement, so that each unit group gathers round its regional register
source $::env(FLOORPLAN_DIR)/bus_points.tcl

# the flow sources hooks inside a procedure, so what the procedures below share is global
global bus_rows bus_taken bus_dbu bus_half_width
set block [ord::get_db_block]
set bus_dbu [$block getDbUnitsPerMicron]
set bus_half_width [expr {round(30.0 * $bus_dbu)}]

# sites already taken in each row, by taps
set bus_rows {}
set bus_taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend bus_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend bus_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc ::bus_block {registers x y} {
    global bus_rows bus_taken bus_dbu bus_half_width
    set rows $bus_rows
    set dbu $bus_dbu
    set half_width $bus_half_width
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set nearest [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
    set left $registers
    foreach row $nearest {
        if {[llength $left] == 0} {
            break
        }
        lassign $row distance row_y row_left row_right orient site
        set low [expr {max($row_left, $x - $half_width)}]
        set high [expr {min($row_right, $x + $half_width)}]
        set position [expr {$row_left + (($low - $row_left + $site - 1) / $site) * $site}]
        set used [expr {[dict exists $bus_taken $row_y] ? [dict get $bus_taken $row_y] : {}}]
        while {[llength $left] > 0} {
            set inst [lindex $left 0]
            set width [[$inst getMaster] getWidth]
            if {$position + $width > $high} {
                break
            }
            set clear 1
            foreach interval $used {
                lassign $interval start end
                if {$position < $end && $position + $width > $start} {
                    set position [expr {$row_left + (($end - $row_left + $site - 1) / $site) * $site}]
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            $inst setOrient $orient
            $inst setLocation $position $row_y
            $inst setPlacementStatus FIRM
            lappend used [list $position [expr {$position + $width}]]
            set left [lrange $left 1 end]
            incr position $width
        }
        dict set bus_taken $row_y $used
    }
    if {[llength $left] > 0} {
        error "bus registers: no room for [llength $left] registers near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
}

proc ::bus_registers {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "bus registers: nothing matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

::bus_block [::bus_registers $block {^u_fe_diff\.root_}] {*}$bus_root
set group 0
foreach point $bus_groups {
    ::bus_block [::bus_registers $block "^u_freq_bus\\.g_group\\\[$group\\\]\\."] {*}$point
    incr group
}
utl::report "bus registers: bus root and $group regional blocks placed"
