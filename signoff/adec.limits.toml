# Blanco-ADEC limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 165,000-cell estimate of two lanes
# (36 multipliers of about 2,100 cells and 21,000 flip-flops)
cells = 330000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# macro power for static IR analysis
[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# media clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PCM stream, and every port without its own entry
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# input stream from the transport demux
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# status
[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# six-block 5.1 frame with two lanes, first input beat to last PCM beat
[[goal]]
figure = "bench_frame_cycles"
max = 16000

# outline at RTL freeze, 53% utilization of the L (327.51 x 252.18 um)
[[goal]]
figure = "die_area_um2"
max = 82592
