# Scan chain order by clock leaf

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the next scan input or the scan_out port below a net
# Buffers and inverters that repair put on the way are followed.
proc next_scan_stage {net chain} {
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
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list broken {}]
}

# Follow a chain from scan_in to scan_out
# Returns whether it reached scan_out, and its flops in order.
proc trace_scan_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set limit [llength [$block getInsts]]
    set state broken
    while {$net ne "NULL" && [llength $flops] <= $limit} {
        lassign [next_scan_stage $net $chain] state flop
        if {$state ne "flop"} break
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return [list [expr {$state eq "end"}] $flops]
}

# Find the load that carries a chain's last output to scan_out
# Single-input cells that drive nothing else are taken back to the flop, so
# the port's own buffers move with it.
proc scan_out_load {chain} {
    set block [ord::get_db_block]
    set load [$block findBTerm "scan_out\[$chain\]"]
    set net [$load getNet]
    while 1 {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {[scan_flop $inst]} {
            return $load
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "scan_out\[$chain\] is driven through [$inst getName], which is not a buffer or inverter"
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            return $load
        }
        set load [lindex $inputs 0]
        set net [$load getNet]
    }
}

proc load_point {load} {
    if {[string match *dbBTerm* $load]} {
        set box [$load getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [inst_center [$load getInst]]
}

proc driver_point {net} {
    set driver [clock_driver $net]
    if {$driver ne "NULL"} {
        return [inst_center [$driver getInst]]
    }
    return [load_point [lindex [$net getBTerms] 0]]
}

# Tree nets from the root down to a flop's clock net
proc clock_path {net} {
    global clock_paths
    set id [$net getId]
    if {[info exists clock_paths($id)]} {
        return $clock_paths($id)
    }
    set path {}
    set driver [clock_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input NULL
        if {[is_clock_gate $inst]} {
            set input [$inst findITerm CLK]
        } elseif {[is_clock_buffer $inst]} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set path [clock_path [$input getNet]]
        }
    }
    lappend path $id
    set clock_paths($id) $path
    return $path
}

# Order points into a short open path from start to end
# Nearest neighbour from the start, then 2-opt with both ends held. Returns
# the indices of the points in order.
proc open_path {points start end} {
    set left {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend left $index
    }
    set route [list $start]
    set order {}
    set here $start
    while {[llength $left] > 0} {
        set best 0
        set best_distance Inf
        for {set position 0} {$position < [llength $left]} {incr position} {
            set distance [manhattan $here [lindex $points [lindex $left $position]]]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
        }
        set index [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $index
        set here [lindex $points $index]
        lappend route $here
    }
    lappend route $end

    # Reverse any stretch that shortens the route
    set last [expr {[llength $route] - 1}]
    if {$last > 200} {
        return $order
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 0} {$first < $last - 2} {incr first} {
            for {set second [expr {$first + 2}]} {$second < $last} {incr second} {
                set a [lindex $route $first]
                set b [lindex $route $first+1]
                set c [lindex $route $second]
                set d [lindex $route $second+1]
                if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
                    set route [lreplace $route $first+1 $second {*}[lreverse [lrange $route $first+1 $second]]]
                    set order [lreplace $order $first $second-1 {*}[lreverse [lrange $order $first $second-1]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $order
}

# Order flops by the clock tree, then by position
# Each flop is a list of instance, point and clock path. Every subtree is
# visited in one stretch, so consecutive flops part as low in the tree as
# the chain's flop set allows, and the subtrees of a net follow a short path
# by their centroids.
proc order_by_tree {flops level start end} {
    set groups {}
    foreach flop $flops {
        set path [lindex $flop 2]
        set key [expr {[llength $path] > $level + 1 ? [lindex $path $level+1] : "own"}]
        dict lappend groups $key $flop
    }
    if {[dict size $groups] == 1} {
        if {[dict exists $groups own]} {
            set points [lmap flop $flops {lindex $flop 1}]
            return [lmap index [open_path $points $start $end] {lindex $flops $index}]
        }
        return [order_by_tree $flops [expr {$level + 1}] $start $end]
    }

    set keys [dict keys $groups]
    set centroids {}
    foreach key $keys {
        set members [dict get $groups $key]
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [lindex $flop 1] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centroids [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set order [open_path $centroids $start $end]
    set result {}
    set here $start
    for {set position 0} {$position < [llength $order]} {incr position} {
        set key [lindex $keys [lindex $order $position]]
        set next [expr {$position + 1 < [llength $order] ? [lindex $centroids [lindex $order $position+1]] : $end}]
        set members [dict get $groups $key]
        if {$key eq "own"} {
            set points [lmap flop $members {lindex $flop 1}]
            set part [lmap index [open_path $points $here $next] {lindex $members $index}]
        } else {
            set part [order_by_tree $members [expr {$level + 1}] $here $next]
        }
        lappend result {*}$part
        set here [lindex $part end 1]
    }
    return $result
}

# Count leaf and branch changes and the flop-to-flop length of the chains
proc scan_order_figures {chains branches} {
    set leaf_changes 0
    set branch_changes 0
    set length 0
    set longest 0
    foreach flops $chains {
        set previous ""
        foreach flop $flops {
            set net [[$flop findITerm CLK] getNet]
            set point [inst_center $flop]
            if {$previous ne ""} {
                lassign $previous previous_net previous_point
                if {$net ne $previous_net} {
                    incr leaf_changes
                    set name [$net getName]
                    set previous_name [$previous_net getName]
                    if {![dict exists $branches $name] || ![dict exists $branches $previous_name]
                        || [dict get $branches $name] ne [dict get $branches $previous_name]} {
                        incr branch_changes
                    }
                }
                set hop [manhattan $point $previous_point]
                incr length $hop
                set longest [expr {max($longest, $hop)}]
            }
            set previous [list $net $point]
        }
    }
    return [list $leaf_changes $branch_changes $length $longest]
}

# Check that every chain runs from scan_in to scan_out over its own flops
# Stops the stage on a broken chain, a changed length or a flop in two
# chains or none.
proc check_scan_chains {stage lengths} {
    set block [ord::get_db_block]
    set seen {}
    set problems {}
    for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
        lassign [trace_scan_chain $chain] complete flops
        if {!$complete} {
            lappend problems "chain $chain broken after [llength $flops] flops"
        }
        if {[llength $flops] != [lindex $lengths $chain]} {
            lappend problems "chain $chain has [llength $flops] flops, not [lindex $lengths $chain]"
        }
        foreach flop $flops {
            dict incr seen [$flop getName]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        incr count
        set times [expr {[dict exists $seen [$inst getName]] ? [dict get $seen [$inst getName]] : 0}]
        if {$times != 1} {
            lappend problems "[$inst getName] is in $times chains"
        }
    }
    if {[llength $problems] > 0} {
        foreach problem [lrange $problems 0 9] {
            puts "$stage: $problem"
        }
        error "$stage: [llength $problems] scan chain faults"
    }
    puts "$stage: [llength $lengths] chains complete, $count scan flops each in one chain"
}

# Restitch every chain in clock tree order
# Each scan input hangs on its predecessor's own QN net, ahead of any buffer
# that placement repair put on that net. Every hop then inverts exactly once
# and carries no buffer delay, and a buffer that drove only a scan input is
# removed. The first scan input stays on the net it came from, and the
# scan_out port with its buffers moves to the new last flop.
proc order_scan_chains {stage chain_count} {
    global clock_paths
    array unset clock_paths
    set block [ord::get_db_block]
    set branches [clock_branches]
    set old_chains {}
    set new_chains {}
    set lengths {}
    set freed {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_scan_chain $chain] complete flops
        if {!$complete || [llength $flops] == 0} {
            error "$stage: chain $chain is broken before ordering"
        }
        lappend old_chains $flops
        lappend lengths [llength $flops]
        set entry [[[lindex $flops 0] findITerm SI] getNet]
        set exit_load [scan_out_load $chain]

        # Order the flops
        set items {}
        foreach flop $flops {
            lappend items [list $flop [inst_center $flop] [clock_path [[$flop findITerm CLK] getNet]]]
        }
        set ordered [lmap item [order_by_tree $items -1 [driver_point $entry] [load_point $exit_load]] {lindex $item 0}]
        if {[llength $ordered] != [llength $flops]} {
            error "$stage: chain $chain lost flops while ordering"
        }
        lappend new_chains $ordered

        # Restitch scan inputs and scan_out
        set previous $entry
        foreach flop $ordered {
            set input [$flop findITerm SI]
            set net [$input getNet]
            if {$net ne $previous} {
                $input disconnect
                $input connect $previous
                lappend freed $net
            }
            set previous [[$flop findITerm QN] getNet]
        }
        if {[$exit_load getNet] ne $previous} {
            lappend freed [$exit_load getNet]
            $exit_load disconnect
            $exit_load connect $previous
        }
    }

    # Remove buffers left driving nothing
    set removed 0
    set destroyed {}
    foreach net [lsort -unique $freed] {
        while {$net ne "NULL" && ![dict exists $destroyed $net] && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} break
            set driver [clock_driver $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
            set inst [$driver getInst]
            set input_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict set destroyed $net 1
            incr removed
            set net $input_net
        }
    }

    lassign [scan_order_figures $old_chains $branches] leaf_before branch_before length_before longest_before
    lassign [scan_order_figures $new_chains $branches] leaf_after branch_after length_after longest_after
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s: leaf changes along the chains %d before, %d after" $stage $leaf_before $leaf_after]
    puts [format "%s: branch changes along the chains %d before, %d after" $stage $branch_before $branch_after]
    puts [format "%s: flop to flop %.1f mm before, %.1f mm after, longest hop %.1f um before, %.1f um after" $stage \
        [expr {$length_before / 1000.0 / $dbu}] [expr {$length_after / 1000.0 / $dbu}] \
        [expr {$longest_before / double($dbu)}] [expr {$longest_after / double($dbu)}]]
    puts "$stage: $removed buffers removed that drove only scan inputs"
    return $lengths
}
