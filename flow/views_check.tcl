proc fail {message} {
    puts "view check failed: $message"
    exit 1
}

set top $::env(DESIGN_TOP)
set handoff $::env(HANDOFF_DIR)

# every view is there and holds something
foreach name $::env(VIEW_FILES) {
    if {![file isfile $handoff/$name] || [file size $handoff/$name] == 0} {
        fail "$name is missing or empty"
    }
}

# the netlist links against the cells of the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(VIEW_CELL_LIB)
foreach macro $::env(MACRO_LIBS) {
    read_liberty $macro
}
read_verilog $handoff/$::env(VIEW_NETLIST)
link_design $top
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    fail "$::env(VIEW_NETLIST) links to no instance"
}
set ports [lmap term [$block getBTerms] {$term getName}]
puts "view check: $::env(VIEW_NETLIST) links, [llength [$block getInsts]] instances, [llength $ports] ports"

# the power-aware netlist ties every supply pin
if {$::env(VIEW_CHECK) eq "supply"} {
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are left open in $::env(VIEW_NETLIST)"
    }
    puts "view check: every supply pin is connected"
    exit 0
}

# parasitics for every net that has a load
# drivers of nets without a load have no wire, so the extraction writes nothing for them
read_spef $handoff/$::env(VIEW_SPEF)
set annotation $::env(HANDOFF_WORK)/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set missing 0
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics for the net of $name"
        incr missing
    }
}
close $file
if {$missing} {
    fail "$missing loaded nets have no parasitics in $::env(VIEW_SPEF)"
}
puts "view check: $::env(VIEW_SPEF) covers every loaded net"

# constraints are read on the netlist and stand alone
foreach name $::env(VIEW_SDCS) {
    set file [open $handoff/$name]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\M} $text]} {
        fail "$name sources another file"
    }
    read_sdc $handoff/$name
    if {![llength [all_clocks]]} {
        fail "$name defines no clock"
    }
    puts "view check: $name reads, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# the abstract has a pin for every port, signals on the pin layers and both supplies
read_lef $handoff/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef holds no macro $top"
}
foreach port $ports {
    set term [$master findMTerm $port]
    if {$term eq "NULL" || ![llength [$term getMPins]]} {
        fail "$top.lef has no pin shape for $port"
    }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [list $::env(IO_PLACER_H) $::env(IO_PLACER_V)]} {
                fail "$top.lef has $port on $layer"
            }
        }
    }
}
set supplies {}
set supply_layers {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict incr supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
if {[llength $supplies] < 2} {
    fail "$top.lef has supply pins [list $supplies] only"
}
puts "view check: $top.lef reads, [$block dbuToMicrons [$master getWidth]] x [$block dbuToMicrons [$master getHeight]] um,\
    [llength [$master getMTerms]] pins, supplies $supplies with shapes on $supply_layers"

# one timing model a corner, with a pin for every port
foreach corner $::env(VIEW_CORNERS) {
    read_liberty $handoff/${top}_$corner.lib
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} {
        fail "${top}_$corner.lib holds no cell $top in library ${top}_$corner"
    }
    set pins [llength [get_lib_pins -quiet ${top}_$corner/$top/*]]
    if {$pins != [llength $ports]} {
        fail "${top}_$corner.lib has $pins pins for [llength $ports] ports"
    }
    puts "view check: ${top}_$corner.lib reads, $pins pins"
}
