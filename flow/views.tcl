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

# Check the inputs
# VIEW_CORNER is SS or FF for the timing views, or none for the abstract,
# which has no corner.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS FF none}} {
    fail "set VIEW_CORNER to SS, FF or none"
}
set corner $::env(VIEW_CORNER)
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

# Read the constraints without the driving cell
# The model counts the clock port's driving cell, about 25 ps, into every arc,
# so the session reads a copy of func.sdc that leaves it out.
set kept {}
set dropped 0
foreach line [split [read_text $sdc] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            fail "set_driving_cell runs over several lines in $sdc"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    fail "no set_driving_cell found in $sdc"
}
set views_sdc $build_dir/views_$corner.sdc
set channel [open $views_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $views_sdc
puts "views: $corner constraints read, $dropped set_driving_cell left out"

# Report slack at the corner
# Input paths arrive earlier here than in the final reports, since the
# driving cell is left out, so input hold reads worse.
set setup [sta::worst_slack -corner $corner -max]
set hold [sta::worst_slack -corner $corner -min]
puts [format "views: %s without the driving cell, setup worst %.1f ps, hold worst %.1f ps" $corner $setup $hold]

# Write the timing model
set lib $view_dir/${design}_$corner.lib
puts "views: write_timing_model at $corner"
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib.new
set text [read_text $lib.new]
if {![regexp "cell \\(\"?$design\"?\\)" $text]} {
    fail "[file tail $lib] has no cell $design"
}
set setup_arcs [regexp -all {timing_type : setup_rising} $text]
set output_arcs [regexp -all {timing_type : rising_edge} $text]
if {$setup_arcs == 0 || $output_arcs == 0} {
    fail "[file tail $lib] has $setup_arcs setup arcs and $output_arcs clock-to-output arcs"
}
take $lib
puts "views: $corner model, $setup_arcs setup arcs, $output_arcs clock-to-output arcs"

# Copy the parasitics under the view name
# Copy the content through channels, since file copy copies a link as a link.
set view_spef $view_dir/${design}_$corner.spef
set source [open $spef rb]
set target [open $view_spef.new wb]
fcopy $source $target
close $source
close $target
take $view_spef
puts "views: $corner done in [expr {[clock seconds] - $start}] s"
