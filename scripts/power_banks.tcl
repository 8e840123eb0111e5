# Enabled register banks of the RTL

yosys -import
set root $::env(POWER_ROOT)
set out $::env(POWER_OUT)

# Read the RTL with macros and the clock gate cell as black boxes
puts "power banks: reading the RTL"
foreach file [glob $root/rtl/macros/*.v] { read_verilog -lib $file }
read_verilog -lib $root/tb/cells/ICGx2_ASAP7_75t_R.v
foreach file [glob $root/rtl/adec*.v] { read_verilog -defer -sv $file }
chparam -set LANES 2 adec
hierarchy -check -top adec

# Turn processes and memories into flops, then fold enables and clears
# Folding ahead of flattening keeps the unit path in every flop cell name.
yosys proc
opt_clean
memory -nomap
memory_map
opt_expr
opt_clean
opt_dff
opt_clean
flatten

# Count the flop cells
tee -o $out/flops.txt stat
write_json $out/flat.json
puts "power banks: wrote $out/flat.json"
