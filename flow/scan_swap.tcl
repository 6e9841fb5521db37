# every plain flip-flop becomes its scan twin under the same name and nets
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set plain [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {__(e?df)} $plain {__s\1}]]
    if {$twin eq "NULL"} {
        error "scan swap: $plain has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "scan swap: $left plain flip-flops remain"
}
utl::report "scan swap: $swapped flip-flops now scan flip-flops"
