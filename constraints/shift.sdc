# Blanco-ADEC scan shift mode
# Units are ps and fF, as in the ASAP7 Liberty files.

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan shifting
# Shift mode holds every clock gate open through the test mode.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode only shifts, so the scan enable stays high.
set_case_analysis 1 [get_ports scan_en]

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

# Every port at 40% of the period
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
