# Hand-off views

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Report a failure and stop
proc fail {message} {
    puts "views: $message"
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Give a view its name once it holds text
proc take {file} {
    if {![file exists $file.new] || [file size $file.new] == 0} {
        fail "[file tail $file] is missing or empty"
    }
    file rename -force $file.new $file
    puts "views: [file tail $file] written, [file size $file] bytes"
}

# Return the clock-to-output arrival at an output port, in ps
proc output_arrival {port edge side} {
    set ends [find_timing_paths -${edge}_to $port -path_delay $side]
    if {[llength $ends] != 1} {
        fail "no $side $edge path to [get_full_name $port]"
    }
    return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# Return a model's tables of one arc type, by pin and table name
proc model_tables {text type} {
    set tables {}
    set pin ""
    set arc ""
    set table ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set arc ""
            set table ""
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> arc]} {
        } elseif {[regexp {^\s*(\w+)\(\S*\) \{$} $line -> table]} {
        } elseif {$arc eq $type && [regexp {^\s*values\("([^"]*)"\);$} $line -> numbers]} {
            dict set tables $pin $table $numbers
        }
    }
    return $tables
}

# Rename the model, turn its supply pins into pg_pin groups and set its tables
# The writer lists the supplies as plain input pins. Every other pin gets
# them as its related pins. Shifts move cell_rise and cell_fall of the
# rising_edge arcs, by output pin and edge, and holds replace the tables of
# the hold_rising arcs, by input pin and table. Ranges give each input pin in
# them its least capacitance beside the written one, as rise and fall ranges.
proc edit_model {text library supplies shifts holds ranges} {
    set power [lindex [dict keys [dict filter $supplies value primary_power]] 0]
    set ground [lindex [dict keys [dict filter $supplies value primary_ground]] 0]
    set lines {}
    set skip 0
    set pin ""
    set arc ""
    set table ""
    set changed 0
    foreach line [split $text \n] {
        if {$skip} {
            if {[string trim $line] eq "\}"} {
                set skip 0
            }
            continue
        }
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
            lappend lines $line
            dict for {name type} $supplies {
                lappend lines "${indent}voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);"
            }
            continue
        } elseif {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin]} {
            if {[dict exists $supplies $pin]} {
                lappend lines "${indent}pg_pin(\"$pin\") \{" \
                    "$indent  pg_type : [dict get $supplies $pin];" \
                    "$indent  voltage_name : \"$pin\";" \
                    "$indent\}"
                set skip 1
                continue
            }
            lappend lines $line \
                "$indent  related_power_pin : \"$power\";" \
                "$indent  related_ground_pin : \"$ground\";"
            continue
        } elseif {[regexp {^\s*bus\("[^"]+"\) \{$} $line]} {
            set pin ""
        } elseif {[regexp {^(\s*)capacitance : ([-0-9.eE+]+);$} $line -> indent most] && [dict exists $ranges $pin]} {
            lassign [dict get $ranges $pin] least measured
            if {abs($most - $measured) > 0.001 || $least > $most} {
                fail [format "%s capacitance %s written, %.4f to %.4f fF measured" $pin $most $least $measured]
            }
            set least [format %.4f $least]
            lappend lines $line
            foreach edge {rise fall} {
                lappend lines "${indent}${edge}_capacitance : $most;" "${indent}${edge}_capacitance_range ($least, $most);"
            }
            incr changed
            continue
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set arc ""
            set table ""
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> arc]} {
        } elseif {[regexp {^\s*(\w+)\(\S*\) \{$} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
            if {$arc eq "rising_edge" && $table in {cell_rise cell_fall} && [dict size $shifts]} {
                set shift [dict get $shifts $pin [dict get {cell_rise rise cell_fall fall} $table]]
                set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
                incr changed
            } elseif {$arc eq "hold_rising" && [dict size $holds]} {
                set numbers [dict get $holds $pin $table]
                incr changed
            }
            set line "${indent}values(\"$numbers\");"
        }
        lappend lines $line
    }
    if {$power eq "" || $ground eq ""} {
        fail "$library has no power or no ground pin"
    }
    return [list [join $lines \n] $changed]
}

# Write a mode's constraints for the model
# The model folds the clock tree into its arcs, so the port budgets, which
# count from the reference register's clock arrival, carry that arrival: it
# is added to input delays and taken from output delays. The derates are left
# out, because the model holds the block's delays without them.
proc write_model_sdc {source target corner reference early late} {
    set paragraphs {}
    set clock ""
    foreach paragraph [split [string map {"\n\n" "\x01"} [string trim [read_text $source]]] "\x01"] {
        set lines [split [string trim $paragraph \n] \n]
        set commands [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}]
        if {[llength $commands] && [llength [lsearch -all -inline -regexp $commands {^set_timing_derate }]] == [llength $commands]} {
            continue
        }
        if {[regexp {at_mean_arrival (\S+)\]} $paragraph -> clock]} {
            set lines [list \
                "# Budgets count from the reference register's clock arrival" \
                [format "# The model holds the clock tree, so each budget below carries that arrival at %s," $corner] \
                [format "# %.1f ps early and %.1f ps late, added to input and taken from output delays." $early $late] \
                "# Reference clock pin: $reference"]
            if {[file tail $source] ne "func.sdc"} {
                lappend lines "# Every clock gate is open in this mode, so the reference is that of func.sdc."
            }
            lappend paragraphs [join $lines \n]
            continue
        }
        set kept {}
        foreach line $lines {
            if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) ([-0-9.]+) (.+)$} $line -> direction side budget objects]} {
                if {$clock eq ""} {
                    fail "a budget in [file tail $source] comes before at_mean_arrival"
                }
                set latency [expr {$side eq "max" ? $late : $early}]
                set delay [expr {$direction eq "input" ? $budget + $latency : $budget - $latency}]
                set line [format "set_%s_delay -clock %s -%s %.1f %s" $direction $clock $side $delay $objects]
            } elseif {[regexp {\$outside|set_timing_derate|at_mean_arrival|/sdc\.tcl} $line]} {
                fail "cannot carry over from [file tail $source]: $line"
            }
            lappend kept $line
        }
        lappend paragraphs [join $kept \n]
    }
    set title [lindex $paragraphs 0]
    set paragraphs [lreplace $paragraphs 0 0 [join [list $title \
        "# Written by flow/views.tcl from constraints/[file tail $source] for the $corner timing model."] \n]]
    set channel [open $target w]
    puts $channel [join $paragraphs \n\n]
    close $channel
}

# Check the inputs
# VIEW_CORNER is SS or FF for the timing views, or none for the abstract,
# which has no corner. A corner runs its drive step, then its model step.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS FF none}} {
    fail "set VIEW_CORNER to SS, FF or none"
}
set corner $::env(VIEW_CORNER)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
if {$corner ne "none" && $step ni {drive model}} {
    fail "set VIEW_STEP to drive or model"
}
set odb $build_dir/6_final.odb
set spef $build_dir/6_final.spef
set sdc $root_dir/constraints/func.sdc
foreach file [list $odb $spef $sdc] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}
set view_dir $build_dir/views
file mkdir $view_dir
set start [clock seconds]

# Abstract
# The tool covers the whole die with one obstruction a layer. The
# obstructions are cut back to the L, since the notch belongs to the
# neighbour, and left off M8 and M9, where the block has only its supply
# straps, which are pins.
if {$corner eq "none"} {
    read_db $odb
    set lef $view_dir/$design.lef
    puts "views: write_abstract_lef"
    write_abstract_lef -bloat_occupied_layers $lef.new
    set text [read_text $lef.new]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]

    # Find the notch from its routing obstruction
    set notch ""
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
            set notch [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    if {$notch eq ""} {
        fail "no notch obstruction found"
    }
    lassign $notch notch_x notch_y

    # Cut the obstructions back to the L
    set whole [format "RECT  0 0 %.12g %.12g ;" $width $height]
    set lower [format "RECT  0 0 %.12g %.12g ;" $width $notch_y]
    set upper [format "RECT  0 %.12g %.12g %.12g ;" $notch_y $notch_x $height]
    set lines {}
    set in_obs 0
    set skip 0
    set cut 0
    foreach line [split $text \n] {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && $word eq "LAYER"} {
            set skip [expr {[lindex [string trim $line] 1] in {M8 M9 Pad}}]
        } elseif {$in_obs && [string trim $line] eq $whole} {
            if {!$skip} {
                regexp {^\s*} $line indent
                lappend lines "$indent$lower" "$indent$upper"
                incr cut
            }
            continue
        }
        if {$in_obs && $skip} continue
        lappend lines $line
    }
    if {$cut == 0} {
        fail "no whole-die obstruction found to cut"
    }
    set text [join $lines \n]
    set channel [open $lef.new w]
    puts -nonewline $channel $text
    close $channel
    puts [format "views: %d obstructions cut to the L, notch from x %.3f, y %.3f" $cut $notch_x $notch_y]
    if {[string first [format "SIZE %.12g BY %.12g ;" $width $height] $text] < 0} {
        fail "the abstract's size differs from the die, $width x $height um"
    }
    set pins [regexp -all -line {^  PIN } $text]
    set terms [llength [[ord::get_db_block] getBTerms]]
    if {$pins != $terms} {
        fail "the abstract has $pins pins for $terms block terminals"
    }

    # Check the supply pins
    # The integrator connects to the straps, so each supply must be a pin on
    # both M8 and M9.
    set uses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set use [$bterm getSigType]
        if {$use ni {POWER GROUND}} continue
        set name [$bterm getName]
        if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} {
            fail "the abstract has no pin $name"
        }
        if {![regexp "USE $use ;" $body]} {
            fail "pin $name is not USE $use"
        }
        foreach layer {M8 M9} {
            if {![regexp "LAYER $layer ;" $body]} {
                fail "supply pin $name has no shape on $layer"
            }
        }
        lappend uses $use
        puts "views: supply pin $name on M8 and M9"
    }
    if {"POWER" ni $uses || "GROUND" ni $uses} {
        fail "the block lacks a power or a ground pin"
    }
    take $lef
    puts "views: abstract $width x $height um, $pins pins"
    puts "views: abstract done in [expr {[clock seconds] - $start}] s"
    exit 0
}

# Read the libraries of one corner
# Load one corner per session. With both loaded, the FF model takes its
# clock-to-output arcs from the SS delays and hides hold misses at the top.
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach lib [concat [std_libs $corner] [macro_libs]] {
    if {![file exists $lib]} {
        fail "$lib is missing"
    }
    read_liberty -corner $corner $lib
}

# Read the design and its parasitics
read_db $odb
puts "views: read_spef at $corner"
read_spef -corner $corner $spef

# Check the parasitics
# Only drivers without a load may go without parasitics: the clock tree's
# dummy loads and the SRAM outputs that the design leaves open.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no parasitic annotation report"
}
set loaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
        lappend loaded $name
        continue
    }
    set net [$driver net]
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers lack parasitics, [lrange $loaded 0 4]"
}
puts "views: $unannotated unannotated drivers, none with a load"


# Measure the drive at the ports
# The model is written without the driving cells, whose delay belongs to the
# top level, but with the transition they give at each input. OpenSTA keeps a
# driving cell once set, so this step runs in a session of its own and hands
# its figures to the model step in a file. It also finds the reference
# register of the budgets, the one that at_mean_arrival picks with the
# sign-off constraints, and its clock arrival without derates.
set drive_file $build_dir/views_drive_$corner.tcl
if {$step eq "drive"} {
    # Pick the reference register
    set ::clock_tree_built 1
    read_sdc $sdc
    set reference [at_mean_arrival clk]
    if {![dict exists $reference -reference_pin]} {
        fail "at_mean_arrival found no reference register"
    }
    set reference [dict get $reference -reference_pin]

    # Measure its clock arrival without derates
    unset_timing_derate
    sta::worst_slack -corner $corner -max
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]

    # Write the transition at every input
    set lines [list "# Drive at the ports of adec at $corner, written by flow/views.tcl" \
        [list set reference_arrival [list [get_full_name $reference] $early $late]]]
    foreach port [all_inputs] {
        set vertex [lindex [[[sta::top_instance] find_pin [get_full_name $port]] vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                set slew [sta::time_sta_ui [$vertex slew $edge $side]]
                lappend lines [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
            }
        }
    }
    set channel [open $drive_file.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $drive_file.new $drive_file
    puts [format "views: %s reference %s, clock arrival %.1f ps early, %.1f ps late" $corner \
        [get_full_name $reference] $early $late]
    puts "views: $corner transitions of [llength [all_inputs]] inputs written"
    exit 0
}

# Read the constraints without the driving cell and the loads
# The model step reads a copy of func.sdc that leaves both out, and the
# transitions of the drive step. A load read with the parasitics stays in
# the delays when write_timing_model takes it away, and the model would count
# it twice.
if {![file exists $drive_file]} {
    fail "[file tail $drive_file] is missing, run the drive step first"
}
set kept {}
set dropped 0
foreach line [split [read_text $sdc] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            fail "a command runs over several lines in $sdc: $line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped < 2} {
    fail "no set_driving_cell or no set_load found in $sdc"
}
set views_sdc $build_dir/views_$corner.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $views_sdc
source $drive_file
puts "views: $corner constraints read, $dropped set_driving_cell and set_load left out"

# Report slack at the corner
set setup [sta::worst_slack -corner $corner -max]
set hold [sta::worst_slack -corner $corner -min]
puts [format "views: %s without driving cells and loads, setup worst %.1f ps, hold worst %.1f ps" $corner $setup $hold]

# Measure the least capacitance at each input
# The writer gives a pin the most capacitance of its net. The kit's input
# pins also have a least one, which early paths see: at clk, the budget's
# driving cell is about 2 ps faster at SS into 1.85 fF than into the model's
# 2.43 fF. The range is the net's, the least over both edges.
set scene [sta::cmd_scene]
set ranges {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set term [[[sta::top_instance] find_pin $name] term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    if {$net eq "NULL"} {
        fail "input $name has no net"
    }
    dict set ranges $name [lmap side {min max} {sta::capacitance_sta_ui [$net capacitance $scene $side]}]
}
puts [format "views: %s least input capacitance measured at %d inputs" $corner [dict size $ranges]]

# Write the timing model twice
# The top level's edge at an input is unknown, and the model's checks do not
# depend on it. The setup arcs come from the edge that the budget's driving
# cell gives, the hold arcs from an ideal edge, so that both err on the safe
# side. The clock keeps its edge in both.
set lib $view_dir/${design}_$corner.lib
puts "views: write_timing_model at $corner, driven inputs"
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib.new
set model [read_text $lib.new]
set_input_transition 0 [all_inputs -no_clocks]
puts "views: write_timing_model at $corner, ideal inputs"
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib.new
set holds [model_tables [read_text $lib.new] hold_rising]
if {![regexp "cell \\(\"?$design\"?\\)" $model]} {
    fail "[file tail $lib] has no cell $design"
}
set setup_arcs [regexp -all {timing_type : setup_rising} $model]
set hold_arcs [regexp -all {timing_type : hold_rising} $model]
set output_arcs [regexp -all {timing_type : rising_edge} $model]
if {$setup_arcs == 0 || $hold_arcs != $setup_arcs || $output_arcs == 0 || [dict size $holds] != $hold_arcs} {
    fail "[file tail $lib] has $setup_arcs setup, $hold_arcs and [dict size $holds] hold and $output_arcs clock-to-output arcs"
}

# Measure clock-to-output at both ends
# The model's tables hold the late delay only. The early library takes the
# late tables moved by the difference, measured as the model sees it, without
# derates.
unset_timing_derate
set shifts {}
set outputs 0
foreach port [all_outputs] {
    incr outputs
    foreach edge {rise fall} {
        set late [output_arrival $port $edge max]
        set early [output_arrival $port $edge min]
        if {$early > $late + 0.01} {
            fail [format "%s %s arrives early at %.2f ps, after its late %.2f ps" [get_full_name $port] $edge $early $late]
        }
        dict set shifts [get_full_name $port] $edge [expr {min(0.0, $early - $late)}]
    }
}
if {$outputs != $output_arcs} {
    fail "$outputs outputs for $output_arcs clock-to-output arcs"
}
set spread [lsort -real [concat {*}[lmap {port edges} $shifts {dict values $edges}]]]
puts [format "views: %s early clock-to-output %.1f to %.1f ps below the late" $corner \
    [expr {-[lindex $spread end]}] [expr {-[lindex $spread 0]}]]

# Finish both libraries
# Both get the supplies and the hold tables of the ideal inputs, the early
# one also its own clock-to-output tables.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER {dict set supplies [$bterm getName] primary_power}
        GROUND {dict set supplies [$bterm getName] primary_ground}
    }
}
set early_lib $view_dir/${design}_${corner}_early.lib
lassign [edit_model $model ${design}_$corner $supplies {} $holds $ranges] late_text changed
if {$changed != 2 * $hold_arcs + [dict size $ranges]} {
    fail "$changed hold tables and capacitances replaced for $hold_arcs hold arcs and [dict size $ranges] inputs"
}
set channel [open $lib.new w]
puts -nonewline $channel $late_text
close $channel
lassign [edit_model $model ${design}_${corner}_early $supplies $shifts $holds $ranges] early_text changed
if {$changed != 2 * $outputs + 2 * $hold_arcs + [dict size $ranges]} {
    fail "$changed tables and capacitances changed for $outputs outputs, $hold_arcs hold arcs and [dict size $ranges] inputs"
}
set channel [open $early_lib.new w]
puts -nonewline $channel $early_text
close $channel
take $lib
take $early_lib
puts "views: $corner models, $setup_arcs setup and hold arcs, $output_arcs clock-to-output arcs, supplies [dict keys $supplies]"

# Write the constraints of both modes for the model
lassign $reference_arrival reference early_latency late_latency
foreach mode {func shift} {
    set target $view_dir/${design}_${mode}_$corner.sdc
    write_model_sdc $root_dir/constraints/$mode.sdc $target.new $corner $reference $early_latency $late_latency
    take $target
}

# Copy the parasitics under the view name
# Copy the content through channels, since file copy copies a link as a link.
# The kit's extraction has one set of rules, so both corners get the same file.
set view_spef $view_dir/${design}_$corner.spef
set source [open $spef rb]
set target [open $view_spef.new wb]
fcopy $source $target
close $source
close $target
take $view_spef
puts "views: $corner done in [expr {[clock seconds] - $start}] s"
