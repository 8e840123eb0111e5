# Floorplan

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/pins.tcl
set_thread_count $threads

# Read the netlist
read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the L
# The outline is the one frozen with the RTL, so that a later netlist keeps the
# die that the SoC floorplan reserves. The utilization is reported only.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set l_area [expr {$core_width * $core_height * (1.0 - $notch_fraction_x * $notch_fraction_y)}]
puts [format "floorplan: L %.0f um2 in a %.2f x %.2f um core, utilization %.1f%%" $l_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

proc snap_x {x} {
    return [expr {$::core_x0 + $::site_width * round(($x - $::core_x0) / $::site_width)}]
}

proc snap_y {y} {
    return [expr {$::core_y0 + $::row_height * round(($y - $::core_y0) / $::row_height)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Cut the notch
set notch_x [snap_x [expr {$core_x0 + (1.0 - $notch_fraction_x) * $core_width}]]
set notch_y [snap_y [expr {$core_y0 + (1.0 - $notch_fraction_y) * $core_height}]]
puts [format "floorplan: notch from x %.3f, y %.3f" $notch_x $notch_y]

# Shorten the rows that reach into the notch
# The row just below the notch is shortened as well, because its upper rail
# would lie on the notch edge, where the grid reaches it with no via.
set site_dbu [to_dbu $site_width]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    lassign $origin row_x row_y
    if {$row_y < [to_dbu [expr {$notch_y - $row_height}]]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set count [expr {([to_dbu $notch_x] - $row_x) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $count $site_dbu
}

# Block placement and every routing layer in the notch
set notch_box [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# Find the macros by master and instance path
proc find_macros {master_name path} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect_macros {found count what} {
    if {[llength $found] != $count} {
        error "expected $count $what, found [llength $found]"
    }
    return $found
}

set frame_buffer [lindex [expect_macros [find_macros fakeram_256x128 frame_buffer*] 1 "frame buffer"] 0]
set codebook [lindex [expect_macros [find_macros fakeram7_256x256 dequant*] 1 "codebook"] 0]
set coef_store [lindex [expect_macros [find_macros fakeram7_256x256 sweep*] 1 "coefficient store"] 0]
set overlap [lindex [expect_macros [find_macros fakeram7_2048x39 transform*] 1 "overlap SRAM"] 0]
set banks [expect_macros [find_macros fakeregfile_128x64 transform*] [expr {2 * $lanes}] "lane banks"]

# Derive the channel in front of a pin edge
# Each input takes hold buffers and each output its read register, at the placement density.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set buffer_area [master_area BUFx2_ASAP7_75t_L]
set flop_area [master_area SDFHx1_ASAP7_75t_L]

proc pin_channel {inst} {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    set edge [expr {[$master getHeight] / double($::dbu)}]
    set area [expr {$inputs * $::hold_buffers_per_pin * $::buffer_area + $outputs * $::flop_area}]
    set channel [expr {$::macro_halo + $area / ($edge * $::place_density)}]
    puts [format "floorplan: %s needs a %.2f um channel at its pins" [$master getName] $channel]
    return $channel
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Snap a macro's origin so that its pins sit on M4 tracks
# The SRAM pins are M4 squares one track apart, so a pin off its track
# blocks its neighbour's way out, and the router finds no path (DRT-0255).
# A row is taken where one puts the pins on their tracks. Turned by 180
# degrees, the 2048 x 39 SRAM's pins never meet their tracks from a row (rows
# fall on the M4 pitch in steps of 6 nm, and its pins need an origin 32 nm
# past a multiple of the pitch), so such an SRAM lies off the row grid, at the
# nearest origin inside the core that puts its pins on their tracks.
proc pin_track_offset {inst orient} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orient in {R180 MX}} {
                    set centre [expr {[$master getHeight] - $centre}]
                }
                return $centre
            }
        }
    }
    error "[$master getName] has no M4 signal pin"
}

proc snap_macro_y {inst y orient} {
    set row [to_dbu $::row_height]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set track0 [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $track0}]
    set offset [pin_track_offset $inst $orient]
    set origin [to_dbu $::core_y0]
    set first [expr {round(($y - $::core_y0) / $::row_height)}]
    for {set step 0} {$step < 64} {incr step} {
        foreach count [list [expr {$first + $step}] [expr {$first - $step}]] {
            set candidate [expr {$origin + $count * $row}]
            if {$count >= 0 && ($candidate + $offset - $track0) % $pitch == 0} {
                return [expr {$candidate / double($::dbu)}]
            }
        }
    }
    set target [expr {max([to_dbu $y], $origin)}]
    for {set step 0} {$step < $pitch} {incr step} {
        foreach candidate [list [expr {$target + $step}] [expr {$target - $step}]] {
            if {$candidate >= $origin && ($candidate + $offset - $track0) % $pitch == 0} {
                puts [format "floorplan: %s off the row grid, so that its pins sit on M4 tracks" [$inst getName]]
                return [expr {$candidate / double($::dbu)}]
            }
        }
    }
    error "no origin near y $y puts the pins of [$inst getName] on M4 tracks"
}

proc place_at {inst x y orient} {
    set x [snap_x $x]
    set y [snap_macro_y $inst $y $orient]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-12s %-40s %s at %.3f %.3f to %.3f %.3f" [[$inst getMaster] getName] [$inst getName] $orient \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Overlap SRAM upright at the inner corner, from the south edge, pins east
# Its pins are M4 squares on one long edge under an M4 obstruction, so they
# can only be left along M4 tracks. Turned onto a horizontal edge, they had no
# access point, and the router stopped (DRT-0073).
# Turned by 180 degrees, its clock, enable and address pins come to the south
# end, beside the window's registers and clock gate in the south of the west
# arm. Mirrored only (MY), its clock pin lay at the north end, 190 um from the
# window's nearest clock leaf, and its clock came 69 ps after the latest flop.
lassign [macro_size $overlap] overlap_width overlap_height
set overlap_channel [pin_channel $overlap]
if {$overlap_height + 2 * $macro_halo > $core_height} {
    error "the overlap SRAM ($overlap_height um) does not fit in the west arm"
}
set overlap_x [expr {$notch_x - $overlap_channel - $overlap_width}]
place_at $overlap $overlap_x $core_y0 R180

# Frame buffer against the west edge above the input pins, pins east
lassign [macro_size $frame_buffer] buffer_width buffer_height
set upper_half [expr {$core_y1 - ($core_y0 + 0.5 * $core_height)}]
if {$upper_half < $buffer_height + 2 * $macro_halo} {
    error "the frame buffer does not fit above the input pins"
}
set buffer_y [expr {$core_y1 - 0.5 * $upper_half - 0.5 * $buffer_height}]
place_at $frame_buffer $core_x0 $buffer_y MY

# Codebook east of the channel that holds the unpacker window, pins east
lassign [macro_size $codebook] codebook_width codebook_height
set codebook_x [expr {$core_x0 + $buffer_width + $codebook_gap}]
place_at $codebook $codebook_x $buffer_y MY

# Coefficient store west of the overlap SRAM across both arms, pins east
# Its pins face the back of the overlap SRAM, and its nets cross that SRAM on M5 and above.
lassign [macro_size $coef_store] store_width store_height
set store_channel [pin_channel $coef_store]
set store_x [expr {$overlap_x - $macro_halo - $store_channel - $store_width}]
set store_y [expr {$notch_y - 0.5 * $store_height}]
if {$store_x < $codebook_x + $codebook_width + [pin_channel $codebook]} {
    error "the coefficient store leaves the codebook pins no channel"
}
place_at $coef_store $store_x $store_y MY

# Lane banks in the south arm, each lane between its two banks
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set lane_x0 [expr {$overlap_x + $overlap_width + $overlap_channel}]
set lane_pitch [expr {($core_x1 - $lane_x0) / $lanes}]
set bank_gap [expr {$lane_pitch - 2 * $bank_width - 2 * $macro_halo}]
set bank_y [expr {0.5 * ($core_y0 + $notch_y) - 0.5 * $bank_height}]
if {$bank_gap < 2 * [pin_channel [lindex $banks 0]]} {
    error "the lanes leave too little room between their banks"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set column [expr {$lane_x0 + $lane * $lane_pitch}]
    place_at [lindex $banks [expr {2 * $lane}]] [expr {$column + $macro_halo}] $bank_y MY
    place_at [lindex $banks [expr {2 * $lane + 1}]] [expr {$column + $lane_pitch - $macro_halo - $bank_width}] $bank_y R0
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins
place_block_pins

# Record the sizes
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "notch_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report

write_db $build_dir/2_floorplan.odb
puts "floorplan: done"
