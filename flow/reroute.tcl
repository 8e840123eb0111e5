# Reroute after a routed repair
# Sourced by eco.tcl once the repaired cells are legalized. It expects $stage
# (the log tag) and $output (the database to write).
#
# Every signal wire is dropped and the design is routed again on the global
# route guides, all but the clock nets whose cells stayed in place. Routing
# only the changed nets kept the wires of their neighbours, and in run 20
# those wires left pins of untouched cells beside a repair without an access
# point (DRT-1231) on attempt after attempt. A full reroute computes the
# access of every pin and meets no such pin. It expects $locked, the cells
# that the repair left in place.

# Drop the wires, but keep the clock's
# A clock net whose cells all stayed where they were keeps its wires, so the
# tree keeps the latency and skew that the repair was judged on. In run 24
# the full reroute of the clock too left a hold miss of -3.7 ps at FF where
# the repair had estimated +10.0 ps.
set unchanged {}
foreach inst $locked {
    dict set unchanged [$inst getName] 1
}
set dropped 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        set intact 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] in {FIXED FIRM COVER}} continue
            if {![dict exists $unchanged [$inst getName]]} {
                set intact 0
                break
            }
        }
        if {$intact} {
            incr kept
            continue
        }
    }
    odb::dbWire_destroy $wire
    incr dropped
}
puts "$stage: $dropped wires dropped and routed again, $kept clock nets keep their wires"

# Route
set drc_report $report_dir/${output}_drc.rpt
puts "$stage: detailed_route with $threads threads"
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    puts "$stage: detailed_route stopped: $message"
    exit 1
}
step_done $stage "detailed route"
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
step_done $stage "checks and writing"
puts "$stage: done"
