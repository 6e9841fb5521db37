read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(HANDOFF_DIR)

# netlists without the cells that have no signal pin (fill, decap, tap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$top.pg.v


# abstract with every used layer closed over the die
set abstract $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# the abstract closes the whole bounding box, notch included
# the converter pins face the notch, so the obstructions follow the die outline instead
set file [open $abstract]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "no obstruction section in $abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [format %g [$block dbuToMicrons $x]] [format %g [$block dbuToMicrons $y]]
}
set obstruction "\n  OBS\n"
foreach {match layer} $layers {
    append obstruction "    LAYER $layer ;\n      POLYGON $outline ;\n"
}
append obstruction "  END\n"
set outlined $::env(HANDOFF_WORK)/outline.lef
set file [open $outlined w]
puts -nonewline $file [string replace $text {*}$span $obstruction]
close $file

# each pin is reached from outside on its own layer: the obstruction is cut from the pin to the edge, wider on
# every side by the layer's spacing to a wide shape, so that a wire landing on the pin keeps its space to it
set die [$block getDieArea]
set clearance {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            dict set clearance [$layer getName] \
              [$block dbuToMicrons [$layer getSpacing [$die dx] [$die dy]]]
        }
    }
}
exec python3 [file dirname [info script]]/abstract_access.py $outlined --output $out/$top.lef \
  --clearance {*}[lmap {layer space} $clearance {string cat $layer = $space}] >@ stdout
