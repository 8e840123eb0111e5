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
    chformal -remove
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

# Expand an RTLIL signal into its bits, least significant first
proc signal_bits {text wires} {
    set bits {}
    foreach chunk [regexp -all -inline {\d+'[01xzm-]+|[\\$]\S+(?: \[\d+(?::\d+)?\])?} $text] {
        if {[regexp {^\d+'(.*)$} $chunk -> value]} {
            set bits [concat [lreverse [split $value ""]] $bits]
            continue
        }
        if {![regexp {^(\S+) \[(\d+)(?::(\d+))?\]$} $chunk -> name high low]} {
            set name $chunk
            set high [expr {[lindex [dict get $wires $name] 0] - 1}]
            set low 0
        } elseif {$low eq ""} {
            set low $high
        }
        set chunk_bits {}
        for {set index $low} {$index <= $high} {incr index} {
            lappend chunk_bits [list $name $index]
        }
        set bits [concat $chunk_bits $bits]
    }
    return $bits
}

# Read one module's wires and the bits that it ties to x
proc read_wires {file module} {
    set wires [dict create]
    set tied [dict create]
    set inside 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^module (\S+)$} $line -> name]} {
            set inside [expr {$name eq "\\$module"}]
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^  wire (.*\s)?(\S+)$} $line -> options name]} {
            set width 1
            regexp {\mwidth (\d+)} $options -> width
            dict set wires $name [list $width [string trim $options]]
        } elseif {[regexp {^  connect (.*)$} $line -> text] && [regexp {\d+'[01xzm-]*x} $text]} {
            if {![regexp {^(\{[^\}]*\}|\S+(?: \[[\d:]+\])?) (.*)$} $text -> left right]} {
                close $channel
                error "cannot read the connection $text in $file"
            }
            foreach bit [signal_bits $left $wires] value [signal_bits $right $wires] {
                if {$value eq "x"} {
                    dict lappend tied [lindex $bit 0] [lindex $bit 1]
                }
            }
        }
    }
    close $channel
    return [list $wires $tied]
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

    # Rebuild the gate wires that synthesis narrowed or tied to x
    # wreduce drops the unread top bits of a wire, and equiv_make pairs only
    # wires of equal width. Each such wire is rebuilt at its RTL width from the
    # bits it kept, so that equiv_make pairs those and skips the undriven rest.
    # A bit that synthesis left without a driver, such as the removed flop of a
    # bit that nothing reads, is tied to x and is left undriven as well. Under
    # -undef an x on the gate side never equals a defined RTL value, so that
    # pair would make the base case of the induction fail.
    set gold_wires [lindex [read_wires $out/gold.il gold] 0]
    lassign [read_wires $out/gate.il gate] gate_wires gate_tied
    read_rtlil $out/gold.il
    read_rtlil $out/gate.il
    yosys cd gate
    set rebuilt 0
    set unpaired {}
    dict for {name gate_wire} $gate_wires {
        lassign $gate_wire width options
        if {![string match "\\\\*" $name] || ![dict exists $gold_wires $name]} continue
        set rtl_width [lindex [dict get $gold_wires $name] 0]
        set tied [expr {[dict exists $gate_tied $name] ? [lsort -integer -unique [dict get $gate_tied $name]] : {}}]
        if {$width == $rtl_width && ![llength $tied]} continue
        if {[regexp {\m(input|output|inout|offset|upto)\M} $options]} {
            error "cannot rebuild the gate wire $name ($options)"
        }
        if {$width > $rtl_width} {
            error "the gate wire $name is wider than in the RTL ($width against $rtl_width bits)"
        }
        set kept "\$kept[string range $name 1 end]"
        yosys rename $name $kept
        yosys add -wire $name $rtl_width
        set low 0
        for {set index 0} {$index <= $width} {incr index} {
            if {$index < $width && $index ni $tied} continue
            if {$index > $low} {
                set range "\[[expr {$index - 1}]:$low\]"
                yosys connect -nomap -nounset -set $name$range $kept$range
            }
            set low [expr {$index + 1}]
        }
        foreach index $tied {
            lappend unpaired "[string range $name 1 end]\[$index\]"
        }
        incr rebuilt
    }
    yosys cd
    puts "rtl units: $unit: $rebuilt gate wires rebuilt at their RTL width"
    if {[llength $unpaired]} {
        puts "rtl units: $unit: [llength $unpaired] gate bits tied to x left unpaired: [join $unpaired {, }]"
    }

    # Pair the wires of both sides by name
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
