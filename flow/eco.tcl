# Routed timing and electrical ECO

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Pick the round
# Round 1 repairs the detailed route. Round 2 repairs only what round 1's
# routing left, and on a clean design recovers leakage without routing.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_2_route 5_3_route 5_4_eco} 2 {5_4_eco 5_5_eco 5_6_eco}} $round] input parasitics output
puts "eco: round $round, $input.odb to $output.odb"

# Read the routed design
source $flow_dir/corners.tcl
source $flow_dir/recover.tcl
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done eco "reading the database"

# Check that every clock sink is near its driver
# A register far from its clock net's driver breaks the clock slew limit.
# The tree stage leaves every sink within 43 um of its leaf buffer, so a sink
# beyond 100 um is the tree stage's to mend, and the round stops. Clock
# gates, whose own branches follow them, and SRAM clock pins are left out.
set sink_reach 100.0
set far_sinks 0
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
        set master [[$iterm getInst] getMaster]
        if {![$iterm isClocked] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {!$found || $distance <= $sink_reach} continue
        puts [format "eco: clock sink %s/%s is %.1f um from the driver of %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $distance [$net getName]]
        incr far_sinks
    }
}
if {$far_sinks > 0} {
    puts "eco: FAIL, $far_sinks clock sinks lie over $sink_reach um from their drivers"
    exit 1
}
puts "eco: every clock sink within $sink_reach um of its driver"

# Read the routed parasitics
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$parasitics.spef
}
report_corners "eco: before"
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco${round}_before_electrical.txt
step_done eco "reading the parasitics"

# Check the clock slew at every register
# Sign-off limits clock slew to 60 ps at TT, which the flow does not load. In
# run 10 the pins over it read 65 to 67 ps at SS, so a register over 58 ps at
# SS stops the round: its leaf is the tree stage's to mend. SRAM clock pins,
# which have x24 buffers of their own, and clock gates are left out.
set sink_slew_limit 58.0
set slowest 0.0
set slow_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$iterm isClocked] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set slowest [expr {max($slowest, $slew)}]
        if {$slew > $sink_slew_limit} {
            puts [format "eco: clock sink %s has %.1f ps of slew at SS on %s" [$iterm getName] $slew [$net getName]]
            incr slow_sinks
        }
    }
}
if {$slow_sinks > 0} {
    puts "eco: FAIL, $slow_sinks clock sinks over $sink_slew_limit ps of slew at SS"
    exit 1
}
puts [format "eco: slowest clock sink %.1f ps at SS, limit %.1f ps" $slowest $sink_slew_limit]

# Recover leakage on a clean design in round 2
# Every reroute costs time, so round 2 routes nothing when the final margins
# (20 ps of setup at SS, 3 ps of hold at every corner and mode) are met and
# no electrical limit is broken. It moves cells to a slower Vt instead,
# which keeps every wire, and holds those margins.
set electrical [string trim [read [set channel [open $report_dir/eco${round}_before_electrical.txt]]]]
close $channel
set clean [expr {[sta::worst_slack -corner SS -max] >= 20.0 && $electrical eq ""}]
foreach corner {SS FF} {
    set clean [expr {$clean && [sta::worst_slack -corner $corner -min] >= 3.0}]
}
read_sdc $root_dir/constraints/shift.sdc
foreach corner {SS FF} {
    set clean [expr {$clean && [sta::worst_slack -corner $corner -min] >= 3.0}]
}
read_sdc $root_dir/constraints/func.sdc
if {$clean && $round == 2} {
    puts "eco: nothing to repair, $input.odb is routed no further"
    report_cells "eco: before Vt recovery" SS
    if {[catch {recover_vt "eco: Vt" 20.0 3.0 40.0} message]} {
        puts "eco: Vt recovery stopped: $message"
        exit 1
    }
    report_cells "eco: after Vt recovery" SS
    write_db $build_dir/$output.odb
    step_done eco "Vt recovery"
    puts "eco: done"
    exit 0
}

# Note every cell as it stands, with its nets
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# Repair slew and capacitance
# The margins cover the rerouted nets, which come out longer than their
# estimate. At 10% they did not: run 34's first round left eight pins up
# to 330 ps after its reroute, and its second one pin at 324 ps, against
# the limit of 320 ps. The scan enable and test mode are released from case analysis,
# which would hide their loads from the repair. Port buffers come from
# placement, so none is added here.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
puts "eco: repair_design"
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $scan_ports

# Repair setup at SS
# The margin covers the rerouted nets, whose routed wires cost run 9 about
# 20 ps against the estimate that the repair used.
puts "eco: repair_timing -setup"
set setup_margin 25
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Repair hold in functional mode
# The shift paths are included as in the earlier stages, and the scan
# ports' own paths to the enables stay out, since every mode holds them.
#
# The input ports' hold is counted 15 ps tighter for this repair. Their
# budgets count from a register near the mean clock arrival, which sign-off
# picks in sessions of its own: on run 32's final database it read the
# input ports' hold at FF at +0.2 ps, where this flow read +9.4 ps, and
# every other path alike. The shift SDC read below restores the budgets.
#
# The margin covers the reroute and the legalization after the repair. In
# run 34 each round repaired FF hold to +10.0 ps, and its routed result read
# +3.9 and +2.3 ps. Round 2 is the last reroute, so it repairs to 14 ps,
# which leaves the final margin of 3 ps. Round 1 stays at 10 ps, since a
# wider margin there adds hundreds of buffers towards the limit of 4,000.
puts "eco: repair_timing -hold"
set hold_margin [expr {$round == 1 ? 10 : 14}]
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
set_input_delay {*}[at_mean_arrival clk] -min -15 \
    [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready rst_n}]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports

# Repair hold in shift mode
# Shift mode counts the scan ports from its own budgets, so its SDC is read
# over the functional one for this step. Only scan paths are repaired here:
# the other ports' hold buffers would land on functional setup paths, which
# the 10 ns shift clock does not guard.
puts "eco: repair_timing -hold in shift mode"
read_sdc $root_dir/constraints/shift.sdc
set functional_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready rst_n}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* status_* irq}]
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
report_corners "eco: shift mode" hold
repair_timing -hold -hold_margin $hold_margin
report_corners "eco: shift mode repaired" hold
unset_path_exceptions -hold -from $functional_inputs
unset_path_exceptions -hold -to $functional_outputs
read_sdc $root_dir/constraints/func.sdc

# Repair setup again after the hold buffers
puts "eco: repair_timing -setup after hold"
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
report_corners "eco: repaired"
step_done eco "repair"

# Pass the input through when no cell changed
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
        incr changed
    }
}
set removed [expr {[dict size $before] - [llength [$block getInsts]] + $added}]
puts "eco: $added cells added, $changed changed, $removed removed"
if {$added + $changed + $removed == 0} {
    puts "eco: the repair changed no cell, $input.odb passes unchanged"
    file copy -force $build_dir/$input.odb $build_dir/$output.odb
    puts "eco: done"
    exit 0
}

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
# Keep each new, moved or resized cell one site away from its neighbours
# This dates from the touched reroutes of run 20, where a hold buffer placed
# against a scan flop left the flop's SE pin without an access point. The
# full reroute of that round was made with it.
set padded 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCore]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "eco: $padded cells legalized with one free site on each side"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done eco "legalization"

# Route every net again
global_route -end_incremental
step_done eco "global route of the changed nets"
set stage eco
source $flow_dir/reroute.tcl
