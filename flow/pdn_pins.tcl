# supply pins only where a met4 or met5 strap meets the block edge, notch edges included
set block [ord::get_db_block]

# the obstructions that kept the grid's met4 off the slivers above flush srams go
foreach obstruction $::grid_blockages {
    odb::dbObstruction_destroy $obstruction
}
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(80.0 * $units)}]
set length [expr {round(2.0 * $units)}]

set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set edges {}
for {set index 0} {$index < [llength $points]} {incr index} {
    set first [lindex $points $index]
    set second [lindex $points [expr {($index + 1) % [llength $points]}]]
    lappend edges [list {*}$first {*}$second]
}

proc ::pdn_extend {swire layer x0 y0 x1 y1} {
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
}

proc ::pdn_pin_box {bterm layer x0 y0 x1 y1} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

set counts {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply pins: no net $name"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {met4 met5}} {
                lappend boxes [list $swire $wire]
            }
        }
    }
    set made 0
    foreach item $boxes {
        lassign $item swire wire
        set layer [$wire getTechLayer]
        set x0 [$wire xMin]
        set y0 [$wire yMin]
        set x1 [$wire xMax]
        set y1 [$wire yMax]
        set across [expr {[$wire getDX] > [$wire getDY]}]
        foreach edge $edges {
            lassign $edge ex0 ey0 ex1 ey1
            if {$across && $ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
                if {$x0 >= $ex0 && $x0 - $ex0 <= $reach} {
                    ::pdn_extend $swire $layer $ex0 $y0 $x0 $y1
                    ::pdn_pin_box $bterm $layer $ex0 $y0 [expr {$ex0 + $length}] $y1
                    incr made
                } elseif {$x1 <= $ex0 && $ex0 - $x1 <= $reach} {
                    ::pdn_extend $swire $layer $x1 $y0 $ex0 $y1
                    ::pdn_pin_box $bterm $layer [expr {$ex0 - $length}] $y0 $ex0 $y1
                    incr made
                }
            } elseif {!$across && $ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
                if {$y0 >= $ey0 && $y0 - $ey0 <= $reach} {
                    ::pdn_extend $swire $layer $x0 $ey0 $x1 $y0
                    ::pdn_pin_box $bterm $layer $x0 $ey0 $x1 [expr {$ey0 + $length}]
                    incr made
                } elseif {$y1 <= $ey0 && $ey0 - $y1 <= $reach} {
                    ::pdn_extend $swire $layer $x0 $y1 $x1 $ey0
                    ::pdn_pin_box $bterm $layer $x0 [expr {$ey0 - $length}] $x1 $ey0
                    incr made
                }
            }
        }
    }
    if {$made == 0} {
        error "supply pins: no strap of $name meets the block edge"
    }
    dict set counts $name $made
}
utl::report "supply pins: VDD [dict get $counts VDD], VSS [dict get $counts VSS] at the block edge"
