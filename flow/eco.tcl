# Routed timing and electrical ECO

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Pick the round
# Rerouting the touched nets costs some of the repair, so a second round
# mends what the first round's routing undid.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_2_route 5_3_route 5_4_eco} 2 {5_4_eco 5_5_eco 5_6_eco}} $round] input parasitics output
puts "eco: round $round, $input.odb to $output.odb"

# Read the routed design
source $flow_dir/corners.tcl
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use

# Read the routed parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$parasitics.spef
}
report_corners "eco: before"
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco${round}_before_electrical.txt

# Pass a clean design through unchanged
# Every reroute costs time and some slack, so a round that finds setup and
# hold met in both modes and no electrical violation writes its input as it
# is.
set electrical [string trim [read [set channel [open $report_dir/eco${round}_before_electrical.txt]]]]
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
if {$clean} {
    puts "eco: nothing to repair, $input.odb passes unchanged"
    write_db $build_dir/$output.odb
    puts "eco: done"
    exit 0
}

# Note every cell as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Buffer distant clock sinks
# A register that the tree builder left on a branch net far from its driver
# breaks the clock slew limit, so it gets a clock buffer of its own halfway
# along the wire. Clock gates are left alone, since a buffer there delays
# their whole branch.
set clock_buffer BUFx12_ASAP7_75t_L
set sink_reach [expr {100 * $dbu}]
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
        if {![$iterm isClocked] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found || abs($x - $driver_x) + abs($y - $driver_y) <= $sink_reach} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_sink_${round}_$sink_index]
        set sink_net [odb::dbNet_create $block clock_sink_net_${round}_$sink_index]
        $sink_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $sink_net
        $iterm connect $sink_net
        $buffer setLocation [expr {round(0.5 * ($x + $driver_x))}] [expr {round(0.5 * ($y + $driver_y))}]
        $buffer setPlacementStatus PLACED
        puts [format "eco: clock buffer for %s/%s, %.1f um from %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$net getName]]
        incr sink_index
    }
}
puts "eco: $sink_index distant clock sinks buffered"

# Repair slew and capacitance
# The margins cover the rerouted nets, which come out longer than their
# estimate. The scan enable and test mode are released from case analysis,
# which would hide their loads from the repair. Port buffers come from
# placement, so none is added here.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
puts "eco: repair_design"
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_ports

# Repair setup at SS
# The margin covers the touched nets, whose routed wires cost run 9 about
# 20 ps against the estimate that the repair used.
puts "eco: repair_timing -setup"
set setup_margin 25
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Repair hold in functional mode
# The shift paths are included as in the earlier stages, and the scan
# ports' own paths to the enables stay out, since every mode holds them.
puts "eco: repair_timing -hold"
set hold_margin 10
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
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
puts "eco: $padded cells legalized with one free site on each side"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
global_route -end_incremental
set stage eco
source $flow_dir/reroute.tcl
