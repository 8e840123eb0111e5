# Final layout

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the design
source $flow_dir/corners.tcl
read_db $build_dir/5_6_eco.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc

# Fill the rows
# Decap cells go in first, so that the plain fillers take only what is left.
set fill_masters {}
foreach flavour $vt_flavours {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
    }
}
foreach flavour $vt_flavours {
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
puts "final: filler_placement"
filler_placement $fill_masters
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master]} {
        incr decaps
    } elseif {[string match FILLER* $master]} {
        incr fillers
    }
}
puts "final: $decaps decap cells, $fillers filler cells"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check placement and routing
check_placement -verbose
if {![design_is_routed]} {
    puts "final: some nets are left unrouted"
    exit 1
}

# Write the views
# Extraction drops the router's patches, so the views are written ahead of
# it, and take their names once the reports have run.
write_db $build_dir/6_final.odb.new
write_verilog $build_dir/6_final.v.new
write_def $build_dir/6_final.def.new

# Extract parasitics
# One set of extraction rules serves both corners; each corner reads the
# SPEF on its own so that fast-corner hold is not left on slow wires.
puts "final: extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build_dir/6_final.spef
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_parasitic_annotation

# Report timing
file mkdir $report_dir
set timing_report $report_dir/final_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_corners final

# Report the shift paths' hold
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set_false_path -hold -from $scan_ports
report_corners "final: shift paths included" hold
unset_path_exceptions -hold -from $scan_ports
set_case_analysis 0 $scan_ports

# Report the tree and power
foreach corner {SS FF} {
    report_clock_skew -setup -scenes $corner -digits 1
    utl::redirectStringBegin
    report_power -scene $corner
    set text [utl::redirectStringEnd]
    puts $text
    if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> leakage total]} {
        puts "final: no power report at $corner"
        exit 1
    }
    puts [format "final: %s power %.1f mW, leakage %.2f mW, at default activity" $corner [expr {1e3 * $total}] [expr {1e3 * $leakage}]]
}
report_tree final
report_design_area

foreach view {odb v def} {
    file rename -force $build_dir/6_final.$view.new $build_dir/6_final.$view
}
puts "final: done"
