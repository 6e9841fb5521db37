foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# highlight groups of the viewer
# names give the look of each group at 5 um per pixel, where a cell blends its outline and fill
# groups 9, 10 and 15 are left out, since at that size they look like 6, 1 and 2
array set colour {
    green 0
    yellow 1
    aquamarine 2
    pink 3
    red 4
    dark_green 5
    rust 6
    blue 7
    orange 8
    sea_green 11
    tan 12
    ochre 13
    grey_brown 14
}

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

# unit groups
# the DEF escapes the brackets of a unit name, so each ?? stands for \[ or \]
set unit_colours {red aquamarine grey_brown dark_green rust sea_green ochre blue}
set highlights {}
for {set unit 0} {$unit < $units} {incr unit} {
    set name [lindex $unit_colours [expr {$unit * 8 / $units}]]
    lappend highlights "g_unit??$unit??.*" $colour($name)
}

# front end, bus, engines, capture and store, configuration
# each SRAM takes the colour of the logic that owns it, which tells history from store
foreach {name patterns} {
    tan {u_fe_*}
    yellow {u_freq_bus.*}
    green {u_corr* u_hist*}
    orange {u_cap_ctrl.* u_pkt_store.* u_store*}
    pink {u_apb_bridge.* u_regfile.*}
} {
    foreach pattern $patterns {
        lappend highlights $pattern $colour($name)
    }
}

# drawing needs the viewer, which runs this procedure and closes
proc picture_draw {highlights} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach layer {met4 met5 via3 via4} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach {pattern group} $highlights {
        if {[select -type Inst -name $pattern -highlight $group] == 0} {
            error "picture: no instance matches $pattern"
        }
    }

    # cells of a patch, too small to see at this scale, are labelled: one label at the mean place of each cluster of
    # them, named by PICTURE_MARK_NAME, a pattern whose first group gives the label (shortened by PICTURE_MARK_MAP);
    # cells that it names alike form one cluster, and the rest join the cluster within 150 um or take
    # PICTURE_MARK_DEFAULT
    if {[info exists ::env(PICTURE_MARK)]} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set naming [expr {[info exists ::env(PICTURE_MARK_NAME)] ? $::env(PICTURE_MARK_NAME) : {^$}}]
        set clusters {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            set hit 0
            foreach pattern $::env(PICTURE_MARK) {
                if {[string match $pattern $name]} {
                    set hit 1
                }
            }
            if {!$hit} {
                continue
            }
            set label {}
            regexp $naming $name -> label
            if {[info exists ::env(PICTURE_MARK_MAP)]} {
                set label [string map $::env(PICTURE_MARK_MAP) $label]
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set joined 0
            for {set index 0} {$index < [llength $clusters]} {incr index} {
                lassign [lindex $clusters $index] x0 y0 x1 y1 cluster_label
                set near [expr {$x > $x0 - 150 && $x < $x1 + 150 && $y > $y0 - 150 && $y < $y1 + 150}]
                if {$label eq {} ? $near : ($label eq $cluster_label || ($cluster_label eq {} && $near))} {
                    if {$cluster_label eq {}} {
                        set cluster_label $label
                    }
                    lassign [lindex $clusters $index] x0 y0 x1 y1 cluster_label sum_x sum_y count
                    lset clusters $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
                        [expr {max($y1, $y)}] $cluster_label [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend clusters [list $x $y $x $y $label $x $y 1]
            }
        }
        if {[llength $clusters] == 0} {
            error "picture: no instance matches $::env(PICTURE_MARK)"
        }
        foreach cluster $clusters {
            lassign $cluster x0 y0 x1 y1 label sum_x sum_y count
            if {$label eq {} && [info exists ::env(PICTURE_MARK_DEFAULT)]} {
                set label $::env(PICTURE_MARK_DEFAULT)
            }
            if {$label eq {}} {
                error "picture: a cluster at [format {%.0f %.0f} $x0 $y0] um has no name"
            }
            gui::add_label [expr {$sum_x / $count}] [expr {$sum_y / $count}] $label center white \
                [expr {[info exists ::env(PICTURE_MARK_SIZE)] ? $::env(PICTURE_MARK_SIZE) : 12}]
        }
    }

    # wires of the nets that PICTURE_NETS lists, one name a line
    if {[info exists ::env(PICTURE_NETS)]} {
        foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
            # a DEF name escapes its brackets, which a pattern takes as any character
            if {[select -type Net -name [string map {\\\[ ?? \\\] ??} $name] -highlight $::colour(aquamarine)] == 0} {
                error "picture: no net $name"
            }
        }
    }

    # a window of PICTURE_AREA, x0 y0 x1 y1 in um, or the whole die
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    } else {
        gui::fit
        save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    }
}

gui::show [list picture_draw $highlights] false
