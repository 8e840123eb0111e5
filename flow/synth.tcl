# Synthesis

source [file join [file dirname [info script]] config.tcl]
yosys -import
file mkdir $build_dir $report_dir
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set stat_report [expr {[info exists ::env(STAT_REPORT)] ? $::env(STAT_REPORT) : "$report_dir/synth_stat.txt"}]
puts "synth: LANES = $lanes, netlist $netlist"

# Read cells and macros as black boxes
set liberty_args {}
foreach file [concat [std_libs SS] [macro_libs]] {
    read_liberty -lib -overwrite $file
    lappend liberty_args -liberty $file
}

# Read the RTL
# Macro models and testbench cells are simulation views only.
foreach file $::env(RTL_FILES) {
    if {[string match */macros/* $file] || ![string match *.v $file]} continue
    read_verilog -defer -sv $file
}
chparam -set LANES $lanes $design
hierarchy -check -top $design

# Drop the RTL's assertions
# They check the bank gates in simulation and would stay as unmapped cells.
chformal -remove

# Elaborate
# Booth encoding takes about 4% off the cell count of the multipliers' design.
# FSM recoding is off: s1_mode, s4_source and the parser's phase have no
# reset, and the rtl check cannot pair a one-hot copy of such a register.
synth -top $design -noabc -booth -nofsm -run :fine
synth -top $design -noabc -run fine:check

# Name flops after their registers
# Renaming ahead of flattening keeps the unit path in every flop name.
splitnets
yosys rename -wire
flatten
opt -purge

# Rename the flops that opt rebuilt after flattening
yosys rename -wire t:*DFF* t:*dff*

# Gate the clock of each set of enabled flops
# A set of at least clock_gate_min_flops flops that share an enable loses its
# feedback multiplexers to one ICG, whose test enable comes from scan_mode as
# in the RTL's own gates. A setting of 0 leaves the multiplexers.
set gates 0
if {$clock_gate_min_flops > 0} {
    clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
    set gate_list [file rootname $netlist].gates
    tee -q -o $gate_list select -list t:$clock_gate_cell
    set channel [open $gate_list r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\S+/(\S+)$} $line -> cell_name]} {
            connect -port $cell_name SE scan_mode
            incr gates
        }
    }
    close $channel
}
puts "synth: $gates clock gates inserted"

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints [file rootname $netlist].constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
abc -D $abc_delay_ps -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Count cells
tee -q -o $stat_report stat {*}$liberty_args
set channel [open $stat_report r]
set text [read $channel]
close $channel
set total 0
set area 0
array set by_flavour {L 0 R 0 SL 0}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        incr by_flavour($flavour) $count
    }
    regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> total
    regexp {Chip area for module .*: ([\d.]+)} $line -> area
}
set kit_cells [expr {$by_flavour(L) + $by_flavour(R) + $by_flavour(SL)}]
puts "synth: cells $total, area $area um2"
puts [format "synth: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $by_flavour(L) $by_flavour(R) $by_flavour(SL) \
    [expr {$kit_cells ? 100.0 * $by_flavour(SL) / $kit_cells : 0}]]

write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: done"
