# Flow settings

# Paths
set design adec
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design"}]
set report_dir $build_dir/reports
set lib_dir $build_dir/lib
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]

# Run
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Clock
set clock_period_ps 1111

# Libraries
# LVT comes first, so it gives the flip-flops and the clock buffers.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set std_groups {AO INVBUF OA SEQ SIMPLE}
set std_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64}

proc std_libs {corner} {
    set files {}
    foreach flavour $::vt_flavours {
        set vt [dict get $::vt_names $flavour]
        foreach group $::std_groups {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $::std_dates $group].lib
        }
    }
    return $files
}

proc macro_libs {} {
    set files {}
    foreach master $::macro_masters {
        lappend files $::platform/lib/NLDM/$master.lib
    }
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set std_lefs {}
foreach flavour $vt_flavours {
    lappend std_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
}

# Cells left out
# Fractional drives crowd the pins, DFFHQx4 and the low-active flops have no scan twin,
# and scan flops and clock gates are placed on purpose only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Synthesis
# ABC aims below the period to leave clock-to-output, setup, uncertainty,
# the scan multiplexer and placed wires their share.
set abc_delay_ps 820
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Clock gates inserted by synthesis, for sets of flops that share an enable
# Insertion is off. With 590 gates nested under the unit gates, the tree
# builder left about 250 ps between gated and free branches at SS, and 13,172
# endpoints missed hold by up to 217 ps before repair, against 6,116 by up to
# 98 ps without them.
set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_gate_min_flops 0

# Floorplan
# The sample-rate converter takes the northeast quarter of the bounding box.
# The core is the one derived at RTL freeze from 53% utilization of the L and
# an aspect ratio of 1.3.
set frozen_core_width 326.430
set frozen_core_height 251.100
set notch_fraction_x 0.5
set notch_fraction_y 0.5
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.540
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro spacing
# Every fakeram input takes about five hold buffers beside its M4 pin, and
# the codebook sits 28 um east of the frame buffer.
set codebook_gap 28.0
set macro_halo 2.16
set hold_buffers_per_pin 5

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Placement
set place_density 0.62

# Signal wire estimate, in kohm and fF per um
# Fitted to the routed extraction of the nets on the 200 worst setup paths
# (34.2 ohm and 0.201 fF per um of Steiner tree, past the pin vias). The kit's
# 32.3 ohm and 0.173 fF read those paths a mean 41.6 ps better than routed.
set signal_wire_rc {0.034 0.200}

# Step times
# Each step prints its wall time and the session's peak resident memory so
# far, read from the kernel.
set step_start [clock seconds]
proc step_done {stage step} {
    set now [clock seconds]
    set peak 0
    if {![catch {open /proc/self/status} channel]} {
        regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
        close $channel
    }
    puts [format "%s: %s took %d s, peak %.1f GB so far" $stage $step [expr {$now - $::step_start}] [expr {$peak / 1048576.0}]]
    set ::step_start $now
}
