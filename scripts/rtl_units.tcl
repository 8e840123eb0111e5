# Unit equivalence proof

yosys -import
set scripts_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $scripts_dir] flow config.tcl]
set unit $::env(RTL_UNIT)
set stage $::env(RTL_UNITS_STAGE)
set out $::env(RTL_UNITS_OUT)
set steps $::env(RTL_UNITS_STEPS)

# Read one side's RTL
# The macro models give the SRAMs' ports only, as the flow's liberty files do.
proc read_unit {files} {
    foreach file [glob -directory $::root_dir/rtl/macros *.v] {
        read_verilog -lib $file
    }
    set lanes_parameter 0
    foreach file $files {
        if {[string match */macros/* $file] || ![string match *.v $file]} continue
        read_verilog -defer -sv $file
        set channel [open $file r]
        set text [read $channel]
        close $channel
        if {[regexp "module\\s+$::unit\\s*#\\s*\\(\[^;\]*parameter\\s+LANES\\M" $text]} {
            set lanes_parameter 1
        }
    }
    if {$lanes_parameter} {
        chparam -set LANES $::lanes $::unit
    }
    hierarchy -check -top $::unit
}

# Cut the SRAM read data
# equiv_make keeps the two copies of a black box apart and the induction has
# no model for one, so the macro outputs become inputs shared by both sides
# and the macros go. Their inputs are left to the chip-level checks.
proc cut_macros {} {
    expose -cut t:fake* %co1:+\[rd_out,rdata_out\] w:* %i
    delete t:fake*
}

# Take the flow's elaboration steps
# Every command from "# Elaborate" up to the clock gates is run as the flow
# runs it, with the unit as the top, except splitnets. Split ahead of
# opt -purge, a register bit that synthesis made constant loses its wire,
# and with it the pairing that tells the induction the RTL bit's value.
proc flow_steps {} {
    set channel [open [file join $::flow_dir synth.tcl] r]
    set text [read $channel]
    close $channel
    set inside 0
    set commands {}
    foreach line [split $text "\n"] {
        if {[string match "# Elaborate*" $line]} {
            set inside 1
        } elseif {[string match "# Gate the clock*" $line]} {
            set inside 0
        } elseif {$inside && ![regexp {^\s*(#|$)} $line] && ![regexp {^\s*splitnets\M} $line]} {
            lappend commands [string trim $line]
        }
    }
    if {![llength [lsearch -all -regexp $commands {^synth }]] || [lsearch -regexp $commands {^flatten\M}] < 0} {
        error "no synth and flatten steps found in flow/synth.tcl"
    }
    return $commands
}

if {$stage eq "gold"} {

    # Keep the RTL as written
    read_unit $::env(RTL_FILES)
    yosys proc
    flatten
    memory -nomap
    memory_map
    opt_clean
    cut_macros
    yosys rename $unit gold
    write_rtlil $out/gold.il

} elseif {$stage eq "gate"} {

    # Synthesize as the flow does
    read_unit $::env(RTL_GATE_FILES)
    set design $unit
    foreach command [flow_steps] {
        puts "rtl units: $unit: flow step: [subst -nocommands -nobackslashes $command]"
        uplevel #0 $command
    }
    cut_macros
    yosys rename $unit gate
    write_rtlil $out/gate.il

} elseif {$stage eq "proof"} {

    # Pair the wires of both sides by name
    read_rtlil $out/gold.il
    read_rtlil $out/gate.il
    equiv_make gold gate equiv
    hierarchy -top equiv

    # Prove by induction over the given number of cycles
    equiv_simple -undef -seq 2
    equiv_induct -undef -seq $steps
    tee -o $out/status.txt equiv_status
    equiv_status -assert

} else {
    error "unknown stage $stage"
}
