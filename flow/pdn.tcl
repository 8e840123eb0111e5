# Power grid

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 hold the block pins. The upper straps repeat every 10.8 um, so
# that no SRAM, whose supply current enters at one point, lies more than
# about 5 um from an M7 strap; at 21.6 um the lane bank at the east edge
# dropped 3.8%.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Collect macro masters by orientation
set upright {}
set turned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R0 MY MX R180}} {
        set group upright
    } else {
        set group turned
    }
    if {$master ni [set $group]} {
        lappend $group $master
    }
}
foreach master $upright {
    if {$master in $turned} {
        error "instances of $master lie both upright and turned"
    }
}

# Core grid clearance around the macros
# The rows stop at the macro halo, which is a whole number of rows, so the
# last rail lies on the halo edge. Core straps cut at that edge cannot hold a
# via on that rail, and the rail was then fed only along M1 and M2. Below and
# above each macro the straps therefore run one row into the halo.
set strap_halo [list $macro_halo [expr {$macro_halo - $row_height}] $macro_halo [expr {$macro_halo - $row_height}]]

# Macro grid for upright macros
# Their M4 supply stripes run east-west, so M5 straps cross them.
define_pdn_grid -name macro_upright -macro -cells $upright -voltage_domains CORE -halo $strap_halo
add_pdn_stripe -grid macro_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}

# Macro grid for the turned overlap SRAM
# Its M4 stripes run north-south like M5, so the M5 straps lie on every eighth
# stripe pair instead of crossing them. Each net has a stripe every 0.768 um.
set stripe_pitch 0.768
foreach master $turned {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} break
    }
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]

    # Find the first VDD stripe from the west
    set first_vdd 1e9
    foreach shape [[$inst findITerm VDD] getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne "M4"} continue
        set center [expr {0.5 * ([$box xMin] + [$box xMax]) / double($dbu)}]
        set first_vdd [expr {min($first_vdd, $center)}]
    }
    set offset [expr {fmod($first_vdd - $left, $stripe_pitch)}]

    set grid turned_$master
    define_pdn_grid -name $grid -macro -cells [list $master] -voltage_domains CORE -halo $strap_halo
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing [expr {0.5 * $stripe_pitch - 0.12}] \
        -pitch [expr {8 * $stripe_pitch}] -offset $offset -starts_with POWER
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

puts "pdn: building the grid"
pdngen

# Check that the straps reach every rail
# The rail below two lane SRAMs' halos was fed along M1 and M2 from straps
# up to 16 um away and read 2.07% of static drop. A row end can lie a whole
# strap pitch (5.4 um) from the last via, so no rail point may lie more than
# one and a half pitches from an M2 via of its supply.
set strap_reach [expr {round(1.5 * 5.4 * $dbu)}]
set via_rows {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set bottom [[$box getTechVia] getBottomLayer]
            } else {
                set bottom [$via getBottomLayer]
            }
            if {[$bottom getName] ne "M2"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend via_rows $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set unfed 0
set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        set points [list [$box xMin]]
        if {[dict exists $via_rows $y]} {
            foreach x [lsort -integer [dict get $via_rows $y]] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    lappend points $x
                }
            }
        }
        lappend points [$box xMax]
        set last [expr {[llength $points] - 1}]
        set reach 0
        for {set index 1} {$index <= $last} {incr index} {
            set span [expr {[lindex $points $index] - [lindex $points [expr {$index - 1}]]}]
            if {$index > 1 && $index < $last} {
                set span [expr {$span / 2}]
            }
            if {$span > $reach} {
                set reach $span
                set reach_x [lindex $points [expr {$index - 1}]]
            }
        }
        if {$last == 1} {
            set reach [expr {[$box xMax] - [$box xMin]}]
            set reach_x [$box xMin]
        }
        set worst [expr {max($worst, $reach)}]
        if {$reach > $strap_reach} {
            incr unfed
            puts [format "pdn: rail at y %.3f lies %.2f um from its nearest strap via, from x %.3f (row %s)" \
                [expr {$y / double($dbu)}] [expr {$reach / double($dbu)}] [expr {$reach_x / double($dbu)}] [$row getName]]
        }
    }
}
puts [format "pdn: farthest rail point %.2f um from a strap via, %d rows" [expr {$worst / double($dbu)}] [llength [$block getRows]]]
if {$unfed > 0} {
    error "$unfed row edges have rail segments beyond reach of a strap via"
}

# Check the supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/2_pdn.odb
puts "pdn: done"
