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

# Name the branch of every tree net: the gate above it, or the root
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    set starts [list [list [[$block findBTerm clk] getNet] root]]
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend starts [list [[$inst findITerm GCLK] getNet] [$inst getName]]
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
