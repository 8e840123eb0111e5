# Pin placement

proc block_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    dict set geometry die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

    # Find the notch, the hard blockage in the northeast corner
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            dict set geometry notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {![dict exists $geometry notch]} {
        error "no notch blockage in the northeast corner"
    }

    # Find the overlap SRAM
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
            set box [$inst getBBox]
            dict set geometry overlap [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $geometry
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc place_block_pins {} {
    set geometry [block_geometry]
    lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $geometry notch] notch_x notch_y
    set height [expr {$die_y1 - $die_y0}]

    # Stream input, clock and reset on the west edge
    set input_low [expr {$die_y0 + 0.2 * $height}]
    set input_high [expr {$die_y0 + 0.5 * $height}]
    set_io_pin_constraint -region left:$input_low-$input_high \
        -pin_names [port_names {clk rst_n s_axis_*}]

    # PCM, status and interrupt on the south edge east of the overlap SRAM
    set south_start [expr {[lindex [dict get $geometry overlap] 2] + 2.0}]
    set_io_pin_constraint -region bottom:$south_start-$die_x1 \
        -pin_names [port_names {m_axis_* status_* irq}]

    # Scan inputs on the north edge of the west arm, scan outputs on the east edge of the south arm
    set_io_pin_constraint -region top:$die_x0-[expr {$notch_x - 2.0}] \
        -pin_names [port_names {scan_in* scan_en scan_mode}]
    set_io_pin_constraint -region right:$die_y0-[expr {$notch_y - 2.0}] \
        -pin_names [port_names {scan_out*}]

    # Keep the notch edges free
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
        -exclude top:$notch_x-$die_x1 -exclude right:$notch_y-$die_y1 \
        -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}
