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
