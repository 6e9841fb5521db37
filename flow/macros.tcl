# macro places and channel mouths come from the floorplan script
source $::env(FLOORPLAN_DIR)/macros.tcl

set block [ord::get_db_block]
set unplaced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    $inst setPlacementStatus FIRM
}
if {[llength $unplaced] > 0} {
    error "macro placement: no place for $unplaced"
}

source $::env(FLOORPLAN_DIR)/blockages.tcl
