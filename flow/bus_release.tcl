# after global placement the bus registers may move and change size like any other cell
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::report "bus registers: $released released"

# the density caps over the cross channels served global placement only
# the legalizer takes any blockage that is not soft as a wall, and taps stand under them
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::report "cross channel density caps: $removed removed"
