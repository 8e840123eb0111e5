# Routed parasitics

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the routed design
read_db $build_dir/5_2_route.odb
source $platform/setRC.tcl

# Extract
# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF, which the ECO stage reads in a session of its own.
puts "extract: extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_route.spef.new
file rename -force $build_dir/5_3_route.spef.new $build_dir/5_3_route.spef
puts "extract: done"
