# Unpacker loop at one corner

source [file join [file dirname [info script]] check_load.tcl]

# Find the bit pointer and its one-hot copy
set pointer [get_cells -quiet -regexp {unpacker\.offset(_select)?\[[0-9]+\].*}]
set pointer_inputs {}
foreach pin [get_pins -quiet -of_objects $pointer] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pointer_inputs $pin
    }
}
puts "unpacker: [llength $pointer] pointer flops"
if {[llength $pointer] == 0 || [llength $pointer_inputs] != [llength $pointer]} {
    puts "unpacker: FAIL at $corner, no unpacker.offset flops with a D pin"
    exit 1
}

# Judge the worst setup and hold path of the loop
file mkdir $::env(CHECK_OUT)
set report $::env(CHECK_OUT)/unpacker_loop_$corner.txt
file delete $report
set misses 0
foreach check {max min} name {setup hold} {
    set ends [find_timing_paths -from $pointer -to $pointer_inputs -path_delay $check -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "unpacker: MISS no $name path from the pointer to itself"
        incr misses
        continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    set ok [expr {$slack >= 0}]
    puts [format "unpacker: %-4s %s slack %.1f ps to %s" [expr {$ok ? "ok" : "MISS"}] $name $slack \
        [get_full_name [[[lindex $ends 0] vertex] pin]]]
    incr misses [expr {!$ok}]
    report_checks -from $pointer -to $pointer_inputs -path_delay $check -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}
puts "unpacker: paths in $report"

if {$misses > 0} {
    puts "unpacker: FAIL at $corner, $misses misses"
    exit 1
}
puts "unpacker: PASS at $corner"
