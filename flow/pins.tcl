# pin places come from the floorplan script
source $::env(FLOORPLAN_DIR)/pins.tcl

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pin placement: no place for $unplaced"
}
