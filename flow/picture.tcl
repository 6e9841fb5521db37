foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# unit u belongs to group u * 8 / units
set units 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_unit\\?\[([0-9]+)\\?\]\.} [$inst getName] -> unit] && $unit >= $units} {
        set units [expr {$unit + 1}]
    }
}
if {$units == 0} {
    error "picture: no channel units in $::env(PICTURE_DEF)"
}

# drawing needs the viewer, which runs this procedure and closes
proc picture_draw {units} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach layer {met4 met5 via3 via4} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    for {set unit 0} {$unit < $units} {incr unit} {
        select -type Inst -name "g_unit??$unit??.*" -highlight [expr {$unit * 8 / $units}]
    }
    select -type Inst -name "u_freq_bus.*"
    select -type Inst -name "u_fe_diff.root_*"
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

gui::show "picture_draw $units" false
