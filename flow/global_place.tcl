# Global placement

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/pins.tcl
set_thread_count $threads

# Read the design
source $platform/liberty_suppressions.tcl
foreach lib [concat [std_libs SS] [macro_libs]] {
    read_liberty $lib
}
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Read the constraints
# Any warning while reading, such as a name that matches nothing, stops the run.
utl::teeStringBegin
read_sdc $root_dir/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $sdc_log]} {
    puts "place: the SDC did not read cleanly"
    exit 1
}

# Check the constraints
# Until the chains are stitched, the open scan inputs count as unconstrained
# endpoints and are left out.
proc check_constraints {stage} {
    utl::redirectStringBegin
    check_setup -verbose
    set log [utl::redirectStringEnd]
    set problems {}
    foreach line [split $log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {unconstrained endpoints} $line]} continue
        if {$stage eq "unstitched" && [string match */SI $line]} continue
        lappend problems $line
    }
    foreach line [lrange $problems 0 19] {
        puts "place: check_setup: $line"
    }
    if {[llength $problems] > 0} {
        puts "place: check_setup found [llength $problems] problems"
        exit 1
    }
}
check_constraints unstitched

# Check the macros
# Each must be fixed inside the core, clear of the notch and of every other macro.
set core [$block getCoreArea]
lassign [dict get [block_geometry] notch] notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {![$inst isFixed]} {
        lappend problems "not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend problems "in the notch"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend problems "over [$other getName]"
        }
    }
    if {[llength $problems] > 0} {
        puts "place: macro [$inst getName] is [join $problems {, }]"
        incr illegal
    }
}
if {$illegal > 0} {
    exit 1
}

# Check the supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    exit 1
}

# Place without pins
puts "place: global placement without pins"
global_placement -skip_io -density $place_density

# Stitch scan chains by placement
# Flops are dealt into horizontal bands of equal count, one chain a band,
# and each band runs west to east. Chains invert, because SDFH has only QN.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops for $scan_chains chains"
}

set tie_nets {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $scan_chains}]
    set band [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach entry $band {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old_net
    }
    $scan_out connect $previous
    puts "place: chain $chain has [llength $band] flops"
}

# Remove the tie cells that held scan_out low
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Check the constraints again with the chains in place
check_constraints stitched

# Place pins and cells
puts "place: pins and global placement"
place_block_pins
global_placement -density $place_density -routability_driven

write_db $build_dir/3_1_global.odb
puts "place: global placement done"
