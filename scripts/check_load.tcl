# Design at one corner

set check_dir [file normalize [file dirname [info script]]]
set ::env(BUILD_DIR) $::env(CHECK_BUILD)
source [file join [file dirname $check_dir] flow config.tcl]
set_thread_count 4
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "check: FAIL, no database $database"
    exit 1
}

# Read the corner's libraries and the database
# The SRAMs have a typical view only, which the SDC derates at every corner.
source $platform/liberty_suppressions.tcl
foreach lib [concat [std_libs $corner] [macro_libs]] {
    if {![file exists $lib]} {
        puts "check: FAIL, no Liberty file $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc

# Find the sign-off SPEF of this corner
# Without a folder given, the newest sign-off run whose SPEF is younger than
# the database serves. An older SPEF belongs to another layout.
proc corner_spef {folder} {
    foreach spef [glob -nocomplain -directory $folder *.spef] {
        if {[regexp -nocase "(^|\[^a-z\])${::corner}(\[^a-z\]|\$)" [file rootname [file tail $spef]]]} {
            return $spef
        }
    }
    return ""
}

set spef ""
if {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""} {
    set spef [corner_spef $::env(CHECK_SPEF_DIR)]
    if {$spef eq ""} {
        puts "check: FAIL, no $corner SPEF in $::env(CHECK_SPEF_DIR)"
        exit 1
    }
} else {
    set newest 0
    foreach folder [glob -nocomplain -type d $root_dir/build/signoff/*/parasitics] {
        set candidate [corner_spef $folder]
        if {$candidate ne "" && [file mtime $candidate] > [file mtime $database] && [file mtime $candidate] > $newest} {
            set spef $candidate
            set newest [file mtime $candidate]
        }
    }
}

# Tell whether the database has routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Read, extract or estimate the parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate from global routes"
} elseif {$routed} {
    file mkdir $::env(CHECK_OUT)
    set extracted $::env(CHECK_OUT)/[file rootname [file tail $database]]_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from the routed wires with the kit's rules into $extracted"
} else {
    # Estimate clock wires on M4 and M5, as the clock tree stage does
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
    set parasitics "estimate from placement with clock wires on M4 and M5, since the database has no routes"
}
puts "check: $corner, [file tail $database], parasitics: $parasitics"
