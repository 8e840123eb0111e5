# Reroute after a routed repair
# Sourced by eco.tcl and fix.tcl once the repaired cells are legalized. It
# expects $stage (the log tag), $before (each cell's master and location
# before the repair) and $output (the database to write).
#
# The touched mode drops the wires of the changed cells' nets and of their
# neighbours in the same row within 1 um, and keeps every other wire. The
# router computes pin access only for the nets that it routes, so it can meet
# a pin without an access point (DRT-1231) on an untouched net beside a
# change. The script then exits with status 3, and flow/route_round.sh runs the
# round again with the cells of those pins added to the changed ones
# (ROUTE_PINS_FROM names the logs that list them). The all mode, the last
# fallback, drops every wire and keeps the guides. It costs as much as the
# first detailed route and moves every parasitic that the repair read.
set mode [expr {[info exists ::env(ROUTE_MODE)] ? $::env(ROUTE_MODE) : "touched"}]

# Find the changed cells
set changed {}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict lappend rows [[$inst getBBox] yMin] $inst
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    lappend changed $inst
}

# Add the cells of pins that had no access point
set blocked 0
set blocked_cells {}
if {[info exists ::env(ROUTE_PINS_FROM)]} {
    foreach log $::env(ROUTE_PINS_FROM) {
        if {[catch {open $log r} channel]} {
            puts "$stage: cannot read $log"
            exit 1
        }
        foreach line [split [read $channel] "\n"] {
            if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                puts "$stage: no cell $inst_name, named in $log"
                exit 1
            }
            if {[lsearch -exact $changed $inst] < 0} {
                lappend changed $inst
                incr blocked
            }
            if {[lsearch -exact $blocked_cells $inst] < 0} {
                lappend blocked_cells $inst
            }
        }
        close $channel
    }
    puts "$stage: $blocked cells whose pins lacked access added to the changed ones"
}

# Drop the wires to route again
set touched {}
if {$mode eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
} else {
    set reach [expr {round(1.0 * $dbu)}]
    foreach inst $changed {
        set box [$inst getBBox]
        foreach other [dict get $rows [$box yMin]] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
}
# Clear the ground around each cell whose pin had no access point
# Dropping the wires of the cell's own row was not enough in run 20: the
# same scan enable pin stayed without an access point. Every net whose
# global route guide comes within 1 um of such a cell is routed again too.
if {$mode ne "all" && [llength $blocked_cells] > 0} {
    set reach [expr {round(1.0 * $dbu)}]
    set windows {}
    foreach inst $blocked_cells {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set hit 0
        foreach guide [$net getGuides] {
            set b [$guide getBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            dict set touched [$net getName] $net
            incr cleared
        }
    }
    puts "$stage: $cleared more nets whose guides pass within 1 um of those cells"
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$stage: [llength $changed] changed cells, [dict size $touched] nets to route again ($mode)"

# Route
set drc_report $report_dir/${output}_drc.rpt
puts "$stage: detailed_route with $threads threads"
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    puts "$stage: detailed_route stopped: $message"
    exit [expr {$mode eq "all" ? 1 : 3}]
}
if {![file exists $drc_report]} {
    puts "$stage: the router wrote no DRC report"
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
puts "$stage: $violations DRC violations"
if {![design_is_routed -verbose]} {
    puts "$stage: some nets are left unrouted"
    exit 1
}
set antenna_nets [check_antennas -report_file $report_dir/${output}_antennas.txt]
puts "$stage: $antenna_nets nets break antenna rules"
report_buffers $stage
report_design_area

# Keep a routing with violations under another name
if {$violations > 0} {
    write_db $build_dir/$output-drc.odb
    exit 1
}
write_db $build_dir/$output.odb
puts "$stage: done"
