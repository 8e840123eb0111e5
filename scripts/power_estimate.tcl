# Power at TT on the workload's activity

set database $::env(POWER_ODB)
set out $::env(POWER_OUT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set ::env(BUILD_DIR) [file dirname $database]
source [file join [file dirname [info script]] .. flow config.tcl]

proc fail {message} {
    puts "power estimate: FAIL, $message"
    exit 1
}

# Read the TT libraries and the database
source $platform/liberty_suppressions.tcl
foreach lib [std_libs TT] {
    read_liberty $lib
}

# Read the SRAM views with combinational read arcs
# The kit's views time the read data from the clock with a rising_edge arc
# but hold no register, so the timer drops the read data's annotated
# activity to zero on the outputs and on every load of their nets. Note that
# the clock then passes the new arcs of the frame buffer, which is ungated,
# so the timer holds its read data at the clock's rate (256 pins).
foreach lib [macro_libs] {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text] == 0} {
        fail "no rising_edge read arc in $lib"
    }
    set copy $out/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }

# Propagate the clock once the tree is built
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_sdc $root_dir/constraints/func.sdc
puts "power estimate: clock [expr {$::clock_tree_built ? {propagated} : {ideal, no tree}}]"

# Use the flow's wire estimate
source $platform/setRC.tcl
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Parasitics from the extraction, the global routes or the placement
if {$spef ne ""} {
    set parasitics "extraction $spef"
    read_spef $spef
} elseif {[grt::have_routes]} {
    set parasitics "global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement"
    estimate_parasitics -placement
}
puts "power estimate: parasitics from $parasitics"

# Read the activity of every net
set channel [open $out/activity.tsv]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name density duty
    set activity($name) [list $density $duty]
}
close $channel
puts "power estimate: [array size activity] nets with activity"

# Annotate every pin on a traced net
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}
set missing {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$activity($name)
    }
}
puts "power estimate: [llength $missing] nets without activity"

# List the pins whose activity the timer takes from elsewhere
set pins 0
set unannotated [open $out/unannotated.txt w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "user"} {
            set net [string map {\\ {}} [get_full_name [$pin net]]]
            set traced [expr {[info exists activity($net)] ? [join $activity($net) \t] : "none\tnone"}]
            puts $unannotated [join [list [get_full_name $pin] $origin $density $duty $traced] \t]
        }
    }
}
close $unannotated
puts "power estimate: pins $pins"

# Write the power of every instance
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Report the timer's own groups
report_power -digits 6 > $out/report_power.txt
puts "power estimate: power written to $out"
