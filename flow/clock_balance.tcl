# Clock balancing and branch report

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc is_clock_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc new_clock_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Median rising arrival at the flop clock pins
proc median_arrival {} {
    set values {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        error "no clocked registers"
    }
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Leaf nets: tree nets that drive register or SRAM clock pins
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isClocked] || [is_clock_gate [$iterm getInst]]} continue
            set arrival [clock_arrival $iterm]
            if {$arrival ne ""} {
                lappend sinks [list $iterm $arrival]
            }
        }
        if {[llength $sinks] > 0} {
            lappend leaves [list $net $driver $sinks]
        }
    }
    return $leaves
}

# Delay each early leaf net ahead of its leaf buffer
proc delay_early_leaves {pass target step tolerance master} {
    set block [ord::get_db_block]
    set added 0
    set nets 0
    foreach leaf [clock_leaves] {
        lassign $leaf net driver sinks
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 1]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        if {$mean >= $target - $tolerance} continue
        set leaf_buffer [$driver getInst]
        lassign [$leaf_buffer getLocation] x y
        set input [$leaf_buffer findITerm A]
        set upstream [$input getNet]
        $input disconnect
        set count [expr {max(1, round(($target - $mean) / $step))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [new_clock_buffer $master clock_delay_${pass}_$added $x $y]
            set delay_net [odb::dbNet_create $block clock_delay_net_${pass}_$added]
            $delay_net setSigType CLOCK
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm Y] connect $delay_net
            set upstream $delay_net
            incr added
        }
        $input connect $upstream
        incr nets
    }
    puts [format "cts: balance pass %d, target %.1f ps, %d delay buffers on %d leaf nets" $pass $target $added $nets]
}

# Name the branch of every tree net: the gate or free-register buffer above it, or the root
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    set starts [list [list [[$block findBTerm clk] getNet] root]]
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend starts [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[string match clock_free_* [$inst getName]]} {
            lappend starts [list [[$inst findITerm Y] getNet] [$inst getName]]
        }
    }
    foreach start $starts {
        lassign $start net branch
        set stack [list $net]
        while {[llength $stack] > 0} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            dict set branches [$net getName] $branch
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
    return $branches
}

# Registers one combinational cone away from a data port
# Scan ports are held by case analysis in functional mode and stay out.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|scan_en|scan_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set stack [list $net]
        set seen {}
        while {[llength $stack] > 0} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward == [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_clock_gate $inst]} continue
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward != [$other isOutputSignal]} continue
                    set next [$other getNet]
                    if {$next ne "NULL" && ![$next isSpecial]} {
                        lappend stack $next
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc report_spread {stage label values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    puts [format "%s: %-32s %6d sinks, %6.1f to %6.1f ps, mean %6.1f ps, spread %6.1f ps" $stage $label \
        [llength $values] [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
    return $mean
}

# Report insertion by branch, without derates
# Gate lines give the arrival at the gate's clock pin.
proc report_branches {stage} {
    set block [ord::get_db_block]
    set branches [clock_branches]
    set groups {}
    set flops {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            set arrival [clock_arrival $iterm]
            if {$arrival eq ""} continue
            if {[is_clock_gate $inst]} {
                puts [format "%s: gate %-40s clock pin at %6.1f ps" $stage [$inst getName] $arrival]
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                dict lappend groups SRAMs $arrival
                continue
            }
            set branch [expr {[dict exists $branches [[$iterm getNet] getName]] ? [dict get $branches [[$iterm getNet] getName]] : "other"}]
            dict lappend groups $branch $arrival
            dict set flops [$inst getName] $arrival
        }
    }
    set every {}
    foreach branch [lsort [dict keys $groups]] {
        report_spread $stage $branch [dict get $groups $branch]
        lappend every {*}[dict get $groups $branch]
    }
    set mean [report_spread $stage "flops" [dict values $flops]]
    report_spread $stage "flops and SRAMs" $every
    set ports {}
    set worst 0.0
    set worst_name ""
    foreach name [port_registers] {
        if {![dict exists $flops $name]} continue
        set arrival [dict get $flops $name]
        lappend ports $arrival
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_name $name
        }
    }
    if {[llength $ports] > 0} {
        report_spread $stage "port registers" $ports
        puts [format "%s: port register farthest from the flop mean %s, %.1f ps" $stage $worst_name $worst]
    }
}

# Clock pins of registers and SRAMs, against the other loads of a clock net
proc is_clock_sink {iterm} {
    return [expr {[$iterm isClocked] && ![is_clock_gate [$iterm getInst]]}]
}

# Halve a group of sinks along its longer side until each part fits
# A part fits with at most $size sinks, none farther than $reach from the
# part's centroid. Each sink is a list of iterm, x and y.
proc sink_groups {sinks reach size} {
    set count [llength $sinks]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set far 0.0
    foreach sink $sinks {
        set far [expr {max($far, abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y))}]
    }
    if {($count <= $size && $far <= $reach) || $count == 1} {
        return [list [list $sinks $center_x $center_y]]
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {$count / 2}]
    return [concat [sink_groups [lrange $sorted 0 $half-1] $reach $size] \
        [sink_groups [lrange $sorted $half end] $reach $size]]
}

# Give a group of sinks a clock buffer of its own on a net
proc group_buffer {master name input_net group} {
    set block [ord::get_db_block]
    lassign $group sinks x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output_net
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2)}]
    $buffer setPlacementStatus PLACED
}

# Split the leaf nets whose sinks lie beyond the leaf buffer's reach
# A leaf net keeps its first group on its buffer, which moves to the group's
# centroid, and its other groups get buffers beside it on the parent net, so
# that no sink gains a level. Sinks on a net that also drives buffers or
# gates get buffers of their own on that net. Hanging the extra groups on
# the parent of the nearest leaf instead crowded the long bottom nets of the
# lane trees and put 25 ps on their latest sinks.
proc split_leaves {master reach size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_dbu [expr {$reach * $dbu}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set added 0
    set split 0
    set mixed 0
    foreach net $nets {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set sinks {}
        set others 0
        set far 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![is_clock_sink $iterm]} {
                # Count what carries the clock on, not the tree builder's dummy loads
                set load [$iterm getInst]
                if {[is_clock_gate $load] || ([is_clock_buffer $load] && [[$load findITerm Y] getNet] ne "NULL")} {
                    incr others
                }
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {[llength $sinks] == 0} continue
        set leaf [expr {$others == 0 && [is_clock_buffer [$driver getInst]]}]
        if {$leaf && $far <= $reach_dbu && [llength $sinks] <= $size} continue
        set groups [sink_groups $sinks $reach_dbu $size]
        if {$leaf} {
            set leaf_buffer [$driver getInst]
            set input [[$leaf_buffer findITerm A] getNet]
            lassign [lindex $groups 0] - x y
            set box [$leaf_buffer getBBox]
            $leaf_buffer setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2)}]
            set groups [lrange $groups 1 end]
            incr split
        } else {
            set input $net
            incr mixed
        }
        foreach group $groups {
            group_buffer $master clock_leaf_$added $input $group
            incr added
        }
    }
    puts [format "cts: %d leaf nets split and %d nets with sinks beside buffers, %d leaf buffers added (reach %.0f um, up to %d sinks)" \
        $split $mixed $added $reach $size]
}

# Clock sinks below a net, through the tree's buffers
proc branch_sinks {net} {
    set sinks {}
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            } elseif {[is_clock_buffer [$iterm getInst]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Delay each early branch ahead of its gate or free-register buffer
# Every branch's arrivals are read before the first edit, since an edit on
# the root net leaves it without parasitics until the next estimate. The
# count rounds down and keeps the branch's latest sink before the latest
# sink of the tree, so that no branch ends late, and the leaf passes mend
# the rest.
proc delay_early_branches {pass target step tolerance master} {
    set block [ord::get_db_block]
    set branches {}
    set ceiling 0.0
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lassign {CLK GCLK} input_name output_name
        } elseif {[string match clock_free_* [$inst getName]]} {
            lassign {A Y} input_name output_name
        } else {
            continue
        }
        set sum 0.0
        set count 0
        set latest 0.0
        foreach iterm [branch_sinks [[$inst findITerm $output_name] getNet]] {
            set arrival [clock_arrival $iterm]
            if {$arrival eq ""} continue
            set sum [expr {$sum + $arrival}]
            set latest [expr {max($latest, $arrival)}]
            incr count
        }
        if {$count == 0} continue
        set ceiling [expr {max($ceiling, $latest)}]
        lappend branches [list $inst $input_name [expr {$sum / $count}] $latest]
    }
    set early {}
    foreach branch $branches {
        lassign $branch inst input_name mean latest
        set buffers 0
        if {$mean < $target - $tolerance} {
            set buffers [expr {max(0, min(int(($target - $mean) / $step), int(($ceiling - $latest) / $step)))}]
        }
        puts [format "cts: balance pass %d, branch %-24s mean %6.1f ps, latest %6.1f ps, %d delay buffers" \
            $pass [$inst getName] $mean $latest $buffers]
        if {$buffers > 0} {
            lappend early [list $inst $input_name $buffers]
        }
    }
    set added 0
    foreach entry $early {
        lassign $entry inst input_name buffers
        lassign [$inst getLocation] x y
        set input [$inst findITerm $input_name]
        set upstream [$input getNet]
        $input disconnect
        for {set index 0} {$index < $buffers} {incr index} {
            set buffer [new_clock_buffer $master clock_branch_delay_${pass}_$added $x $y]
            set delay_net [odb::dbNet_create $block clock_branch_delay_net_${pass}_$added]
            $delay_net setSigType CLOCK
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm Y] connect $delay_net
            set upstream $delay_net
            incr added
        }
        $input connect $upstream
    }
    puts [format "cts: balance pass %d, target %.1f ps, %d delay buffers ahead of branches" $pass $target $added]
}

# Report the worst clock slew at register and SRAM clock pins
proc report_clock_slew {stage limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -filter "is_clock" -of_objects [get_cells -quiet -filter "is_memory == 1" *]]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "cts: worst clock sink slew %.1f ps at %s, %d sinks over %.0f ps" $worst $worst_pin $over $limit]
}

# Branch of each register, from the net at its clock pin
proc register_branch {pin branches} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return "port"
    }
    foreach clock_pin [get_pins -of_objects $cell] {
        if {![get_property $clock_pin is_clock]} continue
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net eq ""} break
        # The database escapes the brackets in net names, the timer does not
        set name [string map {[ \\[ ] \\]} [get_full_name $net]]
        if {[dict exists $branches $name]} {
            return [dict get $branches $name]
        }
        break
    }
    return "other"
}

# Report hold misses by the branches that launch and capture them
proc report_hold_pairs {stage scene limit} {
    set branches [clock_branches]
    set pairs {}
    set scan 0
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set key "[register_branch $start $branches] to [register_branch $end $branches]"
        dict incr pairs $key
        if {[string match */SI [get_full_name $end]]} {
            incr scan
        }
        incr count
    }
    puts "$stage: $count hold misses at $scene, $scan of them at scan inputs"
    foreach {pair number} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 23] {
        puts [format "%s:   %6d %s" $stage $number $pair]
    }
}

# Count the hold buffers by the pins they end at
proc report_hold_buffers {stage} {
    set block [ord::get_db_block]
    set kinds {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set ends {}
        set stack [list [[$inst findITerm Y] getNet]]
        while {[llength $stack] > 0} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match hold* [$load getName]]} {
                    lappend stack [[$load findITerm Y] getNet]
                } elseif {[$master isBlock]} {
                    dict set ends SRAM 1
                } elseif {[$master isSequential] && $pin in {SI D}} {
                    dict set ends $pin 1
                } else {
                    dict set ends logic 1
                }
            }
        }
        set names [dict keys $ends]
        set kind [expr {[llength $names] == 1 ? [lindex $names 0] : "mixed"}]
        dict incr kinds $kind
    }
    set total 0
    foreach kind [dict keys $kinds] {
        incr total [dict get $kinds $kind]
    }
    puts "$stage: hold buffers $total"
    foreach kind [lsort [dict keys $kinds]] {
        puts [format "%s:   ending at %-6s %6d" $stage $kind [dict get $kinds $kind]]
    }
}

# Deepest count of clock gates above a register, stopping at two
# SRAMs are left out: an SRAM's own gate stands below its unit's gate.
proc check_gate_depth {} {
    set deepest 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_clock_gate $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            set depth 0
            set net [$iterm getNet]
            while {$net ne "NULL" && [set driver [clock_driver $net]] ne "NULL"} {
                set upper [$driver getInst]
                if {[is_clock_gate $upper]} {
                    incr depth
                    set net [[$upper findITerm CLK] getNet]
                } elseif {[is_clock_buffer $upper]} {
                    set net [[$upper findITerm A] getNet]
                } else {
                    break
                }
            }
            if {$depth > 1} {
                error "[$inst getName] is clocked through $depth clock gates"
            }
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    return $deepest
}

# Feed each late leaf net from higher up its branch, through a chain
# A leaf whose flops placement drew far from the rest of their branch sits
# at the end of long tree wires (run 27: lane 1's output registers 150 um
# west of the lane's gate, 458 ps at SS against a median of 370). The leaf
# buffer is fed instead from the ancestor net whose estimated arrival at the
# leaf, through buffers at most $span apart, lands nearest the median; the
# leaf passes delay it if it comes early. Nets above a clock gate and a
# gate's own output net stay out. A second pass on run 27's tree loaded the
# taps of the first until the core's latest sink moved from 421 to 443 ps.
proc refeed_late_leaves {limit target span level_delay stage_delay master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added 0
    set fed 0
    set taps {}
    foreach leaf [clock_leaves] {
        lassign $leaf net driver sinks
        set latest 0.0
        foreach sink $sinks {
            set latest [expr {max($latest, [lindex $sink 1])}]
        }
        if {$latest <= $limit} continue
        set leaf_buffer [$driver getInst]
        set input [$leaf_buffer findITerm A]
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        set leaf_arrival [clock_arrival $input]
        if {$leaf_arrival eq ""} continue

        # Walk up to the branch's top net
        set candidates {}
        set up_net [$input getNet]
        set up_driver [clock_driver $up_net]
        set level 0
        while {$up_driver ne "NULL" && [is_clock_buffer [$up_driver getInst]]} {
            set up_inst [$up_driver getInst]
            set up_input [$up_inst findITerm A]
            set up_net [$up_input getNet]
            set arrival [clock_arrival $up_input]
            incr level
            if {$arrival eq ""} break
            set up_driver [clock_driver $up_net]
            # A gate's own output net is left alone: its weak driver would slow the whole branch
            if {$up_driver eq "NULL" || ![is_clock_buffer [$up_driver getInst]]} break
            lassign [$up_inst getLocation] x y
            set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double([$block getDbUnitsPerMicron])}]
            set stages [expr {int(ceil($distance / $span))}]
            set estimate [expr {$arrival + $level_delay + $stages * $stage_delay + ($latest - $leaf_arrival)}]
            lappend candidates [list [expr {abs($estimate - $target)}] $up_net $x $y $stages $estimate]
        }
        # Each chain loads its tap, so a tap takes at most four
        set chosen ""
        foreach candidate [lsort -real -index 0 $candidates] {
            set name [[lindex $candidate 1] getName]
            if {![dict exists $taps $name] || [dict get $taps $name] < 4} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} continue
        lassign $chosen - tap_net tap_x tap_y stages estimate
        if {$estimate >= $latest - 10.0} continue
        dict incr taps [$tap_net getName]

        # Chain from the tap to the leaf buffer
        $input disconnect
        set upstream $tap_net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set fraction [expr {double($stage + 1) / ($stages + 1)}]
            set buffer [new_clock_buffer $master clock_refeed_$added \
                [expr {$tap_x + $fraction * ($leaf_x - $tap_x)}] [expr {$tap_y + $fraction * ($leaf_y - $tap_y)}]]
            set chain_net [odb::dbNet_create $block clock_refeed_net_$added]
            $chain_net setSigType CLOCK
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm Y] connect $chain_net
            set upstream $chain_net
            incr added
        }
        $input connect $upstream
        incr fed
        puts [format "cts: leaf %s, latest %.1f ps, fed from %s through %d buffers (estimate %.1f ps)" \
            [$leaf_buffer getName] $latest [$tap_net getName] $stages $estimate]
    }
    puts [format "cts: %d late leaf nets fed from higher up, %d buffers" $fed $added]
}
