# the spares moved and locked by release 1.2's revision script
source [file join [file dirname [info script]] strip_spares.tcl]

# spares rewired into the capture controller
set plan $::env(STRIP_CHANGE_PLAN)
if {$plan eq "" || ![file readable $plan]} {
    error "no plan of the change in STRIP_CHANGE_PLAN"
}
set used [lsort -unique [exec python3 -c {
import json
import sys
print(" ".join(gate["spare"] for gate in json.load(open(sys.argv[1]))["gates"]))
} $plan]]
if {[llength $used] == 0} {
    error "no used spares in $plan"
}

# release 1.3's base lists its cells in another order than release 1.2's, and the script above moves the
# spares of the ceded rows one by one in that order, so some take other free sites than in release 1.2's
# revision. Every unused spare therefore takes its site from that revision's floorplan.
set reference $::env(RESULTS_DIR)/../strip_spares/2_floorplan.def
if {![file readable $reference]} {
    error "no floorplan of release 1.2's revision at $reference"
}
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set sites {}
set stream [open $reference]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*- (spare_\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name x y orient]} {
        dict set sites $name [list $x $y [dict get $orients $orient]]
    }
}
close $stream

set kept 0
set aligned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || $name in $used} {
        continue
    }
    if {![dict exists $sites $name]} {
        error "spare $name is not placed in release 1.2's revision"
    }
    lassign [dict get $sites $name] x y orient
    if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} {
        incr kept
        continue
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr aligned
}
puts "unused spares at release 1.2's revision sites: $kept as moved here, $aligned set to that revision's"

# the used spares are logic of the capture controller since release 1.3, so they are left unplaced and placed
# with it; held at their cluster sites they would pull its nets to wherever the clusters stood
set released 0
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name in the layout"
    }
    $inst setPlacementStatus NONE
    incr released
}
puts "used spares released for placement: $released"
puts "unused spares locked: [expr {$fixed - $released}]"

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
