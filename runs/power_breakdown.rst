Power breakdown of release 1.1
==============================

Release 1.1 (commit 6135b9c, run 20) signs off at 97.51 mW at TT on the
bench's workload (``+test=workload +period_ns=1.111``, 83,157 cycles, six
frames). This record shows where that power goes. Every figure in the first
three tables comes from sign-off's own power run, that is its per-instance
table and the per-pin activity it annotated, on run 20's routed database.
No other activity and no time window was used. The fourth table adds a
simulation of the RTL under the unchanged bench, on the same run.

The sign-off total is the instance table (86.51 mW) plus 11.00 mW that
sign-off adds as a fixed figure for every macro, whatever its activity. The
11.00 mW is exactly the ``macro_mw`` table of the sign-off limits: 2 mW for
each of the two 256x256 RAMs and the 2048x39 RAM, 1 mW for the 256x128 RAM
and 1 mW for each of the four 128x64 register files. Note that SRAM clock
gating can therefore only reduce the instance part of the SRAM power
(26.30 mW), never the fixed 11.00 mW.

Most of the instance power is clock power. The clock network takes
21.64 mW, the flops' clock pins about 22.66 mW and the SRAM clock pins
about 26.2 mW, which leaves about 16 mW for data and leakage.

Power by group
--------------

The clock network is found by tracing from the ``clk`` port. A net is a
clock net when it is the port's net, or when a buffer or inverter drives it
from an ``A`` input on a clock net, or a clock gate from a ``CLK`` input on a
clock net. Every driver of a clock net is a clock cell. The trace gives
1,456 clock nets, exactly the nets that the database types ``CLOCK``, and
the script fails if a clock net reaches any pin other than a flop's
``CLK``, an SRAM clock pin or a clock cell's input. The root buffer is the
single cell on the port's net (``clock_root``). SRAM clock buffers are the
clock cells whose every load is an SRAM clock pin. Every other clock cell,
including the tree stage's dummy loads (``clkload*``), counts as the tree.

Rows hold dynamic power. Leakage has a row of its own.

==========================  =======  =============  ==============  ========
Group                       Cells    Internal (mW)  Switching (mW)  Sum (mW)
==========================  =======  =============  ==============  ========
root buffer                 1        0.01           0.01            0.02
tree buffers and inverters  1,527    12.87          8.52            21.38
clock gates                 5        0.00           0.01            0.01
SRAM clock buffers          8        0.11           0.12            0.23
registers (SDFH)            22,463   23.26          1.01            24.27
combinational logic         163,667  5.80           7.18            12.98
SRAMs, instance part        8        26.22          0.08            26.30
SRAMs, fixed part           8                                       11.00
leakage, every cell         433,568                                 1.30
total                                                               97.51
==========================  =======  =============  ==============  ========

The timer books a net's switching power to its driver, so the clock cells'
switching (8.65 mW) is the charging of the clock nets. Of it, 2.49 mW is
wire and 6.16 mW is the pins on those nets, mostly the flops' ``CLK`` pins.
The wire part of a net is half its extracted capacitance times the square
of 0.7 V times its driver's toggle rate.

The flops' clock-pin internal power is measured on the 6,072 flops whose
``D``, ``SI``, ``SE`` and ``QN`` never toggle on the workload, so their
internal power is their clock pin's alone. Their median is 0.627 fJ per
clock toggle, and every flop is an ``SDFHx1_ASAP7_75t_L``. At each flop's
own clock rate this comes to 22.66 mW of the flops' 23.26 mW internal
power, which leaves 0.60 mW for data.

The four sums agree with sign-off's groups, which include leakage: clock
21.724 mW, sequential 24.333 mW, macro 38.334 mW and total 97.506 mW.

Power by unit
-------------

Flops and SRAMs keep their hierarchical names in the routed netlist and are
placed in a unit by name. Every other cell takes the units of the flops,
SRAMs, clock gates and output ports that its output cone reaches first,
split evenly between them. The 16 flops without a name are treated the same
way. A clock cell takes the units of the flops and SRAM clock pins that it
clocks, split by sink count, and a dummy load takes those of its driver.
Clock gates and output ports count as top. The frame buffer's units are
``frame_buffer`` and ``unpacker``, the coupling and spectral extension unit
is all of ``sweep`` (coupling, rms and spectral extension, and the
coefficient store), and the six-point IDCT is ``dequant.idct``. The side
information block (``side_info``) and the transform sequencer are listed on
their own.

Every cell but one reaches a unit, and 0.000 mW is left unattributed (one
XOR2 whose cone reaches no sink). Split between two or more units are
6.61 mW of clock cells whose sinks lie in several units, 0.20 mW of logic
and 0.01 mW of unnamed flops.

===============================  ==========  ==============  ==========  ===============  ===============  ==========
Unit                             Clock (mW)  Registers (mW)  Logic (mW)  SRAM inst. (mW)  SRAM fixed (mW)  Total (mW)
===============================  ==========  ==============  ==========  ===============  ===============  ==========
stream input and configuration   1.34        1.38            0.04        0.00             0.00             2.75
frame buffer and unpacker        1.30        1.40            0.19        2.55             1.00             6.44
side information                 2.48        3.23            0.12        0.00             0.00             5.83
exponent                         1.18        1.45            0.04        0.00             0.00             2.67
bit allocation                   0.20        0.17            0.03        0.00             0.00             0.40
six-point IDCT                   0.44        0.57            0.29        0.00             0.00             1.31
dequantizer                      1.66        1.96            0.22        2.33             2.00             8.17
coupling and spectral extension  6.34        7.89            1.35        2.36             2.00             19.94
transform lane 0                 1.62        2.00            4.32        8.90             2.00             18.85
transform lane 1                 1.72        2.01            4.28        8.89             2.00             18.89
window and output                2.35        1.48            1.84        2.31             2.00             9.98
transform sequencer              0.62        0.56            0.27        0.00             0.00             1.45
frame control                    0.47        0.24            0.01        0.00             0.00             0.71
top                              0.00        0.00            0.11        0.00             0.00             0.12
total                                                                                                      97.51
===============================  ==========  ==============  ==========  ===============  ===============  ==========

The unit figures include leakage.

Clock gates as they stand
-------------------------

A gate's open fraction is its ``GCLK`` toggle rate over ``clk``'s
(1.79856e9 toggles per second) in sign-off's activity, and it equals the
duty of its ``ENA``. The sinks are found by following the clock network
below each gate, and the ungated row holds the sinks reached from the root
without passing a gate.

====================  ======  ==========  =============  ============================================
Clock                 Flops   SRAM clock  Open fraction  Flops by unit
                              pins
====================  ======  ==========  =============  ============================================
ungated               1,634   1           1.0000         stream input and configuration 1,236,
                                                         frame control 214, frame buffer and
                                                         unpacker 133, window and output 50, top 1
``gate_bit_alloc``    593     0           0.2488         bit allocation 593
``gate_core``         15,841  2           0.9097         coupling and spectral extension 7,390,
                                                         side information 3,185, dequantizer 1,989,
                                                         exponent 1,453, frame buffer and unpacker
                                                         1,267, six-point IDCT 557
``gate_lanes[0]``     1,807   4           0.8895         transform lane 0 1,365, transform
                                                         sequencer 442
``gate_lanes[1]``     1,364   4           0.8895         transform lane 1 1,364
``gate_window``       1,224   1           0.8903         window and output 1,223, six-point IDCT 1
====================  ======  ==========  =============  ============================================

The clock tree's energy per sink, used for the estimates below, is each
domain's clock cells' dynamic power over its sinks and its clock toggle
rate, once for the whole tree of the domain and once for its leaf level
alone. The leaf level is the cells that drive a flop or an SRAM clock pin,
with the dummy loads on their nets. The root buffer (0.02 mW) is left out.

==================  ===========  ============  ==========  =========  ======  =========  =========
Clock               Clock cells  Dynamic (mW)  Leaf cells  Leaf (mW)  Sinks   Tree (fJ)  Leaf (fJ)
==================  ===========  ============  ==========  =========  ======  =========  =========
ungated             177          2.35          99          1.35       1,635   0.80       0.46
``gate_bit_alloc``  31           0.13          26          0.11       593     0.50       0.42
``gate_core``       863          13.09         692         10.52      15,843  0.50       0.41
``gate_lanes[0]``   160          2.19          93          1.40       1,811   0.75       0.48
``gate_lanes[1]``   119          1.68          75          1.12       1,368   0.77       0.51
``gate_window``     190          2.20          59          0.77       1,225   1.12       0.39
==================  ===========  ============  ==========  =========  ======  =========  =========

Every SRAM clock pin toggles whenever its clock is open. The models charge
1.345 pJ per clock edge whether or not the macro is enabled, so the
instance power of each SRAM is almost all clock pin. The RAMs' ``ce_in``
enables an access and ``we_in`` makes it a write, and the register files'
``ren_in`` and ``wen_in`` are active high. The access fraction is the duty
in sign-off's activity.

===================================================  =============  ======================  ============
SRAM clock pin                                       Open fraction  Enable duty             Macro
                                                                                            internal (mW)
===================================================  =============  ======================  ============
``dequant.codebook.memory.clk``                      0.9097         ce_in 0.0068,           2.20
                                                                    we_in 0.0031
``frame_buffer.memory.memory.clk``                   1.0000         ce_in 0.0156,           2.42
                                                                    we_in 0.9922
``sweep.store.memory.memory.clk``                    0.9097         ce_in 0.4289,           2.20
                                                                    we_in 0.0482
``transform.lanes[0].transform_lane.bank0.memory``   0.8895 (both)  ren_in 0.6634,          4.31
                                                                    wen_in 0.6603
``transform.lanes[0].transform_lane.bank1.memory``   0.8895 (both)  ren_in 0.6634,          4.31
                                                                    wen_in 0.6603
``transform.lanes[1].transform_lane.bank0.memory``   0.8895 (both)  ren_in 0.6634,          4.31
                                                                    wen_in 0.6596
``transform.lanes[1].transform_lane.bank1.memory``   0.8895 (both)  ren_in 0.6634,          4.31
                                                                    wen_in 0.6596
``transform.window.overlap.memory.clk``              0.8903         ce_in 0.6465,           2.16
                                                                    we_in 0.3325
===================================================  =============  ======================  ============

Note that a RAM's ``we_in`` duty counts cycles without ``ce_in`` as well.
The frame buffer holds ``we_in`` high for 99% of the run but is enabled in
only 1.6% of cycles. The writes (``ce_in`` and ``we_in`` together) are in
the next table.

Register banks and their load fractions
---------------------------------------

The RTL is read by Yosys, its processes and memories are turned into flops,
and ``opt_dff`` folds enables and synchronous clears into ``$dffe``,
``$sdffe`` and ``$sdffce`` cells before the design is flattened, so that
every flop cell keeps its unit's path. Cells of one register that share
clock, enable and clear form one bank, named after the narrowest wire of its
own unit that holds all its bits, and every bank of 8 bits or more is
counted. The flat design is written out with a counter per bank, on the
bank's own clock, for the cycles its enable and its clear are asserted, and
one counter per clock for its open cycles. The unchanged bench runs it with
sign-off's arguments. The run repeats sign-off's exactly (83,157 cycles,
the same frame cycle counts, ``BENCH PASS``), its open cycles give the gate
fractions of the previous section (``gate_core`` 75,649 cycles, 0.9097), and
its SRAM enable counts match the activity's duty (frame buffer 1,298
cycles, 0.0156). The 12 SRAM clock pins are counted as banks too, where a
load is an enabled cycle.

The load fraction is the cycles in which a bank loads or clears over its
clock's open cycles. A bank gate would stop the bank's clock in the other
open cycles. Its saving is estimated as

  sinks x 2 toggles x (clock-pin energy + tree energy per sink) x idle open
  cycles per second

where a bank's sinks are its bits, or one for an SRAM clock pin, with 0.627 fJ per toggle for a flop's clock pin, 1.345 pJ per edge for an
SRAM clock pin, and the tree energy per sink of the bank's domain from the
table above. The last column takes the leaf energy per sink instead. The 25
largest estimates follow.

===================================================  ====  ===============================  =============  =====  ================  ===========  =============  ===========  ==============
Bank                                                 Bits  Unit                             Clock          Loads  Clears or writes  Open cycles  Load fraction  Saving (uW)  Leaf only (uW)
===================================================  ====  ===============================  =============  =====  ================  ===========  =============  ===========  ==============
frame_buffer.memory.memory.clk                       SRAM  frame buffer and unpacker        ungated        1298   649               83157        0.016          2382.7       2382.1
dequant.codebook.memory.clk                          SRAM  dequantizer                      gate_core      562    254               75649        0.007          2185.1       2185.0
sweep.store.memory.memory.clk                        SRAM  coupling and spectral extension  gate_core      35664  4008              75649        0.471          1163.6       1163.5
sweep.lane_in_data                                   384   coupling and spectral extension  gate_core      3456                     75649        0.046          678.6        619.2
transform.window.overlap.memory.clk                  SRAM  window and output                gate_window    53760  27648             74038        0.726          590.4        590.1
transform.lanes[1].transform_lane.bank0.memory.wclk  SRAM  transform lane 1                 gate_lanes[1]  54848                    73972        0.741          556.6        556.5
transform.lanes[1].transform_lane.bank1.memory.wclk  SRAM  transform lane 1                 gate_lanes[1]  54848                    73972        0.741          556.6        556.5
transform.lanes[0].transform_lane.bank0.memory.wclk  SRAM  transform lane 0                 gate_lanes[0]  54912                    73972        0.742          554.8        554.7
transform.lanes[0].transform_lane.bank1.memory.wclk  SRAM  transform lane 0                 gate_lanes[0]  54912                    73972        0.742          554.8        554.7
transform.lanes[1].transform_lane.bank0.memory.rclk  SRAM  transform lane 1                 gate_lanes[1]  55168                    73972        0.746          547.3        547.2
transform.lanes[1].transform_lane.bank1.memory.rclk  SRAM  transform lane 1                 gate_lanes[1]  55168                    73972        0.746          547.3        547.2
transform.lanes[0].transform_lane.bank0.memory.rclk  SRAM  transform lane 0                 gate_lanes[0]  55168                    73972        0.746          547.3        547.2
transform.lanes[0].transform_lane.bank1.memory.rclk  SRAM  transform lane 0                 gate_lanes[0]  55168                    73972        0.746          547.3        547.2
configuration.cb_write_data                          192   stream input and configuration   ungated        1524                     83157        0.018          482.9        367.9
sweep.store.merged                                   256   coupling and spectral extension  gate_core      4008                     75649        0.053          448.9        409.7
dequant.idct.sums                                    162   six-point IDCT                   gate_core      6768                     75649        0.089          273.1        249.3
sweep.coupling.hold_blocks                           144   coupling and spectral extension  gate_core      0                        75649        0.000          266.7        243.3
dequant.output_data[287:144]                         144   dequantizer                      gate_core      2004                     75649        0.026          259.6        236.9
dequant.output_data[143:0]                           144   dequantizer                      gate_core      2004                     75649        0.026          259.6        236.9
sweep.store.blocks                                   144   coupling and spectral extension  gate_core      4008                     75649        0.053          252.5        230.4
unpacker.fetch.slot_data1                            128   frame buffer and unpacker        gate_core      327                      75649        0.004          236.0        215.4
unpacker.fetch.slot_data0                            128   frame buffer and unpacker        gate_core      328                      75649        0.004          236.0        215.4
stream_in.word_buffer                                96    stream input and configuration   ungated        4114                     83157        0.049          233.8        178.1
dequant.dither.noise                                 72    dequantizer                      gate_core      2634                     75649        0.035          128.7        117.4
unpacker.window                                      64    frame buffer and unpacker        gate_core      2585                     75649        0.034          114.5        104.5
===================================================  ====  ===============================  =============  =====  ================  ===========  =============  ===========  ==============

By unit, the estimates add up as follows. With the leaf energy instead of
the whole tree's, the bank gates come to 15.24 mW, and less 1.00 uW for
each new gate (see below) to 16.61 mW on the whole tree. The SRAM figures
hardly depend on the tree.

===============================  =====  ======  ===============  =====================
Unit                             Banks  Bits    Bank gates (mW)  SRAM clock gates (mW)
===============================  =====  ======  ===============  =====================
coupling and spectral extension  188    3,990   7.26             1.16
dequantizer                      36     1,016   1.84             2.19
frame buffer and unpacker        30     769     1.33             2.38
side information                 216    1,728   3.20             0.00
transform lane 1                 24     592     0.55             2.21
transform lane 0                 24     592     0.55             2.20
stream input and configuration   24     783     1.63             0.00
window and output                15     324     0.28             0.59
six-point IDCT                   2      186     0.28             0.00
bit allocation                   24     336     0.16             0.00
frame control                    4      32      0.08             0.00
exponent                         3      26      0.05             0.00
total                            590    10,374  17.19            10.73
===============================  =====  ======  ===============  =====================

Of the 590 banks, 284 (3,736 bits, 6.89 mW of the estimate) never load on
the workload. They are 122 of the 216 coupling coordinate rows of the side
information block
(``side_info.coord_buffers[*].coord_blocks[*].cpl_rows[*].coord``), every
rms and spectral extension store of ``sweep`` (``nscale_store``, ``radicand``, ``snapshot``, ``total``, ``remainder``,
``root``), ``sweep.coupling.hold_blocks`` and three pass registers of
``sweep``, and two segment registers of the bit allocator. Their estimate
holds for this workload only. A further 54 banks (1,332 bits, the pipeline
registers of the multipliers) have an enable that the parent ties high, so
they load every cycle and are left out. The RTL also holds 6,600 bits in
flops without an enable (``$dff`` and ``$sdff``) and 4,977 bits in enabled
banks narrower than 8 bits, which are not counted. Among the latter are the
204 six-bit spectral extension coordinate rows of the side information block
(1,224 bits).

The whole list is written to ``banks.csv`` in the output folder, with the
columns bank, kind, width, unit, clock, load, clear and write cycles, open
cycles, load fraction, the saving on the whole tree and on the leaf level,
and the first less one clock gate.

Commands
--------

You can make every table again with one script, given run 20's flow build
folder (``6_final.odb``, ``6_final.spef``) and its sign-off output folder
(``power/instances.tsv``, ``activity/activity.tcl``, ``report.json``)::

    POWER_FLOW=<flow build>/adec POWER_SIGNOFF=<sign-off output>/adec \
        POWER_OUT=build/power scripts/power_breakdown.sh

It runs these steps, in about 2 minutes on 3 threads.

1. ``openroad -exit scripts/power_netlist.tcl`` dumps every signal pin of
   ``6_final.odb`` with its direction, net and signal type.
2. ``scripts/power_breakdown.py`` makes the group, unit, gate, tree and SRAM
   tables from that dump, sign-off's instance table and activity, the
   ``[power]`` table of the sign-off limits and ``6_final.spef``, and
   compares its sums with sign-off's report.
3. ``yosys -c scripts/power_banks.tcl`` writes the flat RTL as JSON, and
   ``scripts/power_banks.py probe`` names each bank's clock, enable and clear.
   Yosys writes the result as Verilog, and ``scripts/power_banks.py
   counters`` adds the counters.
4. Verilator builds ``tb/adec_tb.v`` unchanged around that netlist, the SRAM
   models and the clock gate model, and the bench runs with
   ``+verilator+seed+1 +test=workload +period_ns=1.111``.
5. ``scripts/power_bank_table.py`` reads the counters and makes the bank
   tables and ``banks.csv``.

Each script stops with a ``FAIL`` line on an input that it cannot read or a
line that it cannot parse. This was seen once for each reader: an activity
line with brackets for braces, a power table line with a word for a
number, and a counter line with a letter in a count::

    power breakdown: FAIL, faults/activity.tcl:1000: unparsed line
    power breakdown: FAIL, faults/instances.tsv:5000: unparsed number
    power bank table: FAIL, faults/run.log:47: unparsed line

What is estimated and what was not measured
-------------------------------------------

The group, unit and gate tables are sign-off's own figures, regrouped. The
wire and pin split of the clock nets' switching, the flops' clock-pin share
and all savings are estimates.

* The bank saving takes the average tree energy per sink of the bank's
  domain. A bank gate stops the leaf nets and buffers below it, but the
  trunk above keeps toggling, so the whole-tree figure is high. The
  leaf-only figure is nearer, but it still assumes that the bank's flops
  share leaves with no other flops.
* The new gate's own power is not in the saving column. The CSV also gives
  the saving less 1.00 uW, the mean internal and leakage power of the five
  existing gates. The enable logic of a new gate and the feedback
  multiplexers it would remove are not counted, and its enable timing was
  not checked.
* Banks are RTL registers. Synthesis may have removed constant or unused
  bits, so a bank can hold fewer flops in the netlist than its RTL width.
* The register file saving assumes that the read and write clocks can be
  gated apart.
* Everything rests on one run of the workload at TT. Other streams, in
  particular ones that load the coupling and spectral extension banks, other
  corners and the power after any gating change were not measured.

Estimate at a flow stage
------------------------

``scripts/power_estimate.sh`` gives the same figure for a database of any
stage, so that you can judge an RTL or flow change before routing::

    make power-estimate DB=<flow build>/adec/5_1_grt.odb
    make power-estimate DB=<flow build>/adec/6_final.odb SPEF=<flow build>/adec/6_final.spef

The output goes to ``build/power_estimate/<stage>`` unless you give
``POWER_ESTIMATE_OUT``, and ``POWER_THREADS`` (3 by default) sets the
threads. The script runs these steps.

1. OpenROAD writes the database's netlist and the pin table of
   ``scripts/power_netlist.tcl``.
2. The cells get the Verilog models that Yosys writes from the flow's TT
   Liberty files, as in the scan flush check, with the bench's clock gate
   model and the SRAM models of ``rtl/macros``.
3. Every net of the netlist is packed into 64-bit probe vectors, which are
   the only signals traced. Verilator builds the unchanged bench around the
   netlist with ``--trace-saif``, and the bench runs with sign-off's
   arguments (``+verilator+seed+1 +test=workload +period_ns=1.111``). The
   script stops unless the bench prints ``BENCH PASS``.
4. The SAIF file gives each net its toggle rate and duty over the whole run,
   and OpenROAD annotates every pin of the net with them
   (``sta::set_power_pin_activity``). The libraries are the flow's TT
   files, the constraints are ``func.sdc`` with the clock propagated once
   the database holds a tree, and the parasitics come from the SPEF if you
   give one, from the global routes if the database holds them
   (``estimate_parasitics -global_routing``), and otherwise from the
   placement, with the wire settings of the tree stage.
5. The instance power table is grouped as in the first table, the fixed
   part comes from the sign-off limits, and the table must add up to
   ``report_power``'s total within 0.1%.

The groups are written to ``estimate.txt`` in the output folder, beside
the instance table (``instances.tsv``) and the pins left to the timer
(``unannotated.txt``).

A pin counts as annotated when the timer uses the traced figures for it.
The timer holds the pins of the clock network at the clock's own rate, which
is 0.09% above the traced one because the bench's period rounds to
1.112 ns, so such a pin counts as annotated when both figures agree within
1%. At most 0.1% of the pins (about 640) may be left to the timer. An
unannotated pin takes a default activity, and 640 pins at the clock's rate
on 1 fF would add at most 0.3 mW. The kit's SRAM views give the read data a
``rising_edge`` arc from the clock without a register, and the timer then
sets the read data's activity to zero on the outputs and on every load of
their nets. The script therefore reads its own
copies of the views with ``combinational`` arcs. The clock then passes
the arcs of the frame buffer, whose clock is ungated, and the timer
holds its 128 read data nets at the clock's rate. These 256 pins (0.04%)
are the only ones left to the timer on release 1.1.

Calibration on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The script was run on run 20's global-route database (``5_1_grt.odb``)
and on its final database with the flow's extraction (``6_final.odb`` and
``6_final.spef``). The dynamic rows include no leakage, as in the first
table.

=====================  ================  ===============  ================
Group                  Sign-off (mW)     Final (mW)       Global route (mW)
=====================  ================  ===============  ================
clock network          21.64             21.65            22.61
registers (SDFH)       24.27             24.34            24.41
combinational logic    12.98             13.37            13.93
SRAMs, instance part   26.30             26.44            26.46
SRAMs, fixed part      11.00             11.00            11.00
leakage, every cell    1.30              1.30             1.30
total                  97.51             98.11            99.72
=====================  ================  ===============  ================

On the final database the estimate is 0.60 mW (0.6%) above sign-off. Its
instance table has the same 433,568 instances as sign-off's, and the
difference, instance by instance, has two causes.

* The frame buffer's read data at the clock's rate adds 0.14 mW, almost
  all of it the macro's switching power (0.22 against 0.08 mW).
* The rest (0.76 mW up and 0.16 mW down, spread over many cells, with the
  XOR2 cells the largest share at 0.14 mW) comes from a different
  activity. The three XOR2 cells with the largest rise each have an input
  that stays constant in sign-off's activity and toggles in this one. The
  likely source is the registers that the workload never loads, which
  start at Verilator's random values, and those differ between sign-off's
  build and this one. Of the 8,143 flops whose output never toggles in
  either run, 5,161 hold the opposite value, and 4,277 flops that toggle
  differ in rate by more than 1%. The bench passes on both. If that is the
  source, this part depends on the start state rather than on the layout,
  and another seed can move it either way.

The global-route estimate is 1.61 mW above the final one. The clock
network takes 0.96 mW of it. Its switching is 9.35 against 8.65 mW on the
same activity, so the global-route estimate loads the clock nets about 8%
more than the extraction does, and their internal power is 13.26
against 13.00 mW. The combinational logic takes 0.56 mW, of which switching
is 7.95 against 7.39 mW. The netlist also differs, as the final database
holds 470 more combinational cells. At global route, the estimate is
therefore 2.3% above sign-off.

Run time and failures
~~~~~~~~~~~~~~~~~~~~~

On ``5_1_grt.odb`` the whole script took 604 s on 2 threads. The bench
was built after 390 s, most of it Verilator's conversion on one thread
(about 250 s), the workload took 114 s, and reading the SAIF file, the timer
and the groups took 100 s. A run on 3 threads built the bench after 391 s,
since the conversion does not use them. On ``6_final.odb`` the bench was
built after 417 s and the workload was done after 530 s. That run stopped in
the timer step because the Tcl file was changed while it ran, so the
figures above come from the timer and group steps run again on its
activity with the committed script, which took about 4 minutes with the
290 MB SPEF. The final database therefore takes about 13 minutes. Both
calibration runs used the script before its last change, which moves the
check of the bench's exit status after the check of its verdict and clears
more outputs at the start. Neither touches a passing run.

The script stops with a ``FAIL`` line and a non-zero exit on each of the
three faults that it must catch. Each was seen once.

* A copy of ``5_1_grt.odb`` with the input of the buffer that drives
  ``m_axis_tdata[5]`` disconnected builds, but the bench fails at cycle
  3,920::

    run workload: 3920 cycles, 0 segments, 0 frames, 12 samples, 1 resets
    BENCH FAIL 6 errors
    power estimate: FAIL, the bench did not print BENCH PASS, see .../faults/broken/run.log

  The same fault on ``m_axis_tdata[0]`` passed the bench, because that bit
  toggles only twice in the whole workload, and the script went on.
* An activity table without every tenth net leaves pins to the timer::

    power estimate: FAIL, 63998 pins without the traced activity, e.g. _168900_/A (propagated, 2.252e+07 against no traced)

* A ``report_power`` row with a word for a number::

    power estimate: FAIL, report/report_power.txt:6: unparsed number

The script was also run once on run 20's placement (``3_place.odb``),
where it took 480 s and passed its checks. The clock is ideal there and the
estimate is 41.62 mW: clock gates 0.38, registers 6.33, combinational logic
13.19, SRAM instance part 9.49, fixed part 11.00 and leakage 1.22 mW. The
combinational row is close to the global route's 13.93 mW, but the
registers and the SRAM instance part are a quarter and a third of their
later figures, although the SRAMs' clock-pin energy does not depend on the
slew. The timer's treatment of clock pins under an ideal clock was not
looked into, so at placement you should only compare the combinational row
and the switching power between runs. The tree stage database
(``4_cts.odb``) was not run.
