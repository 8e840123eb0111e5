# Recovery trial on a final database

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads
source $flow_dir/corners.tcl
source $flow_dir/recover.tcl

# Read the final layout and its extraction
set trial_dir $::env(TRIAL_DIR)
read_db $trial_dir/6_final.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_dont_use $dont_use
foreach corner {SS FF} {
    read_spef -corner $corner $trial_dir/6_final.spef
}
report_cells "trial: before"

# Downsize with the resizer's power recovery
# The resizer marks each changed net for the global router, which must
# therefore be open; without it the first resize crashed the session. The
# setup repair after it sizes and swaps only, since a buffering move there
# stopped on RSZ-0074.
if {[info exists ::env(TRIAL_SIZE)]} {
    set start [clock seconds]
    global_route -start_incremental
    repair_timing -recover_power $::env(TRIAL_SIZE)
    report_corners "trial: sized"
    repair_timing -setup -skip_last_gasp -setup_margin 25 -sequence vt_swap,sizeup,swap
    puts "trial: sizing recovery took [expr {[clock seconds] - $start}] s"
    report_cells "trial: after sizing"
}

# Move cells to slower Vt as routed ECO round 2 does
set start [clock seconds]
if {[catch {recover_vt "trial: Vt" 20.0 3.0 $::env(TRIAL_GUARD)} message]} {
    puts "trial: Vt recovery stopped: $message"
    exit 1
}
puts "trial: Vt recovery took [expr {[clock seconds] - $start}] s"
report_cells "trial: after Vt"
puts "trial: done"
