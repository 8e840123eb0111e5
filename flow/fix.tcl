# Closing ECO on the routed design

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
source $flow_dir/corners.tcl

# Round 1 works on the second ECO round's result and buffers slow clock
# sinks; rounds 2 and 3 repair what the previous routing left, on its
# extraction, without touching the clock.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
if {$round == 1} {
    set input 5_6_eco
    set spef 5_7_fix
    set output 5_8_fix
} elseif {$round == 2} {
    set input 5_8_fix
    set spef 5_9_fix
    set output 5_10_fix
} elseif {$round == 3} {
    set input 5_10_fix
    set spef 5_11_fix
    set output 5_12_fix
} else {
    puts "fix: no round $round"
    exit 1
}
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# first session writes only the SPEF.
set step [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "repair"}]
if {$step eq "extract"} {
    puts "fix: extract_parasitics from $input.odb"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$spef.spef.new
    file rename -force $build_dir/$spef.spef.new $build_dir/$spef.spef
    puts "fix: done"
    exit 0
}

# Read the routed parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$spef.spef
}
report_corners "fix: before"

# Pass a clean design through unchanged
# A round that finds setup and hold met in both modes, no electrical
# violation and, in round 1, no clock net with a sink over the slew limit
# below writes its input as it is, since every reroute costs time and some
# slack.
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/fix${round}_before_electrical.txt
set electrical [string trim [read [set channel [open $report_dir/fix${round}_before_electrical.txt]]]]
close $channel
set clean [expr {[sta::worst_slack -corner SS -max] >= 0 && $electrical eq ""}]
foreach corner {SS FF} {
    set clean [expr {$clean && [sta::worst_slack -corner $corner -min] >= 0}]
}
read_sdc $root_dir/constraints/shift.sdc
foreach corner {SS FF} {
    set clean [expr {$clean && [sta::worst_slack -corner $corner -min] >= 0}]
}
read_sdc $root_dir/constraints/func.sdc
set net_limit 58.0
set slowest 0.0
foreach net [$block getNets] {
    if {$round != 1 || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$iterm isClocked] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
}
if {$round == 1} {
    puts [format "fix: slowest clock sink %.1f ps at SS" $slowest]
}
if {$clean && $slowest <= $net_limit} {
    puts "fix: nothing to repair, $input.odb passes unchanged"
    write_db $build_dir/$output.odb
    puts "fix: done"
    exit 0
}

# Note every cell as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Buffer slow clock sinks
# Sign-off limits clock slew to 60 ps at TT, which the flow does not load.
# In run 10 the pins over it (61.2 ps) read 65 to 67 ps at SS, on a leaf net
# whose tree cluster reached 58 um and on a flop hung on a trunk net 60 um
# away. Every net with a sink over 58 ps at SS gives its sinks over 50 ps
# buffers of their own. SRAM clock pins are left out: a BUFx4f ahead of one
# lane SRAM gave it 118 ps of slew and 452 ps of insertion at SS.
set sink_limit 50.0
set slow_nets {}
foreach net [$block getNets] {
    if {$round != 1 || [$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$iterm isClocked] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $sink_limit} {
            lappend slow $iterm
        }
    }
    if {$driver ne "NULL" && $worst > $net_limit} {
        lappend slow_nets [list $net $driver $slow $worst]
    }
}
# Cluster the slow sinks
# One buffer halfway to all slow sinks of a net left them spread over tens of
# microns: in run 14, BUFx16f buffers with 11 to 25 such sinks read up to
# 95.4 ps at TT. Each cluster now takes the sink farthest from the driver and
# at most eleven more within 12 um of it, and gets a BUFx4f at its centroid.
set cluster_buffer BUFx4f_ASAP7_75t_SL
set cluster_reach [expr {round(12 * $dbu)}]
set cluster_size 12
set buffer_master [[ord::get_db] findMaster $cluster_buffer]
set half_width [expr {[$buffer_master getWidth] / 2}]
set moved_leaves {}
set index 0
foreach entry $slow_nets {
    lassign $entry net driver slow worst
    lassign [$driver getAvgXY] found driver_x driver_y
    set left $slow
    set clusters 0
    while {[llength $left] > 0} {
        set far -1
        foreach iterm $left {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far} {
                set far $distance
                set seed_x $x
                set seed_y $y
            }
        }
        set near {}
        foreach iterm $left {
            lassign [$iterm getAvgXY] found x y
            lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm $x $y]
        }
        set group {}
        set left {}
        foreach item [lsort -integer -index 0 $near] {
            lassign $item distance iterm
            if {[llength $group] < $cluster_size && $distance <= $cluster_reach} {
                lappend group $item
            } else {
                lappend left $iterm
            }
        }
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 2]
            incr sum_y [lindex $item 3]
        }
        set count [llength $group]
        set buffer [odb::dbInst_create $block $buffer_master clock_sink_3_$index]
        set sink_net [odb::dbNet_create $block clock_sink_net_3_$index]
        $sink_net setSigType CLOCK
        foreach item $group {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $sink_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $sink_net
        $buffer setLocation [expr {$sum_x / $count - $half_width}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        incr index
        incr clusters
    }
    puts [format "fix: %s worst %.1f ps at SS, %d sinks in %d clusters" [$net getName] $worst [llength $slow] $clusters]
    lappend moved_leaves [$driver getInst]
}
puts "fix: $index clock sink buffers"

# Centre the leaf buffers that gave up sinks
# A leaf buffer stood next to another clock buffer in run 10, and the pair
# drew the worst static drop on the VSS rail (2.0% at TT). A leaf whose far
# sinks went to new buffers moves to the centroid of its loads, the new
# buffers among them.
foreach inst $moved_leaves {
    set net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {![$iterm isClocked] && ![string match clock_sink_3_* [[$iterm getInst] getName]]} {
            set leaf 0
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$leaf || $count == 0} continue
    set box [$inst getBBox]
    set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 5 * $dbu} continue
    $inst setLocation $x $y
    puts [format "fix: %s moved %.1f um to the centroid of its %d loads" [$inst getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $count]
}

# Repair setup at SS
# The touched reroutes of run 14 cost the side_info.spxco paths 31 to 70 ps
# against the repair's estimate: the repair reads placement parasitics on the
# nets it changes, and the net from sweep.si_read_buffer spans 53 um. The
# margin therefore shrinks only from round to round.
set setup_margin [dict get {1 40 2 30 3 20} $round]

# Size only after round 1
# Round 2 of run 15 stopped on RSZ-0074 (net _107484_, whose routed tree
# reaches 1 of its 3 pins) with and without buffering, and with the net and
# its cells marked do-not-touch. Sizing and pin swaps alone reached +31.4 ps
# at SS on the same database, so rounds 2 and 3 change no net's topology.
set setup_moves [expr {$round == 1 ? {} : {-sequence sizeup,swap}}]
proc repair {args} {
    if {[catch {repair_timing {*}$args} message]} {
        puts "fix: repair_timing stopped: $message"
        exit 1
    }
}
puts "fix: repair_timing -setup, margin $setup_margin ps $setup_moves"
repair -setup -skip_last_gasp -setup_margin $setup_margin {*}$setup_moves

# Repair hold in both modes
puts "fix: repair_timing -hold"
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
repair -hold -hold_margin 10
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports
read_sdc $root_dir/constraints/shift.sdc
set functional_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready rst_n}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* status_* irq}]
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
repair -hold -hold_margin 10
unset_path_exceptions -hold -from $functional_inputs
unset_path_exceptions -hold -to $functional_outputs
read_sdc $root_dir/constraints/func.sdc
report_corners "fix: repaired"

# Legalize the new, moved and resized cells only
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
# Keep each new, moved or resized cell one site away from its neighbours
# In run 20 a cell that the hold repair placed against a scan flop left the
# flop's SE pin without an access point (DRT-1231) on every routing attempt,
# however many wires around it were dropped.
set padded 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCore]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "fix: $padded cells legalized with one free site on each side"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Route the changed nets again
set stage fix
source $flow_dir/reroute.tcl
