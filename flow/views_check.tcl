# Hand-off views read back

source [file join [file dirname [info script]] config.tcl]

# Largest port slack difference, model against flat, in ps
# The model may read worse than the flat netlist by the pessimistic limit,
# since its input checks are taken with edges chosen to err on the safe
# side, but better only by the optimistic limit, which covers the rounding
# of the model's tables and its one clock edge. Its pins carry the least and
# the most capacitance of their nets, as the kit's cells do.
set optimistic_limit_ps 3.0
set pessimistic_limit_ps 20.0

proc fail {message} {
    puts "views-check: FAIL, $message"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Return the ports of the netlist's top module: names, declarations and bits
proc netlist_ports {file} {
    set channel [open $file]
    set head ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(wire|assign)\s} $line]} break
        append head $line \n
    }
    close $channel
    if {![regexp {module\s+adec\s*\(([^)]*)\)\s*;} $head -> list]} {
        fail "[file tail $file] has no module adec"
    }
    set names [split [regsub -all {\s+} $list ""] ,]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;\s*$} $head]
    set bits {}
    foreach declaration $declarations {
        if {[regexp {^\s*\S+\s+\[(\d+):(\d+)\]\s+(\S+)\s*;} $declaration -> high low name]} {
            for {set index $low} {$index <= $high} {incr index} {
                lappend bits "$name\[$index\]"
            }
        } elseif {[regexp {^\s*\S+\s+(\S+)\s*;} $declaration -> name]} {
            lappend bits $name
        }
    }
    if {[llength $declarations] != [llength $names]} {
        fail "[file tail $file] declares [llength $declarations] of its [llength $names] ports"
    }
    return [list $names $declarations [lsort $bits]]
}

# Return setup and hold slack from every input and late and early slack to every output, in ps
proc port_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        foreach {kind side} {setup max hold min} {
            set ends [find_timing_paths -from $port -path_delay $side]
            dict set figures [get_full_name $port] $kind \
                [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
        }
    }
    foreach port [all_outputs] {
        foreach {kind side} {late max early min} {
            set ends [find_timing_paths -to $port -path_delay $side]
            dict set figures [get_full_name $port] $kind \
                [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
        }
    }
    return $figures
}

set step [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : "all"}]
foreach name {VIEWS_DIR VIEWS_OUT} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set views_dir [file normalize $::env(VIEWS_DIR)]
set out_dir [file normalize $::env(VIEWS_OUT)]
set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {SS FF}}]
set modes [expr {[info exists ::env(VIEWS_MODES)] ? $::env(VIEWS_MODES) : {func shift}}]
set netlist $views_dir/$design.v

# Model session
# The wrapper holds one instance of the block, so the ports keep their names
# and the block's constraints apply as they are.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    define_corners $corner
    suppress_msg 1212
    foreach lib [std_libs $corner] {
        read_liberty $lib
    }
    set libraries [list $views_dir/${design}_$corner.lib max $views_dir/${design}_${corner}_early.lib min]
    foreach {lib side} $libraries {
        if {[catch {read_liberty -corner $corner -$side $lib} message] || [get_lib_cells -quiet [file rootname [file tail $lib]]/$design] eq ""} {
            fail "[file tail $lib] does not read: $message"
        }
    }
    puts "views-check: $corner models read"

    # Check the models' pins against the netlist and the abstract
    lassign [netlist_ports $netlist] names declarations bits
    foreach {lib side} $libraries {
        set text [read_text $lib]
        set pins [lsort [lmap {match name} [regexp -all -inline {(?n)^\s*pin\("([^"]+)"\)} $text] {set name}]]
        set supplies [lsort [lmap {match name} [regexp -all -inline {(?n)^\s*pg_pin\("([^"]+)"\)} $text] {set name}]]
        if {$pins ne $bits} {
            fail "[file tail $lib] has [llength $pins] pins for the netlist's [llength $bits] port bits"
        }
        if {$supplies ne [lsort $::env(VIEW_SUPPLIES)]} {
            fail "[file tail $lib] has supplies {$supplies}, the abstract {$::env(VIEW_SUPPLIES)}"
        }
        foreach attribute {related_power_pin related_ground_pin} {
            if {[regexp -all "$attribute : \"([join $supplies |])\";" $text] != [llength $pins]} {
                fail "[file tail $lib] lacks $attribute on some of its [llength $pins] pins"
            }
        }
    }
    puts "views-check: $corner models have the netlist's [llength $bits] port bits and supplies $supplies"

    # Build and time the wrapper
    set wrapper $out_dir/wrapper.v
    set connections [lmap name $names {format ".%s(%s)" $name $name}]
    write_text $wrapper [join [list "module ${design}_wrapper ([join $names {, }]);" {*}$declarations \
        " $design block ([join $connections {, }]);" "endmodule" ""] \n]
    read_verilog $wrapper
    if {[catch {link_design ${design}_wrapper} message]} {
        fail "the wrapper does not link: $message"
    }
    set sdc $views_dir/${design}_${mode}_$corner.sdc
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "[file tail $sdc] does not read: $message"
    }
    set figures [port_figures]
    write_text $out_dir/model_${mode}_$corner.txt $figures

    # Check that only the ports held by case analysis go untimed
    set held [lmap {match name} [regexp -all -inline {(?n)^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read_text $sdc]] {set name}]
    set untimed {}
    dict for {port kinds} $figures {
        if {[lsort -unique [dict values $kinds]] eq "none"} {
            lappend untimed $port
        }
    }
    foreach port $untimed {
        if {$port ni $held} {
            fail "$port is untimed on the model in [file tail $sdc]"
        }
    }
    puts "views-check: $corner $mode model timed at [expr {[dict size $figures] - [llength $untimed]}] ports, $untimed held by case analysis"
    exit 0
}

# Flat session
# The netlist and its parasitics are timed with the block's own constraints,
# without derates, since the model holds none.
if {$step eq "flat"} {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    define_corners $corner
    suppress_msg 1212
    foreach lib [concat [std_libs $corner] [macro_libs]] {
        read_liberty $lib
    }
    read_verilog $netlist
    if {[catch {link_design $design} message]} {
        fail "[file tail $netlist] does not link: $message"
    }

    # Check that only physical cells lack a model
    # Fill, decaps and taps have no Liberty view and no pins in the netlist.
    set physical 0
    foreach instance [get_cells *] {
        if {[get_property $instance liberty_cell] ne "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $instance]]} {
            fail "[get_full_name $instance] ([get_property $instance ref_name]) has pins but no Liberty cell"
        }
        incr physical
    }
    puts "views-check: $corner netlist linked, $physical physical cells without a Liberty cell"

    # Read the parasitics
    set spef $views_dir/${design}_$corner.spef
    if {[catch {read_spef $spef} message]} {
        fail "[file tail $spef] does not read: $message"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "no parasitic annotation report"
    }
    set loaded 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            fail "unannotated driver $name is not in the netlist"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
            incr loaded
        }
    }
    if {$loaded} {
        fail "$loaded loaded drivers lack parasitics in [file tail $spef]"
    }
    puts "views-check: [file tail $spef] read, $unannotated drivers without parasitics, none with a load"

    # Time the ports
    # The budgets count from the register that the drive step took as the
    # reference in OpenROAD with the database, where at_mean_arrival leaves
    # the SRAM clock pins out of the mean. OpenSTA alone counts them and may
    # pick another register, about 1 ps off at SS on run 20. The flat
    # session reads a copy of the constraints that names the model's
    # reference register instead.
    set model_sdc [read_text $views_dir/${design}_${mode}_$corner.sdc]
    if {[regexp -all -line {^# Reference clock pin: \S+$} $model_sdc] != 1
        || ![regexp -line {^# Reference clock pin: (\S+)$} $model_sdc -> reference]} {
        fail "[file tail $views_dir/${design}_${mode}_$corner.sdc] names no single reference clock pin"
    }
    if {[get_pins -quiet $reference] eq ""} {
        fail "the reference clock pin $reference is not in the netlist"
    }
    set text [read_text $root_dir/constraints/$mode.sdc]
    set call {set outside [at_mean_arrival clk]}
    if {[llength [lsearch -all -exact [split $text \n] $call]] != 1} {
        fail "constraints/$mode.sdc has no single line '$call'"
    }
    set flat_sdc $out_dir/flat_${mode}_$corner.sdc
    write_text $flat_sdc [string map [list $call "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $text]
    set ::clock_tree_built 1
    read_sdc $flat_sdc
    unset_timing_derate
    set flat [port_figures]
    write_text $out_dir/flat_${mode}_$corner.txt $flat

    # Compare with the model
    # A positive difference is a model that reads better than the netlist.
    set model [read_text $out_dir/model_${mode}_$corner.txt]
    set rows {}
    set untimed 0
    set missing {}
    dict for {port kinds} $flat {
        dict for {kind slack} $kinds {
            if {![dict exists $model $port $kind]} {
                fail "the model has no figure for $port $kind"
            }
            set other [dict get $model $port $kind]
            if {$slack eq "none" && $other eq "none"} {
                incr untimed
            } elseif {$slack eq "none" || $other eq "none"} {
                lappend missing "$port $kind"
            } else {
                lappend rows [list $port $kind $slack $other [expr {$other - $slack}]]
            }
        }
    }
    set rows [lsort -real -index 4 $rows]
    set report [list [format "%-22s %-6s %10s %10s %10s" port check flat model difference]]
    foreach row $rows {
        lappend report [format "%-22s %-6s %10.2f %10.2f %+10.2f" {*}$row]
    }
    write_text $out_dir/differences_${mode}_$corner.txt [join $report \n]\n
    set lines {}
    foreach kind {setup hold late early} {
        set kept [lsearch -all -inline -index 1 $rows $kind]
        if {![llength $kept]} continue
        lappend lines [format "%s %-5s %-5s from %+6.2f ps at %s to %+6.2f ps at %s" $corner $mode $kind \
            [lindex $kept 0 4] [lindex $kept 0 0] [lindex $kept end 4] [lindex $kept end 0]]
    }
    foreach line $lines {
        puts "views-check: $line"
    }
    set lowest [lindex $rows 0 4]
    set highest [lindex $rows end 4]
    write_text $out_dir/readback_${mode}_$corner.txt [join $lines \n]\n
    puts [format "views-check: %s %s, %d figures compared, %d untimed in both, model from %+.2f to %+.2f ps" \
        $corner $mode [llength $rows] $untimed $lowest $highest]
    if {[llength $missing]} {
        fail "$corner $mode, timed on one side only: [lrange $missing 0 5]"
    }
    if {$highest > $optimistic_limit_ps} {
        fail [format "%s %s, the model reads %.2f ps better than the netlist, over the %.1f ps limit" \
            $corner $mode $highest $optimistic_limit_ps]
    }
    if {-$lowest > $pessimistic_limit_ps} {
        fail [format "%s %s, the model reads %.2f ps worse than the netlist, over the %.1f ps limit" \
            $corner $mode [expr {-$lowest}] $pessimistic_limit_ps]
    }
    exit 0
}

if {$step ne "all"} {
    fail "VIEW_CHECK is $step, not model or flat"
}
file mkdir $out_dir
set start [clock seconds]

# Check that every view is there
set expected [list $design.gds $design.v $design.lef signoff.csv final_timing.txt]
foreach corner $corners {
    lappend expected ${design}_$corner.lib ${design}_${corner}_early.lib ${design}_$corner.spef
    foreach mode $modes {
        lappend expected ${design}_${mode}_$corner.sdc
    }
}
foreach file $expected {
    if {![file exists $views_dir/$file] || [file size $views_dir/$file] == 0} {
        fail "$file is missing or empty"
    }
}
puts "views-check: [llength $expected] views in $views_dir"

# Check the layout's records
# The stream must open with a header, close with ENDLIB and hold a structure
# named after the block.
set gds $views_dir/$design.gds
set channel [open $gds rb]
binary scan [read $channel 4] SS length type
seek $channel -4 end
binary scan [read $channel 4] SS end_length end_type
seek $channel 0
set name [expr {[string length $design] % 2 ? "$design\0" : $design}]
set name_record [binary format SS [expr {4 + [string length $name]}] 0x0606]$name
set found 0
set tail ""
while {!$found && ![eof $channel]} {
    set chunk $tail[read $channel 16777216]
    set found [expr {[string first $name_record $chunk] >= 0}]
    set tail [string range $chunk end-15 end]
}
close $channel
if {$type != 0x0002 || $end_type != 0x0400 || !$found} {
    fail "[file tail $gds] does not read as a stream with structure $design"
}
puts "views-check: [file tail $gds] holds structure $design, [file size $gds] bytes"

# Read the abstract with the technology
read_lef $tech_lef
if {[catch {read_lef $views_dir/$design.lef} message]} {
    fail "$design.lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "$design.lef has no block $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views-check: abstract %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Check the pins against the netlist
lassign [netlist_ports $netlist] names declarations bits
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne {M8 M9}} {
            fail "supply pin [$mterm getName] is on $layers, not on M8 and M9"
        }
        lappend supplies [$mterm getName]
    } else {
        lappend signals [$mterm getName]
    }
}
if {[lsort $signals] ne $bits} {
    fail "the abstract has [llength $signals] signal pins for the netlist's [llength $bits] port bits"
}
if {[llength $supplies] < 2} {
    fail "the abstract has supplies {$supplies}"
}
puts "views-check: abstract pins match the netlist's [llength $bits] port bits, supplies $supplies on M8 and M9"

# Check the obstructions
# Every layer from M1 to M7 must be blocked over the L and open over the
# notch, a rectangle at the northeast corner, and M8 and M9 must stay open.
set shapes {}
foreach box [$master getObstructions] {
    dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict exists $shapes M8] || [dict exists $shapes M9]} {
    fail "the abstract blocks M8 or M9"
}
set outline ""
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $shapes $layer]} {
        fail "the abstract has no obstruction on $layer"
    }
    set boxes [lsort [dict get $shapes $layer]]
    if {$outline eq ""} {
        set outline $boxes
    } elseif {$boxes ne $outline} {
        fail "the obstructions on $layer differ from those on M1"
    }
}
set xs [list 0 $width]
set ys [list 0 $height]
foreach box $outline {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set open_area 0
set notch [list $width $height 0 0]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        set covered 0
        foreach box $outline {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set covered 1
            }
        }
        if {$covered} continue
        set open_area [expr {$open_area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        lassign $notch nx0 ny0 nx1 ny1
        set notch [list [expr {min($nx0, [lindex $xs $i])}] [expr {min($ny0, [lindex $ys $j])}] \
            [expr {max($nx1, [lindex $xs $i+1])}] [expr {max($ny1, [lindex $ys $j+1])}]]
    }
}
lassign $notch nx0 ny0 nx1 ny1
if {$open_area == 0 || $nx1 != $width || $ny1 != $height || $open_area != double($nx1 - $nx0) * ($ny1 - $ny0)} {
    fail "the obstructions leave no rectangle open at the northeast corner"
}
puts [format "views-check: obstructions on M1 to M7 cover the L, notch from x %.3f, y %.3f" \
    [expr {double($nx0) / $dbu}] [expr {double($ny0) / $dbu}]]

# Time the ports of each corner and mode
# Each session runs on its own, the model before the flat netlist, so that a
# model that does not read stops the check early. Shift mode is timed on the
# model only: with scan_mode held high, OpenSTA carries no clock through the
# integrated clock gates, so the flat netlist leaves the gated flops, and
# with them scan_in and scan_out, without a clock.
set script [info script]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::env(VIEW_SUPPLIES) $supplies
set summary {}
foreach corner $corners {
    foreach mode $modes {
        set sessions [expr {$mode eq "func" ? {model flat} : {model}}]
        foreach session $sessions {
            set ::env(VIEW_CHECK) $session
            set ::env(VIEW_CORNER) $corner
            set ::env(VIEW_MODE) $mode
            set log $out_dir/${session}_${mode}_$corner.log
            puts "views-check: $corner $mode $session session"
            set pipe [open |[list sta -no_init -exit -threads $threads $script 2>@1] r]
            set channel [open $log w]
            while {[gets $pipe line] >= 0} {
                puts $channel $line
                if {[string match "views-check:*" $line]} {
                    puts $line
                }
            }
            close $channel
            if {[catch {close $pipe}]} {
                foreach line [lrange [split [read_text $log] \n] end-10 end] {
                    if {[regexp -nocase {error} $line]} {
                        puts "views-check: $line"
                    }
                }
                fail "$corner $mode $session session, log $log"
            }
        }
        if {$mode eq "func"} {
            append summary [read_text $out_dir/readback_${mode}_$corner.txt]
        }
    }
}
write_text $out_dir/readback.txt [join [list \
    "Port slack of the timing models minus that of the flat netlist, without derates, in ps" \
    [format "Limits %+.1f ps and %+.1f ps" -$pessimistic_limit_ps $optimistic_limit_ps] $summary] \n]
puts "views-check: PASS in [expr {[clock seconds] - $start}] s"
