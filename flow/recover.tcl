# Power and area recovery

# Name a master's Vt flavour from its suffix
proc cell_vt {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        return [dict get $::vt_names $flavour]
    }
    return other
}

# Sort a cell into a class
# Tap, fill and decap cells are physical and count nowhere. A cell on a
# clock net is a clock cell whatever its function.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
            return clock
        }
    }
    if {[regexp {^ICG} $name]} {
        return clock
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        return sequential
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return buffer
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    return logic
}

# Report cell counts by class and Vt, area, timing and leakage
# Each corner's power report takes over a minute on this design, so the
# routed ECO asks for SS only.
proc report_cells {stage {power_corners {SS FF}}} {
    set counts {}
    set area 0.0
    set total 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set class [cell_class $inst]
        if {$class eq "physical" || $class eq "macro"} continue
        set master [$inst getMaster]
        dict incr counts "$class [cell_vt $master]"
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr total
    }
    puts [format "%s: %d standard cells without tap, fill and decap, %.1f um2" $stage $total $area]
    foreach class {logic buffer sequential clock tie} {
        set line [format "%s:   %-10s" $stage $class]
        foreach vt {LVT RVT SLVT} {
            set count [expr {[dict exists $counts "$class $vt"] ? [dict get $counts "$class $vt"] : 0}]
            append line [format " %s %6d" $vt $count]
        }
        puts $line
    }
    report_corners $stage
    foreach corner $power_corners {
        utl::redirectStringBegin
        report_power -scene $corner
        set text [utl::redirectStringEnd]
        if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage power]} {
            puts "$stage: no power report at $corner"
            exit 1
        }
        puts [format "%s: %s leakage %.3f mW of %.1f mW at default activity" $stage $corner \
            [expr {$leakage * 1e3}] [expr {$power * 1e3}]]
    }
}

# Worst slack through a cell's outputs
proc output_slack {inst side} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst hold slack of a mode at both corners
# The session stands in functional mode before and after.
proc hold_worst {mode} {
    if {$mode ne "func"} {
        read_sdc $::root_dir/constraints/$mode.sdc
    }
    set worst [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
    if {$mode ne "func"} {
        read_sdc $::root_dir/constraints/func.sdc
    }
    return $worst
}

# Pins over their slew limit at any corner
proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Move logic and buffers to slower Vt where the slack allows
# Only the master changes, within the same footprint, so routed wires stay
# valid. A cell goes SLVT to RVT or LVT to RVT with 2 x guard of setup slack
# through it, SLVT to LVT with 1 x guard. Every moved cell on a path under a
# floor then goes back, and the check repeats until both floors hold. A
# floor above the design's slack as it stands drops to that slack. A slower
# cell only delays the paths through it, so shift mode, whose hold paths are
# the scan hops, is judged once at the end, and every move is undone if it
# lost hold there.
proc recover_vt {stage setup_floor hold_floor guard} {
    set shift_floor [expr {min($hold_floor, [hold_worst shift])}]
    set setup_floor [expr {min($setup_floor, [sta::worst_slack -corner SS -max])}]
    set hold_floor [expr {min($hold_floor, [hold_worst func])}]
    puts [format "%s: floors %.1f ps setup at SS, %.1f ps hold, %.1f ps hold in shift mode" $stage \
        $setup_floor $hold_floor $shift_floor]

    # Pick every move on the timing as it stands, then make them all
    # A query after a move would time the design again.
    set moves {}
    set considered 0
    foreach inst [[ord::get_db_block] getInsts] {
        set class [cell_class $inst]
        if {$class ne "logic" && $class ne "buffer"} continue
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour]} continue
        incr considered
        set slack [output_slack $inst max]
        if {$slack > $setup_floor + 2 * $guard} {
            set target R
        } elseif {$flavour eq "SL" && $slack > $setup_floor + $guard} {
            set target L
        } else {
            continue
        }
        set new_master [[ord::get_db] findMaster $base$target]
        if {$new_master ne "NULL"} {
            lappend moves $inst $master $new_master
        }
    }
    set swapped {}
    foreach {inst master new_master} $moves {
        $inst swapMaster $new_master
        dict set swapped [$inst getName] [list $inst $master]
    }
    puts "$stage: [dict size $swapped] of $considered logic cells and buffers at SLVT or LVT moved to a slower Vt"

    # Undo the moves on paths under a floor
    for {set pass 1} {$pass <= 20} {incr pass} {
        set setup [sta::worst_slack -corner SS -max]
        set hold [hold_worst func]
        puts [format "%s: pass %d, SS setup worst %.1f ps, hold worst %.1f ps" $stage $pass $setup $hold]
        if {$setup >= $setup_floor && $hold >= $hold_floor} break
        set back {}
        dict for {name entry} $swapped {
            lassign $entry inst master
            if {[output_slack $inst max] < $setup_floor || [output_slack $inst min] < $hold_floor} {
                lappend back $name
            }
        }
        foreach name $back {
            lassign [dict get $swapped $name] inst master
            $inst swapMaster $master
            dict unset swapped $name
        }
        set undone [llength $back]
        puts "$stage: $undone cells back to their Vt"
        if {$undone == 0} break
    }
    if {$setup < $setup_floor || $hold < $hold_floor} {
        puts "$stage: a floor is still missed, every move undone"
        set failed 1
    } else {
        set shift [hold_worst shift]
        puts [format "%s: shift mode hold worst %.1f ps" $stage $shift]
        set failed [expr {$shift < $shift_floor}]
        if {$failed} {
            puts "$stage: shift mode lost hold, every move undone"
        }
    }
    # Undo the moves that drive a pin over its slew limit
    # A slower cell also drives a slower edge: on run 32's final database
    # sign-off found 52 pins over 320 ps at SS after the recovery.
    if {!$failed} {
        for {set pass 1} {$pass <= 5} {incr pass} {
            set back {}
            foreach pin [slew_violators] {
                foreach driver [get_pins -quiet -filter "direction == output" -of_objects [get_nets -quiet -of_objects [get_pins $pin]]] {
                    set name [get_full_name [get_cells -of_objects $driver]]
                    if {[dict exists $swapped $name]} {
                        lappend back $name
                    }
                }
            }
            set back [lsort -unique $back]
            puts "$stage: slew pass $pass, [llength $back] moves undone"
            if {[llength $back] == 0} break
            foreach name $back {
                lassign [dict get $swapped $name] inst master
                $inst swapMaster $master
                dict unset swapped $name
            }
        }
        set over [llength [slew_violators]]
        puts "$stage: $over pins over their slew limit"
        set failed [expr {$over > 0}]
    }
    if {$failed} {
        dict for {name entry} $swapped {
            lassign $entry inst master
            $inst swapMaster $master
        }
        set swapped {}
    }
    puts "$stage: [dict size $swapped] cells kept at a slower Vt"
    return [dict size $swapped]
}
