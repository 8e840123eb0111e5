# Routed timing and electrical ECO

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the routed design
source $flow_dir/corners.tcl
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use

# Read the routed parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_route.spef
}
report_corners "eco: before"
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_before_electrical.txt

# Note every cell as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Buffer distant clock sinks
# A sink that the tree builder left on a branch net far from its driver breaks
# the clock slew limit, so it gets a clock buffer of its own beside it.
set clock_buffer BUFx12_ASAP7_75t_L
set sink_reach [expr {50 * $dbu}]
set sink_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found || abs($x - $driver_x) + abs($y - $driver_y) <= $sink_reach} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_sink_$sink_index]
        set sink_net [odb::dbNet_create $block clock_sink_net_$sink_index]
        $sink_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $sink_net
        $iterm connect $sink_net
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "eco: clock buffer for %s/%s, %.1f um from %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$net getName]]
        incr sink_index
    }
}
puts "eco: $sink_index distant clock sinks buffered"

# Buffer the ports
# The scan enable and test mode are released from case analysis, which
# buffer_ports and repair_design would otherwise skip.
puts "eco: buffer_ports"
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
buffer_ports -inputs -outputs
puts "eco: repair_design"
repair_design
set_case_analysis 0 $scan_ports

# Repair setup at SS
puts "eco: repair_timing -setup"
repair_timing -setup -skip_last_gasp

# Repair hold in functional mode
# The shift paths are included as in the earlier stages, and the scan
# ports' own paths to the enables stay out, since every mode holds them.
puts "eco: repair_timing -hold"
set hold_margin 6
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports

# Repair hold in shift mode
# Shift mode counts the scan inputs from its own port budgets, which the
# functional constraints do not give, so its SDC is read over them for this step.
puts "eco: repair_timing -hold in shift mode"
read_sdc $root_dir/constraints/shift.sdc
report_corners "eco: shift mode" hold
repair_timing -hold -hold_margin $hold_margin
report_corners "eco: shift mode repaired" hold
read_sdc $root_dir/constraints/func.sdc

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes
set drc_report $report_dir/5_4_eco_drc.rpt
puts "eco: detailed_route with $threads threads"
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
    puts "eco: the router wrote no DRC report"
    exit 1
}
set channel [open $drc_report r]
set violations 0
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "eco: $violations DRC violations"
if {![design_is_routed -verbose]} {
    puts "eco: some nets are left unrouted"
    exit 1
}
report_buffers eco
report_design_area

# Keep a routing with violations under another name
if {$violations > 0} {
    write_db $build_dir/5_4_eco-drc.odb
    exit 1
}
write_db $build_dir/5_4_eco.odb
puts "eco: done"
