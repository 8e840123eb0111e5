# Global route

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the design
source $flow_dir/corners.tcl
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use

# Reserve routing resources
# The lower layers keep more room back, since pin access crowds them in detailed routing.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and read the overflow from the router's table
file mkdir $report_dir
set congestion_report $report_dir/congestion.rpt
proc route_and_count {args} {
    utl::teeStringBegin
    set failed [catch {global_route -congestion_report_file $::congestion_report {*}$args} message]
    set log [utl::teeStringEnd]
    set overflow ""
    foreach line [split $log "\n"] {
        regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
    }
    if {$failed} {
        puts "grt: global_route failed: $message"
        write_db $::build_dir/5_1_grt-failed.odb
        exit 1
    }
    if {$overflow eq ""} {
        if {[lsearch $args -end_incremental] < 0} {
            puts "grt: no congestion table found in the router's report"
            exit 1
        }
        puts "grt: the incremental route printed no congestion table and stopped on no overflow"
        return 0
    }
    return $overflow
}
# Find pin access first, so that a pin without any stops here
puts "grt: global_route"
pin_access
set overflow [route_and_count -verbose]
puts "grt: overflow $overflow after routing"
estimate_parasitics -global_routing
report_corners "grt: before repair"

# Repair on routed parasitics
# Case analysis holds the scan enable and test mode low, which hides their
# loads and the shift paths from repair, so both are released for the
# design and hold steps. Each mode holds both ports constant, so their own
# paths to the scan and gate enables get no hold repair.
global_route -start_incremental
puts "grt: repair_design"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# The setup margin covers the hold buffers, legalization and incremental
# route that follow, and leaves the stage 25 ps. Those cost run 16 53.4 ps
# after 1,577 hold buffers, and run 17, with the tree rebuilt, 6.0 ps after
# 921. Two global routes of one database differed by up to 30 ps.
puts "grt: repair_timing -setup"
set setup_margin 40
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
# Hold takes the tree stage's margin (6 ps). Run 31 ended this stage with
# 2,638 hold buffers, against 3,908 in run 30 at 12 ps.
puts "grt: repair_timing -hold"
set hold_margin 6
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
repair_timing -hold -hold_margin $hold_margin
report_corners "grt: shift paths included" hold
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports
detailed_placement
check_placement -verbose
set overflow [route_and_count -end_incremental]
puts "grt: overflow $overflow after repair"
if {$overflow > 0} {
    exit 1
}

# Repair antennas where the technology has rules
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers > 0} {
    repair_antennas -iterations 3
    check_placement -verbose
} else {
    puts "grt: the technology LEF has no antenna rules"
}

# Report timing
estimate_parasitics -global_routing
set timing_report $report_dir/grt_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_corners grt
foreach corner {SS FF} {
    report_clock_skew -setup -scenes $corner -digits 1
}
report_buffers grt
report_design_area

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
puts "grt: done"
