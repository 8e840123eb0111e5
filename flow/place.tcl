# Placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the design
source $platform/liberty_suppressions.tcl
foreach lib [concat [std_libs SS] [macro_libs]] {
    read_liberty $lib
}
read_db $build_dir/3_1_global.odb
source $platform/setRC.tcl
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Give each tied pin a tie cell of its own beside it
puts "place: tie cells"
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Buffer the ports
# Case analysis holds the scan enable and test mode low, which hides their
# loads (every flop and every clock gate) from buffer_ports and the repair, so
# both are released for these steps.
puts "place: buffer_ports"
unset_case_analysis [get_ports {scan_en scan_mode}]
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs

# Move each port buffer to its pin
# The port's own net is kept out of later repairs, so that its buffer stays
# beside the pin and the SoC sees one buffer input or output at every port.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set found 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $existing [$inst getName]]} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr port_buffers
        set found 1
    }
    if {$found} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "place: $port_buffers port buffers placed at their pins"
detailed_placement

# Repair slew, capacitance and fanout
puts "place: repair_design"
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at SS
# Without it the placed slack was about 500 ps worse, mostly for want of faster Vt.
# The margin stands for the propagated clock, which took a mean 21 ps from the
# worst register paths once the tree was built, and for the tree's
# legalization (3 ps).
puts "place: repair_timing"
set setup_margin 25
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS
puts "place: timing at SS"
estimate_parasitics -placement
file mkdir $report_dir
set timing_report $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_wns
report_tns
report_worst_slack -min

# Report the worst setup path of each unit
set units {stream_in frame_buffer configuration unpacker side_info exponent bit_alloc dequant sweep transform frame_ctrl}
set unit_report $report_dir/place_units.txt
set channel [open $unit_report w]
foreach unit $units {
    set pins [get_pins -quiet "$unit.*/D"]
    if {[llength $pins] == 0} continue
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} continue
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts $channel [format "%-14s %8.1f ps" $unit $slack]
    puts [format "place: worst setup slack in %-14s %8.1f ps" $unit $slack]
}
close $channel
foreach unit $units {
    set pins [get_pins -quiet "$unit.*/D"]
    if {[llength $pins] == 0} continue
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1 >> $unit_report
}

# Report the unpacker loop
# The bit pointer is the offset register, which feeds itself every field.
set unpacker_report $report_dir/place_unpacker.txt
report_checks -path_delay max -from [get_cells -quiet unpacker.*] -to [get_pins -quiet unpacker.*/D] \
    -group_path_count 3 -format full_clock_expanded -digits 1 > $unpacker_report
set pointer [get_cells -quiet unpacker.offset*]
if {[llength $pointer] > 0} {
    set ends [find_timing_paths -from $pointer -to [get_pins -quiet unpacker.offset*/D] -path_delay max]
    if {[llength $ends] > 0} {
        puts [format "place: unpacker pointer loop slack %.1f ps" [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    report_checks -path_delay max -from $pointer -to [get_pins -quiet unpacker.offset*/D] \
        -format full_clock_expanded -digits 1 >> $unpacker_report
}

# Report the Vt mix
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr flavours($flavour)
    }
}
set kit_cells [expr {$flavours(L) + $flavours(R) + $flavours(SL)}]
puts [format "place: cells LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $flavours(L) $flavours(R) $flavours(SL) \
    [expr {100.0 * $flavours(SL) / $kit_cells}]]

# Report area
report_design_area

write_db $build_dir/3_place.odb
puts "place: done"
