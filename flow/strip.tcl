source $::env(SCRIPTS_DIR)/load.tcl

# the base's final database (or the stage that STRIP_SOURCE names), under the constraints of its floorplan
load_design ../$::env(STRIP_SOURCE).odb ../base/2_floorplan.sdc
source $::env(STRIP_OUTLINE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($strip_height * $dbu)}]
set die_top [[$block getDieArea] yMax]
set core_top [expr {[[$block getCoreArea] yMax] - $strip}]
puts "strip: $strip_rows rows, $strip_height um, new core top [expr {double($core_top) / $dbu}] um"

# strap lines of the base that stay below the new edge, checked against the new grid
# the macros move, so a strap's pieces between them can differ, but not its line
proc straps {top} {
    set found {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ni {met4 met5}} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer eq "met4"} {
                    lappend found [list $name met4 [$wire xMin] [$wire xMax]]
                } elseif {[$wire yMax] <= $top} {
                    lappend found [list $name met5 [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    return [lsort -unique $found]
}
set base_straps [straps $core_top]

# supply pin shapes of the base, with those at the north edge where the strip puts them
proc supply_pins {} {
    set found {}
    foreach name {VDD VSS} {
        foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $found]
}
set base_pins {}
foreach pin [supply_pins] {
    lassign $pin name layer x0 y0 x1 y1
    if {$y1 == $die_top} {
        set pin [list $name $layer $x0 [expr {$y0 - $strip}] $x1 [expr {$y1 - $strip}]]
    }
    lappend base_pins $pin
}

# rows of the base below the new edge, which the revision keeps
set base_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $core_top} {
        lappend base_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
            [$row getSiteCount] [$row getSpacing]]
    }
}

# the revision's floorplan either keeps every macro in place, and with them the base's rows and taps,
# or moves some, and then gets rows and taps of its own
set macros_kept 1
set planned [open $::env(FLOORPLAN_DIR)/macros.tcl]
foreach line [split [read $planned] "\n"] {
    if {![regexp {place_macro -macro_name \{(\S+)\} -location \{(\S+) (\S+)\} -orientation (\S+)} $line -> name x y orient]} {
        continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu) || [$inst getOrient] ne $orient} {
        set macros_kept 0
    }
}
close $planned
puts "macros kept in place: $macros_kept"

# entries of the first list that the second lacks
proc lacking {first second} {
    set found {}
    foreach item $first {
        if {$item ni $second} {
            lappend found $item
        }
    }
    return $found
}

# fill, every wire, the grid and the clock tree go
# the tree is built again after placement, from buffers as before
remove_fillers
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

set tree {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
        lappend tree $inst
    }
}
foreach inst $tree {
    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output ne "NULL"} {
        foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $input
            }
        }
        if {[llength [$output getBTerms]] > 0} {
            error "the clock tree drives the port of [$output getName]"
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
puts "clock tree cells removed: [llength $tree]"

if {$macros_kept} {
    # outline and tracks of the revision, with the base's rows below the new edge
    initialize_floorplan -die_area $strip_die -core_area $strip_core -site $::env(PLACE_SITE)
    source $::env(PLATFORM_DIR)/make_tracks.tcl
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    foreach row $base_rows {
        odb::dbRow_create $block {*}$row
    }
    puts "rows kept from the base: [llength $base_rows]"
} else {
    # every standard cell leaves its place, the taps go with the rows they stood in, and the macros are freed
    set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set taps 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            $inst setPlacementStatus PLACED
            continue
        }
        if {[$inst getMaster] eq $tap_master} {
            odb::dbInst_destroy $inst
            incr taps
        } else {
            $inst setPlacementStatus NONE
        }
    }
    puts "taps of the base removed: $taps"

    # outline, tracks and rows of the revision, its macro places and the taps of its rows
    initialize_floorplan -die_area $strip_die -core_area $strip_core -site $::env(PLACE_SITE)
    source $::env(PLATFORM_DIR)/make_tracks.tcl
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    source $::env(MACRO_PLACEMENT_TCL)
    source $::env(TAPCELL_TCL)
}

# the detailed router left its gcell grid of the base's outline in the database, which global routing would take
set gcells [$block getGCellGrid]
if {$gcells ne "NULL"} {
    $gcells resetGrid
}

# north pins move down with the edge and keep their x, layer and order
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} {
            error "pin [$bterm getName] has [llength $boxes] shapes"
        }
        set box [lindex $boxes 0]
        if {[$box yMax] != $die_top} {
            continue
        }
        set status [$bpin getPlacementStatus]
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [expr {[$box yMax] - $strip}]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$shape
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "north pins moved: $moved"

if {$macros_kept} {
    # taps of the ceded rows go, and the cells there leave their places
    # the taps alternate between rows, so the new top row also takes the taps of the ceded row above it,
    # or cells at its ends would stand over 15 um from a tap
    set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ceded_taps {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE" || [[$inst getBBox] yMax] <= $core_top} {
            continue
        }
        if {[$inst getMaster] eq $tap_master} {
            if {[lindex [$inst getLocation] 1] == $core_top} {
                lappend ceded_taps [lindex [$inst getLocation] 0]
            }
            odb::dbInst_destroy $inst
        } else {
            $inst setPlacementStatus NONE
            incr unplaced
        }
    }
    set top_orient ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] == $core_top} {
            set top_orient [$row getOrient]
        }
    }
    set added 0
    foreach x $ceded_taps {
        set tap [odb::dbInst_create $block $tap_master TAP_STRIP_$added]
        $tap setOrient $top_orient
        $tap setLocation $x [expr {$core_top - $row_height}]
        $tap setPlacementStatus LOCKED
        incr added
    }
    puts "cells of the ceded rows to place again: $unplaced, taps added to the new top row: $added"
}

# the grid again, by the base's own scripts
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

set strip_straps [straps $core_top]
# every strap line of the base stays; the grid builder may add a strap in a channel that the macros' new
# places leave without one, as long as it adds no supply pin
set missing [lacking $base_straps $strip_straps]
set added [lacking $strip_straps $base_straps]
set new_pins [lacking [supply_pins] $base_pins]
if {[llength $missing] > 0 || [llength $new_pins] > 0} {
    error "straps differ from the base below the new edge: missing $missing, new supply pins $new_pins"
}
puts "straps added by the grid builder in channels: [llength $added] $added"
puts "straps as in the base below the new edge: [llength $strip_straps]"

if {$macros_kept} {
    # the placement caps and soft blockages of the base's floorplan, which its placement stages release
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    source $::env(FLOORPLAN_DIR)/blockages.tcl
}

# the repair buffers of the base go, as the placement stages buffer anew
# placed again from their base places instead, the cells left global route four to eight times as many
# edges short of free tracks
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(rebuffer|load_slew|max_cap|wire|split)} [$inst getName]]} {
        lappend buffers $inst
    }
}
puts "repair buffers offered for removal: [llength $buffers]"

# an empty list would take out every buffer
if {[llength $buffers] > 0} {
    remove_buffers $buffers
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
        incr unplaced
    }
}
puts "cells to place: $unplaced"

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
