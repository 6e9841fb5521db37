foreach lef $::env(PIN_ACCESS_LEFS) {
    read_lef $lef
}
read_lef $::env(PIN_ACCESS_ABSTRACT)
set start [clock seconds]

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set report $::env(PIN_ACCESS_REPORT)
set drc $::env(PIN_ACCESS_DRC)
file delete -force $report $drc

set master {}
foreach candidate [[lindex [$db getLibs] end] getMasters] {
    if {[$candidate getType] eq "BLOCK"} {
        lappend master $candidate
    }
}
if {[llength $master] != 1} {
    error "expected one block in $::env(PIN_ACCESS_ABSTRACT), found [llength $master]"
}
set name [$master getName]

# the block sits on a whole period of every layer's tracks, so that its pins stay on the top's tracks
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set period 1
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        foreach pitch [list [$layer getPitchX] [$layer getPitchY]] {
            set period [expr {$period / [gcd $period $pitch] * $pitch}]
        }
    }
}
set margin [expr {round($::env(PIN_ACCESS_MARGIN) * $dbu)}]
set margin [expr {(($margin + $period - 1) / $period) * $period}]

# top with the block placed as a macro
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${name}_top]
set die_x [expr {[$master getWidth] + 2 * $margin}]
set die_y [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
make_tracks

set inst [odb::dbInst_create $block $master u_$name]
$inst setOrigin $margin $margin
# FIRM is written to DEF as FIXED
$inst setPlacementStatus FIRM

# a point counts as inside the block where any of its obstructions covers it
proc inside {x y} {
    foreach box [$::master getObstructions] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# one top pin for each signal pin, of the same shape, on the die edge that the pin faces and on its track
set probe $dbu
set edges {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$mterm getName]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    set xc [expr {($x0 + $x1) / 2}]
    set yc [expr {($y0 + $y1) / 2}]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set edge {}
    foreach {side x y} [list east [expr {$x1 + $probe}] $yc west [expr {$x0 - $probe}] $yc \
                         north $xc [expr {$y1 + $probe}] south $xc [expr {$y0 - $probe}]] {
        if {![inside $x $y]} {
            lappend edge $side
        }
    }
    if {[llength $edge] != 1} {
        error "pin $pin on $layer faces [llength $edge] edges"
    }
    switch $edge {
        east  { set box [list [expr {$die_x - $width}] [expr {$margin + $y0}] $die_x [expr {$margin + $y1}]] }
        west  { set box [list 0 [expr {$margin + $y0}] $width [expr {$margin + $y1}]] }
        north { set box [list [expr {$margin + $x0}] [expr {$die_y - $height}] [expr {$margin + $x1}] $die_y] }
        south { set box [list [expr {$margin + $x0}] 0 [expr {$margin + $x1}] $height] }
    }

    set net [odb::dbNet_create $block $pin]
    set bterm [odb::dbBTerm_create $net $pin]
    $bterm setIoType [$mterm getIoType]
    [$inst findITerm $pin] connect $net
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$shape getTechLayer] {*}$box
    $bpin setPlacementStatus PLACED
    dict incr edges $edge
}
puts "top pins by edge: $edges"

# routing as the chip would, around the block and into its pins
set_routing_layers -signal met1-met5
set_global_routing_layer_adjustment met1-met5 0.2
set failure {}
if {[catch {global_route -verbose} message]} {
    set failure "global route: $message"
} elseif {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
    set failure "detailed route: $message"
}
set seconds [expr {[clock seconds] - $start}]
write_db [file rootname $report].odb

# violations by the router's count and by its report
set violations "not counted"
set listed "not counted"
if {$failure eq "" && ![file exists $drc]} {
    set failure "no violation report $drc"
} elseif {$failure eq ""} {
    set violations [detailed_route_num_drvs]
    set file [open $drc]
    set listed [regexp -all -line {^violation type:} [read $file]]
    close $file
}

# a net counts as routed when its wire joins the top pin to the block pin, where a cut joins the metals
# on either side of it
set joined {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        foreach metal [list [$layer getLowerLayer] [$layer getUpperLayer]] {
            dict lappend joined [$layer getName] [$metal getName]
            dict lappend joined [$metal getName] [$layer getName]
        }
    }
}
proc touch {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
        return 0
    }
    expr {$layer_a eq $layer_b || ([dict exists $::joined $layer_a] && $layer_b in [dict get $::joined $layer_a])}
}
proc box_of {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set unrouted {}
foreach net [$block getNets] {
    set shapes {}
    foreach bpin [[$net get1stBTerm] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_of $box]
        }
    }
    set first [llength $shapes]
    foreach mpin [[[$net get1stITerm] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            lassign [box_of $shape] layer x0 y0 x1 y1
            lappend shapes [list $layer [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    set last [llength $shapes]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set step [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach box [$via getBoxes] {
                        lassign [box_of $box] layer x0 y0 x1 y1
                        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }

    # flood from the top pin over touching shapes
    set reached 0
    set queue $reached
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set here [lindex $shapes $current]
        for {set index 0} {$index < [llength $shapes]} {incr index} {
            if {$index in $reached} {
                continue
            }
            set other [lindex $shapes $index]
            if {[touch $here $other]} {
                lappend reached $index
                lappend queue $index
            }
        }
    }
    set joins 0
    foreach index $reached {
        if {$index >= $first && $index < $last} {
            set joins 1
        }
    }
    if {!$joins} {
        lappend unrouted [$net getName]
    }
}

# summary, and the verdict that make reads
set nets [llength [$block getNets]]
set result [expr {$failure eq "" && $violations == 0 && $listed == 0 && [llength $unrouted] == 0 ? "pass" : "fail"}]
set shown [lrange $unrouted 0 9]
if {[llength $unrouted] > 10} {
    lappend shown "and [expr {[llength $unrouted] - 10}] more"
}
set file [open $report w]
puts $file "abstract: $::env(PIN_ACCESS_ABSTRACT)"
puts $file "top: $name placed at [expr {double($margin) / $dbu}] um on a die of [expr {double($die_x) / $dbu}] x [expr {double($die_y) / $dbu}] um"
puts $file "top pins by edge: $edges"
puts $file "nets: $nets"
puts $file "routed: [expr {$nets - [llength $unrouted]}]"
puts $file "unrouted: [llength $unrouted] $shown"
if {$violations eq "not counted"} {
    puts $file "violations: not counted"
} else {
    puts $file "violations: $violations by the router, $listed in its report"
}
puts $file "run time: $seconds s"
if {$failure ne ""} {
    puts $file "failure: [string map {\n { }} $failure]"
}
puts $file "result: $result"
close $file
puts "pin access: $result, violations $violations, [llength $unrouted] of $nets nets unrouted, $seconds s"
if {$result ne "pass"} {
    exit 1
}
