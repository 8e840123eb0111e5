# Floorplan figures of the final database

set check_dir [file normalize [file dirname [info script]]]
set ::env(BUILD_DIR) $::env(CHECK_BUILD)
source [file join [file dirname $check_dir] flow config.tcl]
set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "figures: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc area_um2 {width height} {
    return [expr {$width * $height / double($::dbu) / $::dbu}]
}

# Measure the L
# The notch is the hard placement blockage in the die's northeast corner.
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_area [area_um2 [expr {[$core xMax] - [$box xMin]}] [expr {[$core yMax] - [$box yMin]}]]
    }
}
if {$notch_area == 0.0} {
    puts "figures: FAIL, no notch blockage in $database"
    exit 1
}
set l_area [expr {[area_um2 [$core dx] [$core dy]] - $notch_area}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area_um2 [$box dx] [$box dy]]}]
}

# Sum cells and macros by Vt
# Taps, fill and decaps are left out, as at the floorplan.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {L 0 R 0 SL 0 other 0}
array set area {L 0.0 R 0.0 SL 0.0 other 0.0}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    set size [area_um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        set flavour other
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $size}]
}
set cells [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
set cell_area [expr {$area(L) + $area(R) + $area(SL) + $area(other)}]
puts [format "figures: %s, L %.0f um2, rows %.0f um2" [file tail $database] $l_area $row_area]
puts [format "figures: %d cells, %.0f um2; macros %.0f um2" $cells $cell_area $macro_area]

# Report utilization of the L against the floorplan
# The core is frozen at the size that RTL freeze derived from 53% of the L.
set utilization 0.53
set l_utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set cell_utilization [expr {100.0 * $cell_area / $l_area}]
puts [format "figures: info utilization of the L %.1f%% with macros (%.1f%% at RTL freeze, %+.1f points), cells alone %.1f%%" \
    $l_utilization [expr {100.0 * $utilization}] [expr {$l_utilization - 100.0 * $utilization}] $cell_utilization]

# Judge the row fill against the placement density
# Cells beyond the global placer's target density leave the router too little room.
set row_fill [expr {100.0 * $cell_area / $row_area}]
set ok [expr {$row_fill <= 100.0 * $place_density}]
puts [format "figures: %-4s row fill %.1f%%, limit %.0f%%" [expr {$ok ? "ok" : "MISS"}] $row_fill [expr {100.0 * $place_density}]]
incr misses [expr {!$ok}]

# Judge the Vt mix
foreach flavour {L R SL other} {
    puts [format "figures: info %-5s %6d cells (%4.1f%%), %8.1f um2 (%4.1f%%)" $flavour $count($flavour) \
        [expr {100.0 * $count($flavour) / max($cells, 1)}] $area($flavour) [expr {100.0 * $area($flavour) / max($cell_area, 1e-9)}]]
}
set slvt_share [expr {100.0 * $count(SL) / max($cells, 1)}]
set ok [expr {$slvt_share <= 25.0 && $count(other) == 0 && $cells > 0}]
puts [format "figures: %-4s SLVT share %.1f%% of cells, limit 25%%, %d cells of no known Vt" [expr {$ok ? "ok" : "MISS"}] \
    $slvt_share $count(other)]
incr misses [expr {!$ok}]

if {$misses > 0} {
    puts "figures: FAIL, $misses misses"
    exit 1
}
puts "figures: PASS"
