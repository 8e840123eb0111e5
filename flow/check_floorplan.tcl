# Floorplan and scan check

source [file join [file dirname [info script]] config.tcl]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set misses 0

proc verdict {item ok detail} {
    puts [format "check: %-4s %-34s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Settings
verdict "setting frozen core" [expr {abs($frozen_core_width - 326.430) < 1e-6 && abs($frozen_core_height - 251.100) < 1e-6}] \
    "$frozen_core_width x $frozen_core_height um"
verdict "setting scan chains" [expr {$scan_chains == 16}] "$scan_chains"
verdict "setting top routing layer" [expr {$max_routing_layer eq "M7"}] "$max_routing_layer"

# Utilization of the L at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch_box {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
        set notch_box $box
    }
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$notch_box ne ""} {
    set notch_area [expr {[um [expr {[$core xMax] - [$notch_box xMin]}]] * [um [expr {[$core yMax] - [$notch_box yMin]}]]}]
} else {
    set notch_area 0.0
}
set l_utilization [expr {100.0 * $used / ($core_area - $notch_area)}]
verdict "utilization of the L" [expr {abs($l_utilization - 53.0) <= 2.0}] [format "%.1f%% at the floorplan" $l_utilization]
odb::dbDatabase_destroy $floorplan

# Placed database
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
verdict "outline" [expr {abs($width - 327.51) < 0.001 && abs($height - 252.18) < 0.001}] \
    [format "%.2f x %.2f um" $width $height]

# Notch
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
verdict "notch placement blockage" [expr {$notch ne ""}] [expr {$notch eq "" ? "none" : [format "from (%.2f %.2f)" [um [lindex $notch 0]] [um [lindex $notch 1]]]}]
if {$notch eq ""} {
    puts "check: $misses misses"
    exit 1
}
lassign $notch notch_x notch_y
set quarter [expr {[um [expr {[$die xMax] - $notch_x}]] * [um [expr {[$die yMax] - $notch_y}]] / ($width * $height)}]
verdict "notch is the northeast quarter" [expr {abs($quarter - 0.25) < 0.03}] [format "%.1f%% of the box" [expr {100 * $quarter}]]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
        lappend open_layers [$layer getName]
    }
}
verdict "notch routing obstructions" [expr {[llength $open_layers] == 0}] \
    [expr {[llength $open_layers] ? "open on $open_layers" : "every routing layer"}]

set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        incr rows_in_notch
    }
}
verdict "notch free of rows" [expr {$rows_in_notch == 0}] "$rows_in_notch rows"

set cells_in_notch {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch]} {
        lappend cells_in_notch [$inst getName]
    }
}
verdict "notch free of cells" [expr {[llength $cells_in_notch] == 0}] "[llength $cells_in_notch] cells [lrange $cells_in_notch 0 2]"

set grid_in_notch 0
set wires_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} {
                incr grid_in_notch
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Walk the wire's path points
    # Opcode 4 is a point, 5 a point with an extension, 12 the end.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
            if {$x > [lindex $notch 0] && $y > [lindex $notch 1]} {
                incr wires_in_notch
            }
        }
    }
}
verdict "notch free of grid" [expr {$grid_in_notch == 0}] "$grid_in_notch shapes"
verdict "notch free of wires" [expr {$wires_in_notch == 0}] "$wires_in_notch shapes"

# Macros
proc find_macro {master_name path} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Tell which side of a macro its signal pins are on
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$box xMax]} {
            dict incr sides east
        } elseif {[$pin xMin] == [$box xMin]} {
            dict incr sides west
        } elseif {[$pin yMax] == [$box yMax]} {
            dict incr sides north
        } elseif {[$pin yMin] == [$box yMin]} {
            dict incr sides south
        }
    }
    return [dict keys $sides]
}

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set grid [expr {$grid > 0 ? $grid : 1}]
set row_dbu [expr {round($row_height * $dbu)}]
set m4_tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set track0 [lindex $m4_tracks 0]
set track_dbu [expr {[lindex $m4_tracks 1] - $track0}]
# Every signal pin's centre must lie on an M4 track. A macro turned by 180
# degrees cannot also stand on a row (the floorplan script says why), so the
# row is asked of the others only.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set on_row [expr {[$inst getOrient] in {R180 MX} || ([$box yMin] - [$core yMin]) % $row_dbu == 0}]
    set off_track 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        incr pins
        if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track0) % $track_dbu != 0} {
            incr off_track
        }
    }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict "macro on grid, row, M4 tracks and core" [expr {$on_grid && $on_row && $pins > 0 && $off_track == 0 && $inside && [$inst isFixed]}] \
        "[$inst getName] [$inst getOrient] [box_um $box], $off_track of $pins pins off track"
}

set frame_buffer [find_macro fakeram_256x128 frame_buffer*]
set codebook [find_macro fakeram7_256x256 dequant*]
set coef_store [find_macro fakeram7_256x256 sweep*]
set overlap [find_macro fakeram7_2048x39 transform*]
set banks [find_macro fakeregfile_128x64 transform*]
verdict "macro count" [expr {[llength $frame_buffer] == 1 && [llength $codebook] == 1 && [llength $coef_store] == 1 \
    && [llength $overlap] == 1 && [llength $banks] == 2 * $lanes}] "[llength $banks] lane banks for LANES = $lanes"

set input_top [expr {[$die yMin] + round(0.5 * [$die dy])}]
foreach inst $frame_buffer {
    set box [$inst getBBox]
    verdict "frame buffer west, pins east" [expr {[pin_side $inst] eq "east" && [$box xMin] == [$core xMin] && [$box yMin] >= $input_top}] \
        "[pin_side $inst], [box_um $box]"
}
foreach inst $codebook {
    set box [$inst getBBox]
    set gap [um [expr {[$box xMin] - [[[lindex $frame_buffer 0] getBBox] xMax]}]]
    verdict "codebook east of frame buffer" [expr {[pin_side $inst] eq "east" && abs($gap - $codebook_gap) < 1.0}] \
        [format "%s, %.2f um gap" [pin_side $inst] $gap]
}
foreach inst $coef_store {
    set box [$inst getBBox]
    set overlap_west [[[lindex $overlap 0] getBBox] xMin]
    verdict "coefficient store across the arms" [expr {[pin_side $inst] eq "east" && [$box yMin] < $notch_y && [$box yMax] > $notch_y \
        && [$box xMax] < $overlap_west}] "[pin_side $inst], [box_um $box]"
}
foreach inst $overlap {
    set box [$inst getBBox]
    verdict "overlap SRAM upright from the south edge" [expr {[pin_side $inst] eq "east" && [$inst getOrient] in {R0 MY MX R180} \
        && [$box yMin] - [$core yMin] < 8 * $row_dbu && [$box xMax] <= $notch_x}] "[pin_side $inst], [$inst getOrient], [box_um $box]"
}

# Pair the banks of each lane by the lane's instance path
set lanes_found {}
foreach inst $banks {
    set path [join [lrange [split [$inst getName] .] 0 end-2] .]
    dict lappend lanes_found $path $inst
}
set overlap_east [[[lindex $overlap 0] getBBox] xMax]
dict for {path pair} $lanes_found {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair west east
    set ok [expr {[llength $pair] == 2 && [pin_side $west] eq "east" && [pin_side $east] eq "west" \
        && [[$west getBBox] xMin] > $overlap_east && [[$east getBBox] yMax] < $notch_y}]
    verdict "lane banks face the lane" $ok "$path: [pin_side $west] and [pin_side $east]"
}

# Pins
set low [expr {[$die yMin] + 0.2 * [$die dy]}]
set high [expr {[$die yMin] + 0.5 * [$die dy]}]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer_ok 1
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
                set layer_ok 0
            }
        }
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side none
    }
    set center_x [expr {0.5 * ([$box xMin] + [$box xMax])}]
    set center_y [expr {0.5 * ([$box yMin] + [$box yMax])}]
    if {[regexp {^(clk|rst_n|s_axis_.*)$} $name]} {
        set ok [expr {$side eq "west" && $center_y >= $low && $center_y <= $high}]
    } elseif {[regexp {^(m_axis_.*|status_.*|irq)$} $name]} {
        set ok [expr {$side eq "south" && [$box xMin] >= $overlap_east}]
    } elseif {[regexp {^scan_} $name]} {
        set ok [expr {($side eq "north" && [$box xMax] <= $notch_x) || ($side eq "east" && [$box yMax] <= $notch_y)}]
    } else {
        set ok 0
    }
    incr counted
    if {!$ok || !$layer_ok} {
        lappend wrong "$name ($side)"
    }
}
verdict "pins on their edges" [expr {[llength $wrong] == 0}] "$counted pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Scan chains
# Each chain is followed from its scan_in port, flop to flop, to its scan_out
# port, through the buffers and inverters that repair may have put on the way.
proc chain_step {net chain} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list end {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list broken {}]
}

set visited {}
set lengths {}
set broken {}
set limit [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set state broken
    while {$net ne "NULL" && $length <= $limit} {
        lassign [chain_step $net $chain] state flop
        if {$state ne "flop"} break
        incr length
        dict set visited [$flop getName] 1
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if {$state ne "end"} {
        lappend broken $chain
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict "scan chains complete" [expr {[llength $broken] == 0}] "broken: [expr {[llength $broken] ? $broken : "none"}]"
verdict "scan chains cover every flop" [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops flops"
verdict "scan chains balanced" [expr {$longest - $shortest <= 1}] "$shortest to $longest flops"

# Routing layers
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 3 4 5}} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                incr high_wires
            }
        }
    }
}
verdict "signal routing M1 to M7" [expr {[$max_layer getName] eq "M7" && $high_wires == 0}] \
    "top layer [$max_layer getName], $high_wires wires above M7"

puts "check: $misses misses"
if {$misses > 0} {
    exit 1
}
