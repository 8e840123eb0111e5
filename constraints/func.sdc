# Blanco-ADEC functional mode
# Units are ps and fF, as in the ASAP7 Liberty files.

# Media clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan held off
# Functional mode never shifts, so the scan enable stays low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode never forces the clock gates open, so the test mode stays low.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream from the transport demux
set_input_delay {*}$outside -max 555 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$outside -max 555 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# PCM stream to the mixer
set_output_delay {*}$outside -max 445 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$outside -max 445 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Status and interrupt
set_output_delay {*}$outside -max 500 [get_ports {status_* irq}]
set_output_delay {*}$outside -min 0 [get_ports {status_* irq}]

# Reset and scan
set_input_delay {*}$outside -max 445 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
