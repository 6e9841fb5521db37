# rows under a hard blockage (the sliver above a flush sram) are cut around it, so that no tap stands there
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} {
        continue
    }
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin] || [$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] x y
        set count [$row getSiteCount]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        # sites wholly west of the blockage, and those wholly east of it
        set west [expr {([$area xMin] - $x) / $pitch}]
        set east_first [expr {([$area xMax] - $x + $pitch - 1) / $pitch}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $west $pitch
        }
        if {$east_first < $count} {
            odb::dbRow_create $block ${name}_e $site [expr {$x + $east_first * $pitch}] $y $orient $direction \
                [expr {$count - $east_first}] $pitch
        }
    }
}

# rows keep clear of the srams, so that every pin edge has a routing gap
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)
