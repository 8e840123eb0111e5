# Clock tree

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the design
source $flow_dir/corners.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/scan_order.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use

# Estimate clock wires on M4 and M5
# Clock nets route on M4 to M7. M4 has the highest resistance and
# capacitance of the horizontal layers and M5 of the vertical ones, so the
# estimate never reads a wire light, where M5 alone read horizontal leaf
# wires 9% light in capacitance. The platform's own clock estimate (51
# ohm/um, 0.145 fF/um) reads the trunks slow and the leaves light.
set_wire_rc -clock -layers {M4 M5}

# Give the tree its slew target
# Sign-off limits clock slew to 60 ps at TT, and the tree aims at 50 ps at
# TT. A slow leaf's slew comes mostly from the wire and reads 8 to 11%
# higher at SS, so the target is 55 ps at SS, with at most 45 fF on each
# buffer.
set clock_slew 55
set clock_load 45
set_max_transition -clock_path $clock_slew [get_clocks clk]
configure_cts_characterization -max_slew [expr {$clock_slew * 1e-12}] -max_cap [expr {$clock_load * 1e-15}]

# Place each unit clock gate at the centroid of its registers
# The gate's subtree then starts where its sinks are, and the root tree
# carries the clock across the die to it.
set db [ord::get_db]
proc sink_centroid {net} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    lassign [sink_centroid [[$gate findITerm GCLK] getNet]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s at %.1f %.1f" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set core_gate [$block findInst gate_core.gate]
lassign [$core_gate getLocation] hub_x hub_y

# Drive the free registers from the clock hub
# The registers outside every gate form two groups, the stream input and the
# configuration in the northwest and the output stage and frame control in
# the southwest. Each group gets a buffer at the core gate and a tree of its
# own, which is balanced against the gated branches like a gate. On one
# shared net their tree spread 114 ps.
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_net [[$block findBTerm clk] getNet]
set free_split_y [expr {round(100.0 * $dbu)}]
set free_nets {}
foreach side {north south} {
    set net [odb::dbNet_create $block clk_free_$side]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clock_free_$side]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $hub_x $hub_y
    $buffer setPlacementStatus PLACED
    dict set free_nets $side $net
}
set free_count {north 0 south 0}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match clock_free_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set side [expr {$y < $free_split_y ? "south" : "north"}]
    $iterm disconnect
    $iterm connect [dict get $free_nets $side]
    dict incr free_count $side
}
puts "cts: free registers [dict get $free_count north] north, [dict get $free_count south] south"
detailed_placement

# Detach the SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their flops. They join the register tree once it is built. An
# SRAM clock gate comes off with its pin, and its clock pin's net is the one
# whose tree the SRAM joins.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate_name ""
        set driver [clock_driver $net]
        if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
            set gate [$driver getInst]
            set gate_name [$gate getName]
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] eq "NULL"} {
                error "SRAM clock gate $gate_name drives more than one SRAM clock"
            }
            set net [$gate_clock getNet]
            $gate_clock disconnect
        }
        dict lappend macro_clocks [list [$inst getName] [$net getName] $gate_name] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}
if {[dict size $macro_clocks] == 0} {
    error "no SRAM clock pins found"
}
puts "cts: [dict size $macro_clocks] SRAM clocks detached, [llength [lsearch -all -not -index 2 [dict keys $macro_clocks] {}]] of them gated"

# Build the tree
# SLVT buffers of x16 take about 20% off each level against LVT x12. The
# tree builder clusters up to 24 sinks within 50 um, and a buffer stands at
# least every 70 um. Its own delay buffers ahead of the gates are left out,
# because it counts them before the SRAMs and the leaf splits are in place.
# The gates are balanced below instead. The tree builder's own non-default
# rule is left off, since timing repair stopped with ODB-0445 on it, and no
# other rule is given (see below).
set leaf_size 24
set leaf_reach 30
puts "cts: clock_tree_synthesis"
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $leaf_size -sink_clustering_max_diameter 50 -distance_between_buffers 70 \
    -apply_ndr none -no_insertion_delay
set tree_masters [list $clock_buffer]

# Split the leaves that reach too far
# The tree builder measures the cluster diameter in units of the shorter
# side of its branch's sink box, so in the south arm its leaves reached 79 um
# from their buffer. Every leaf keeps its sinks within 30 um of its buffer.
split_leaves $clock_buffer $leaf_reach $leaf_size

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the net that a tree net grows from, above the tree's buffers
proc tree_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::tree_masters} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
}

# Hang the SRAMs on the register tree
# Each SRAM gets a buffer of its own on the parent net of the leaf buffer
# nearest its clock pin, so that it sees the same latency as that leaf's
# flops. The buffer is an x24 at the pin, because an SRAM clock pin takes
# 25 fF and a lane bank has two: from halfway along a 33 um wire an x16
# gave them 72 ps of slew at SS.
#
# Where that leaf lies more than two repeater spans from the pin, one buffer
# would drive two long wires and clock the SRAM far behind its flops (a
# window SRAM 202 um from its nearest leaf came 80 ps after the latest flop).
# Such an SRAM gets a chain of buffers at most 45 um apart, fed from the
# ancestor net of the leaf whose estimated arrival at the pin comes nearest
# the leaf's own: a tree level costs about 60 ps, a chain stage about 22 ps.
set repeater_span [expr {45 * $dbu}]
set macro_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set level_delay 60.0
set stage_delay 22.0
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_masters} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set drives_registers 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_registers 1
            break
        }
    }
    if {$drives_registers} {
        dict lappend leaf_buffers [[tree_root [$output getNet]] getName] $inst
    }
}

# Place a new clock buffer on a net and give it a net of its own
proc clock_repeater {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output_net
}

# End an SRAM clock at its pin: the SRAM's gate, where it has one, then the buffer
# The gate stands beside the pin in the buffer's place in the tree, so the
# SRAM sees its leaf's latency plus the gate's delay.
proc macro_clock_end {master name input_net x y gate_name} {
    if {$gate_name ne ""} {
        set gate [[ord::get_db_block] findInst $gate_name]
        [$gate findITerm CLK] connect $input_net
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        set input_net [[$gate findITerm GCLK] getNet]
        $input_net setSigType CLOCK
    }
    return [clock_repeater $master $name $input_net $x $y]
}

set macro_index 0
dict for {key pins} $macro_clocks {
    lassign $key inst_name root_name gate_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [$inst getLocation] pin_x pin_y
    }

    # Find the nearest leaf buffer under the same root
    set nearest ""
    set best 1e18
    if {[dict exists $leaf_buffers $root_name]} {
        foreach leaf [dict get $leaf_buffers $root_name] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer under $root_name for $inst_name"
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    set parent [[$nearest findITerm A] getNet]

    # Take a gated SRAM's clock one level higher
    # The gate puts about 40 ps on the SRAM's clock, and run 26's first tree,
    # fed from the leaf's parent net, clocked the SRAMs 20 to 85 ps after
    # their flops. A level takes about 60 ps, so the SRAM comes early, and
    # the leaf passes below delay it to the median like any early leaf.
    set gate_delay 0.0
    if {$gate_name ne ""} {
        set gate_delay 40.0
        set upper [net_driver $parent]
        if {$best <= 2 * $repeater_span && $upper ne "NULL" && [[[$upper getInst] getMaster] getName] in $tree_masters} {
            set parent [[[$upper getInst] findITerm A] getNet]
        }
    }

    if {$best <= 2 * $repeater_span} {
        # Connect the SRAM through a buffer of its own
        set macro_net [macro_clock_end $macro_buffer clock_macro_$macro_index $parent $pin_x $pin_y $gate_name]
        set source "[$parent getName], leaf buffer [$nearest getName]"
    } else {
        # Walk up from the leaf and pick the tap whose chain lands nearest
        # the leaf's arrival
        set candidates {}
        set driver [net_driver $parent]
        set level 1
        while {$driver ne "NULL"} {
            set driver_inst [$driver getInst]
            lassign [$driver_inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set stages [expr {max(1, int(ceil(double($distance) / $repeater_span)))}]
            set estimate [expr {$stages * $stage_delay + $gate_delay - $level * $level_delay}]
            # A late SRAM cannot be mended below, an early one can
            set cost [expr {$estimate > 0 ? 2 * $estimate : -$estimate}]
            lappend candidates [list $cost [$driver getNet] $x $y $stages $level $estimate]
            if {[[$driver_inst getMaster] getName] ni $tree_masters} break
            set driver [net_driver [[$driver_inst findITerm A] getNet]]
            incr level
        }
        lassign [lindex [lsort -real -index 0 $candidates] 0] - tap_net tap_x tap_y stages level estimate
        set net $tap_net
        for {set stage 0} {$stage < $stages - 1} {incr stage} {
            set fraction [expr {double($stage + 1) / $stages}]
            set net [clock_repeater [$nearest getMaster] clock_macro_${macro_index}_$stage $net \
                [expr {$tap_x + $fraction * ($pin_x - $tap_x)}] [expr {$tap_y + $fraction * ($pin_y - $tap_y)}]]
        }
        set macro_net [macro_clock_end $macro_buffer clock_macro_${macro_index}_$stage $net $pin_x $pin_y $gate_name]
        set source [format "%s, %d levels above leaf buffer %s, through %d buffers (estimate %+.0f ps)" \
            [$tap_net getName] $level [$nearest getName] $stages $estimate]
    }
    foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $macro_net
    }
    if {$gate_name ne ""} {
        append source ", gate $gate_name"
    }
    puts [format "cts: %s %s on %s, %.1f um from the leaf" $inst_name [join $pins /] $source [expr {$best / double($dbu)}]]
    incr macro_index
}

# Drive the tree from a buffer at the clock pin
# The tree builder's root buffer stands at the middle of the root net's
# sinks, about 140 um from the pin, and the wire repair then put buffers
# wherever the long port net crossed its limit. One x24 buffer at the pin
# gives the trunk a fixed start.
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_root]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
$root_buffer setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root_buffer setPlacementStatus PLACED

# The nets above the leaves keep the default routing rule
# With any non-default rule in the block the detailed router takes about
# 1.8 times the memory: on run 16's database it read 21.1 GB at 10% of its
# first pass with an unused rule added, against 12.0 GB without, and run 17,
# with double width and spacing here, was stopped by the kernel at 42.3 GB.
# The tree is estimated at default width (M4 and M5), so the estimate and
# the routing agree.

# Legalize the tree
puts "cts: detailed placement of the tree"
detailed_placement
estimate_parasitics -placement

# Read the constraints with the tree in place
# The SDC then propagates the clock and counts port budgets from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
repair_clock_nets
estimate_parasitics -placement
unset_timing_derate
report_branches "cts: built"

# Stop on a register below two gates
# A gate below another one puts its registers a gate's delay and a subtree
# behind the rest, which the balancing cannot bring back (run 6).
puts "cts: every register at most [check_gate_depth] clock gate deep"

# Balance the gates
# Each gate or free-register buffer whose registers' mean arrival lies more
# than 15 ps before the median gets delay buffers ahead of its clock pin,
# about 15 ps each, in two passes.
foreach pass {1 2} {
    unset_timing_derate
    delay_early_branches $pass [median_arrival] 15 15 $clock_buffer
    detailed_placement
    estimate_parasitics -placement
    read_sdc $root_dir/constraints/func.sdc
}
unset_timing_derate
report_branches "cts: gates balanced"

# Feed the late leaves from higher up
# The tree stage aims at 420 ps for the latest sink; run 27 had lane 1's
# output registers, placed next to the window stage, at 458 ps.
set tree_aim 420
unset_timing_derate
refeed_late_leaves [expr {$tree_aim - 5}] [median_arrival] 45 0 22 $clock_buffer
detailed_placement
estimate_parasitics -placement
read_sdc $root_dir/constraints/func.sdc
unset_timing_derate
report_branches "cts: late leaves fed"

# Balance the leaf nets
# Each leaf net whose mean arrival lies more than 15 ps before the median
# gets delay buffers ahead of its leaf buffer, about 20 ps each. Late sinks
# are left where the tree put them, because moving them onto earlier nets
# slowed those nets' whole subtrees. Derates are off while the arrivals are
# read.
foreach pass {1 2} {
    unset_timing_derate
    delay_early_leaves $pass [median_arrival] 20 15 $clock_buffer
    detailed_placement
    estimate_parasitics -placement
    read_sdc $root_dir/constraints/func.sdc
}
unset_timing_derate
report_branches "cts: balanced"
report_clock_slew "cts: balanced" $clock_slew

# Order the scan chains by clock leaf
# Placement stitched each chain west to east through a band of flops, so
# most scan hops ran between leaves and many between gate branches, where
# the derates charge the whole uncommon insertion against one
# clock-to-output delay. Each chain keeps its flops and ports and is
# restitched subtree by subtree.
set chain_lengths [order_scan_chains "cts: scan order" $scan_chains]
check_scan_chains "cts: scan order" $chain_lengths
estimate_parasitics -placement
read_sdc $root_dir/constraints/func.sdc
report_corners "cts: before repair"

# Repair setup at SS
# The margin covers the routed wires. The placement estimate reads the 200
# worst routed paths a mean 7 ps too well (10 ps from the clock on M5), with
# a spread of 53 ps.
puts "cts: repair_timing -setup"
set setup_margin 40
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Repair hold, judged at FF
# Case analysis holds the scan enable and test mode low, which hides the
# shift paths from hold repair, so both are released for this step. Their
# own paths to the scan and gate enables stay out of it, since every mode
# holds both ports constant. The margin of 6 ps, half the 12 ps of release
# 1.1, left 2,353 hold buffers at this stage in run 31 against 3,389 in run
# 30; the routed ECO repairs hold with 10 ps on the extracted wires.
puts "cts: repair_timing -hold"
set hold_margin 6
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
report_hold_pairs "cts: before hold repair" FF 100000
repair_timing -hold -hold_margin $hold_margin
report_corners "cts: shift paths included" hold
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports

# Legalize
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
check_scan_chains "cts: scan chains" $chain_lengths
estimate_parasitics -placement

# Report timing
file mkdir $report_dir
set timing_report $report_dir/cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_corners cts

# Report the tree
foreach corner {SS FF} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
}
report_tree cts
report_cts -out_file $report_dir/cts.txt
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
puts "cts: clock gates $gates"
report_buffers cts
report_hold_buffers cts
report_clock_slew cts $clock_slew
report_design_area

write_db $build_dir/4_cts.odb
puts "cts: done"
