# met1 stubs on cell outputs: a li1 to met1 contact on the output pin at a met1 track, and a short wire along the
# track, placed where it keeps met1 spacing to every routed shape, to the rails and to the stubs drawn before it

set stub_bin 10000
set stub_spacing 140
set stub_width 140
# met1 of the contact, from the technology's L1M1_PR
set stub_pad_x 145
set stub_pad_y 115

proc stub_bins {box margin} {
    set bins {}
    for {set bx [expr {([lindex $box 0] - $margin) / $::stub_bin}]} {$bx <= ([lindex $box 2] + $margin) / $::stub_bin} {incr bx} {
        for {set by [expr {([lindex $box 1] - $margin) / $::stub_bin}]} {$by <= ([lindex $box 3] + $margin) / $::stub_bin} {incr by} {
            lappend bins $bx,$by
        }
    }
    return $bins
}

proc add_obstacle {box} {
    foreach key [stub_bins $box 0] {
        if {[info exists ::stub_area($key)]} {
            lappend ::stub_obstacles($key) $box
        }
    }
}

proc via_touches_met1 {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    if {$via eq "NULL"} {
        return 1
    }
    expr {[[$via getBottomLayer] getName] eq "met1" || [[$via getTopLayer] getName] eq "met1"}
}

# met1 of every routed net in the given areas: segments as drawn, vias by their whole box
proc collect_met1 {areas} {
    array unset ::stub_area
    array unset ::stub_obstacles
    foreach area $areas {
        foreach key [stub_bins $area 2000] {
            set ::stub_area($key) 1
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set count 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$wire getBBox]
        set near 0
        foreach key [stub_bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0] {
            if {[info exists ::stub_area($key)]} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                if {![via_touches_met1 $shape]} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne "met1"} {
                continue
            }
            add_obstacle [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            incr count
        }
    }
    return $count
}

proc stub_clear {boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set grown [list [expr {$x0 - $::stub_spacing}] [expr {$y0 - $::stub_spacing}] \
            [expr {$x1 + $::stub_spacing}] [expr {$y1 + $::stub_spacing}]]
        foreach key [stub_bins $grown 0] {
            if {![info exists ::stub_obstacles($key)]} {
                continue
            }
            foreach other $::stub_obstacles($key) {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < [lindex $grown 2] && $ox1 > [lindex $grown 0] && $oy0 < [lindex $grown 3] && $oy1 > [lindex $grown 1]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# the contact's met1 and the wire, along the track (h) or across it (v); each option keeps met1's minimum area
proc stub_boxes {x y direction length} {
    set half [expr {$::stub_width / 2}]
    set pad [list [expr {$x - $::stub_pad_x}] [expr {$y - $::stub_pad_y}] [expr {$x + $::stub_pad_x}] [expr {$y + $::stub_pad_y}]]
    if {$direction eq "h"} {
        set end [expr {$x + $length}]
        return [list $pad [list [expr {min($x, $end) - $half}] [expr {$y - $half}] [expr {max($x, $end) + $half}] [expr {$y + $half}]]]
    }
    set end [expr {$y + $length}]
    list $pad [list [expr {$x - $half}] [expr {min($y, $end) - $half}] [expr {$x + $half}] [expr {max($y, $end) + $half}]]
}
# across the track first, in the output's own column, since a wire along the track over the cell shut the access
# to the input of an inverter
set stub_options {v 250 v -250 v 200 v -200 h 400 h -400 h 300 h -300 h 250 h -250}

# a master's pins of one direction as li1 rectangles at a place, for the rows' orientations N (R0) and FS (MX)
proc pin_rects {master x y orient {direction OUTPUT}} {
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne $direction || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set rects {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} {
                    continue
                }
                switch $orient {
                    R0 { lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] }
                    MX { lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]] }
                    default { error "[$master getName]: orientation $orient" }
                }
            }
        }
        lappend pins [$mterm getName] $rects
    }
    return $pins
}

# the first stub that keeps clear: contact on a met1 track inside a pin rectangle, then the options in turn
# a wire may not pass over the cell's inputs or leave the cell, whose neighbours' pins it could shut in
proc stub_find {rects row_y height keepouts cell_x0 cell_x1} {
    set low [expr {$row_y + 240 + $::stub_spacing + $::stub_pad_y}]
    set high [expr {$row_y + $height - 240 - $::stub_spacing - $::stub_pad_y}]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set first [expr {$::track_start + $::track_pitch * int(ceil(double(max($y0 + 85, $low) - $::track_start) / $::track_pitch))}]
        for {set y $first} {$y <= min($y1 - 85, $high)} {incr y $::track_pitch} {
            set centre [expr {(($x0 + $x1) / 2 / 5) * 5}]
            set xs [list $centre]
            for {set step 50} {$centre - $step >= $x0 + 85 || $centre + $step <= $x1 - 85} {incr step 50} {
                if {$centre - $step >= $x0 + 85} { lappend xs [expr {$centre - $step}] }
                if {$centre + $step <= $x1 - 85} { lappend xs [expr {$centre + $step}] }
            }
            foreach x $xs {
                foreach {direction length} $::stub_options {
                    set boxes [stub_boxes $x $y $direction $length]
                    lassign [lindex $boxes 1] wx0 wy0 wx1 wy1
                    if {$wy0 < $row_y + 240 + $::stub_spacing || $wy1 > $row_y + $height - 240 - $::stub_spacing} {
                        continue
                    }
                    if {$wx0 < $cell_x0 || $wx1 > $cell_x1} {
                        continue
                    }
                    set blocked 0
                    set margin [expr {$direction eq "h" ? 300 : 0}]
                    foreach keepout $keepouts {
                        lassign $keepout kx0 kx1
                        if {$wx0 < $kx1 + $margin && $wx1 > $kx0 - $margin} {
                            set blocked 1
                        }
                    }
                    if {!$blocked && [stub_clear $boxes]} {
                        return [list $x $y $direction $length $boxes]
                    }
                }
            }
        }
    }
    return {}
}

# the inputs' columns: a wire across the track keeps out of them, and one along the track keeps a contact and
# its spacing away
proc input_keepouts {master x y orient} {
    set keepouts {}
    foreach {pin rects} [pin_rects $master $x $y $orient INPUT] {
        foreach rect $rects {
            lappend keepouts [list [lindex $rect 0] [lindex $rect 2]]
        }
    }
    return $keepouts
}

# room for a stub on every output of a master at a place
proc stubs_fit {master x y orient} {
    set keepouts [input_keepouts $master $x $y $orient]
    set right [expr {$x + [$master getWidth]}]
    foreach {pin rects} [pin_rects $master $x $y $orient] {
        if {[stub_find $rects $y [$master getHeight] $keepouts $x $right] eq {}} {
            return 0
        }
    }
    return 1
}

proc stub_setup {} {
    set tech [[ord::get_db] getTech]
    set ::stub_met1 [$tech findLayer met1]
    set ::stub_contact [$tech findVia L1M1_PR]
    set tracks [lsort -integer -unique [[$::block findTrackGrid [$tech findLayer met1]] getGridY]]
    set ::track_start [lindex $tracks 0]
    set ::track_pitch [expr {[lindex $tracks 1] - $::track_start}]
    set ::stub_kinds {}
}

# stubs on every output of a placed cell, each a wire of the output's own net
proc draw_stubs {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set keepouts [input_keepouts $master $x $y [$inst getOrient]]
    foreach {pin rects} [pin_rects $master $x $y [$inst getOrient]] {
        set found [stub_find $rects $y [$master getHeight] $keepouts $x [expr {$x + [$master getWidth]}]]
        if {$found eq {}} {
            error "no room for the stub of [$inst getName]/$pin"
        }
        lassign $found sx sy direction length boxes
        set net [[$inst findITerm $pin] getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            set wire [odb::dbWire_create $net]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        # the path runs on met1 from the stub's end to the contact, which steps down to the pin, as the router writes it
        $encoder newPath $::stub_met1 ROUTED
        if {$direction eq "h"} {
            $encoder addPoint [expr {$sx + $length}] $sy
        } else {
            $encoder addPoint $sx [expr {$sy + $length}]
        }
        $encoder addPoint $sx $sy
        $encoder addTechVia $::stub_contact
        $encoder end
        foreach box $boxes {
            add_obstacle $box
        }
        dict incr ::stub_kinds $direction[expr {abs($length)}]
    }
}
