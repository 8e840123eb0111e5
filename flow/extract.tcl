# Routed parasitics

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Pick the round
# Round 1 extracts the detailed route, round 2 the first ECO's result.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_2_route 5_3_route} 2 {5_4_eco 5_5_eco}} $round] input output

# Read the routed design
# The layer resistances need the Liberty units, so the libraries come first.
source $flow_dir/corners.tcl
read_db $build_dir/$input.odb
source $platform/setRC.tcl

# Extract
# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF, which the ECO stage reads in a session of its own.
puts "extract: extract_parasitics from $input.odb"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$output.spef.new
file rename -force $build_dir/$output.spef.new $build_dir/$output.spef
puts "extract: done"
