# Parasitic correlation at SS

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count [expr {min($threads, 4)}]
set out [expr {[info exists ::env(CORR_OUT)] ? $::env(CORR_OUT) : "$build_dir/correlation"}]
set path_count [expr {[info exists ::env(CORR_PATHS)] ? $::env(CORR_PATHS) : 200}]
file mkdir $out

# Check the inputs
# The routed phase reads the routed database and its extraction, the global
# phase the global route's database, whose netlist and placement the detailed
# route keeps unchanged.
set phase [expr {[info exists ::env(CORR_PHASE)] ? $::env(CORR_PHASE) : "routed"}]
set inputs [dict get {routed {5_2_route.odb 5_3_route.spef} global {5_1_grt.odb}} $phase]
if {$phase eq "global"} {
    lappend inputs $out/paths.csv $out/nets.csv
}
foreach name $inputs {
    set file [expr {[file pathtype $name] eq "absolute" ? $name : "$build_dir/$name"}]
    if {![file exists $file]} {
        puts "correlation: FAIL, no $file"
        exit 1
    }
}

# Read the design
source $flow_dir/corners.tcl
read_db $build_dir/[lindex $inputs 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc

# Copy a path end's figures in ps and its pins
# A path end lives only until the next timing query, so everything is read
# from it at once.
proc path_raw {path_end} {
    return [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end target_clk_delay]] [[$path_end path] pins]]
}

# Split a path's pins into its data pins, endpoint first
# The pin list runs on through the launch clock, which starts at the first
# clock network pin; a port start has no clock pins behind it.
proc data_pins {pins} {
    set data [lrange $pins 0 0]
    foreach pin [lrange $pins 1 end] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            lappend data $pin
            break
        }
        if {[get_property $pin is_clock]} break
        lappend data $pin
    }
    return $data
}

# Give slack, arrival, launch and capture of a copied path
# The launch is the clock arrival at the start register's clock pin.
proc path_figures {raw} {
    lassign $raw slack arrival capture pins
    set launch_pin [lindex $pins [llength [data_pins $pins]]]
    set launch 0.0
    if {$launch_pin ne "" && [string first / [get_full_name $launch_pin]] >= 0} {
        set launch [get_property $launch_pin arrival_max_rise]
    }
    return [list $slack $arrival $launch $capture]
}

# Report the design's slack at SS
proc report_model {model} {
    set worst [sta::worst_slack -corner SS -max]
    set total [sta::total_negative_slack -corner SS -max]
    puts [format "correlation: %s: SS setup worst %.1f ps, tns %.1f ps" $model $worst $total]
    return [list $worst $total]
}

# Time the chosen endpoints again
# A -from or -through filter costs a search of its own, seconds a path at
# this size, so each endpoint's worst path is taken, and the paths that
# start elsewhere are counted.
proc time_paths {model} {
    global selected figures
    set moved 0
    foreach index [lsort -integer [dict keys $selected]] {
        lassign [dict get $selected $index] to start_name
        set ends [find_timing_paths -to $to -path_delay max -scenes SS]
        if {[llength $ends] == 0} {
            puts "correlation: FAIL, no path to [get_full_name $to] under $model"
            exit 1
        }
        set raw [path_raw [lindex $ends 0]]
        if {[get_full_name [lindex [data_pins [lindex $raw 3]] end]] ne $start_name} {
            incr moved
        }
        dict set figures $model $index [path_figures $raw]
    }
    puts "correlation: $model: $moved of [dict size $selected] worst paths start elsewhere"
}

# Write the chosen paths, four columns a model
proc write_paths {file models} {
    global selected figures
    set channel [open $file w]
    set header {index startpoint endpoint}
    foreach model $models {
        lappend header ${model}_slack ${model}_arrival ${model}_launch ${model}_capture
    }
    puts $channel [join $header ,]
    foreach index [lsort -integer [dict keys $selected]] {
        set entry [dict get $selected $index]
        set row [list $index [lindex $entry 1] [lindex $entry 2]]
        foreach model $models {
            foreach value [dict get $figures $model $index] {
                lappend row [format %.2f $value]
            }
        }
        puts $channel [join $row ,]
    }
    close $channel
}

# Global-route estimate on the stage's own routes
# Guides read back with read_guides gave routes far shorter than the
# router's, so the estimate is taken on the global route's database.
if {$phase eq "global"} {
    if {![grt::have_routes]} {
        puts "correlation: FAIL, 5_1_grt.odb holds no global routes"
        exit 1
    }
    puts "correlation: global-route estimate"
    estimate_parasitics -global_routing -spef_file $out/global_route.spef
    set worst [report_model global_route]
    set selected {}
    set figures {}
    set channel [open $out/paths.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] index start_name end_name
        set to [get_pins -quiet $end_name]
        if {$to eq ""} {
            set to [get_ports $end_name]
        }
        dict set selected $index [list $to $start_name $end_name]
    }
    close $channel
    time_paths global_route
    write_paths $out/paths_global.csv global_route
    set channel [open $out/summary_global.csv w]
    puts $channel "model,worst_ps,tns_ps"
    puts $channel [join [concat global_route $worst] ,]
    close $channel

    # Report the layers of the path nets' global routes
    set path_nets {}
    set channel [open $out/nets.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields end] > 0} {
            lappend path_nets [string map {\\ ""} [lindex $fields 0]]
        }
    }
    close $channel
    report_wire_length -net $path_nets -global_route -verbose -file $out/global_layers.txt
    if {![file exists $out/global_layers.txt]} {
        puts "correlation: FAIL, no layer report"
        exit 1
    }
    puts "correlation: done, global phase, results in $out"
    exit 0
}

# Routed extraction
puts "correlation: extraction, reading 5_3_route.spef"
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_route.spef
}
set summary {}
dict set summary extraction [report_model extraction]

# Choose the worst setup paths, one an endpoint
puts "correlation: choosing the $path_count worst setup paths at SS"
set raws {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend raws [path_raw $path_end]
}
set raws [lrange [lsort -real -index 0 $raws] 0 [expr {$path_count - 1}]]
if {[llength $raws] < $path_count} {
    puts "correlation: FAIL, only [llength $raws] setup paths at SS"
    exit 1
}
set selected {}
set figures {}
set path_nets {}
set index 0
foreach raw $raws {
    set pins [data_pins [lindex $raw 3]]
    set start_name [get_full_name [lindex $pins end]]
    set end_name [get_full_name [lindex $pins 0]]
    dict set selected $index [list [lindex $pins 0] $start_name $end_name]
    dict set figures extraction $index [path_figures $raw]
    set nets {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    foreach name [dict keys $nets] {
        dict lappend path_nets $name $index
    }
    incr index
}
puts "correlation: [dict size $selected] paths over [dict size $path_nets] nets"

# Placement estimate with the kit's wire model
puts "correlation: placement estimate, platform wire model"
estimate_parasitics -placement -spef_file $out/placement.spef
dict set summary placement [report_model placement]
time_paths placement

# Placement estimate with the clock on M5, as the clock tree and global route stages have it
puts "correlation: placement estimate, clock on M5"
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dict set summary placement_m5 [report_model placement_m5]
time_paths placement_m5

# Placement estimate with the flow's signal wire model and the clock on M5
puts "correlation: placement estimate, flow wire model"
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
estimate_parasitics -placement -spef_file $out/placement_flow.spef
dict set summary placement_flow [report_model placement_flow]
time_paths placement_flow

# Write the paths
set models {extraction placement placement_m5 placement_flow}
write_paths $out/paths.csv $models
set channel [open $out/summary.csv w]
puts $channel "model,worst_ps,tns_ps"
foreach model $models {
    puts $channel [join [concat $model [dict get $summary $model]] ,]
}
close $channel

# Write every net's kind and paths
# The database escapes the brackets in a net's name, the timer does not.
puts "correlation: nets"
set channel [open $out/nets.csv w]
puts $channel "net,kind,pins,paths"
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]
    set key [string map {\\ ""} $name]
    set on_paths [expr {[dict exists $path_nets $key] ? [llength [dict get $path_nets $key]] : 0}]
    puts $channel [format "%s,%s,%d,%d" $name [string tolower $type] [llength [$net getITerms]] $on_paths]
}
close $channel

puts "correlation: done, results in $out"
