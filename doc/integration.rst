Integration notes
=================

Blanco-ADEC decodes enhanced AC-3 (Annex E) frames into 24-bit PCM for the
audio mixer. It is delivered as one flat ASAP7 hard macro with eight SRAMs and
an L-shaped outline, for a single instance on the media clock beside the
sample-rate converter. These notes are for you as the SoC integrator. They
give the outline and pins, what the block expects of its clock, reset and
neighbours, how to hook up test and power, and what the views you receive
contain. Layout and timing figures come from run 36, ``make signoff`` on
commit ``0865a16``, the layout that is handed off, which sign-off passed.

Outline
-------

The block is an L inside a bounding box of 327.51 x 252.18 um (82,592 um2),
with its origin at the southwest corner. The northeast quarter of the box is
the notch, which is left to the sample-rate converter. The L itself covers
61,947 um2 and has these corners:

.. list-table::
   :header-rows: 1

   * - corner
     - x, um
     - y, um
   * - southwest
     - 0
     - 0
   * - southeast
     - 327.510
     - 0
   * - east end of the notch's south edge
     - 327.510
     - 126.090
   * - inner corner
     - 163.782
     - 126.090
   * - north end of the notch's west edge
     - 163.782
     - 252.180
   * - northwest
     - 0
     - 252.180

The notch holds no rows, cells, wires or supply straps, and the abstract
leaves it free on every layer, so you can place the sample-rate converter
there. Over the L the abstract obstructs M1 to M7 and the implant layers.
Signals inside the block stay on M7 and below, and M8 and M9 carry only the
supply straps, so you may route over the L on M8 and M9 in the 6.0 um gaps
that the straps leave in each 10.8 um pitch (see Power grid).

Pins
----

Signal pins are placed by ``flow/pins.tcl``, first at the floorplan and again
after a global placement without pins, each within its stretch of edge. They
sit on M4 on the west and east edges and on M5 on the north and south edges,
each a 0.024 x 0.084 um rectangle reaching in from the edge. Where pins bunch,
they sit 0.096 um apart, on every second track. The stream input, clock and
reset are on the west edge, the PCM stream, status and interrupt on the south
edge east of the overlap SRAM, the scan inputs and scan controls on the north
edge of the west arm, and the scan outputs on the east edge of the south arm.
No pin lies on the stretches of the north and east edges that border the notch,
or within 2 um of them.

The pin placer assigns the places within a group to shorten the wires inside
the block, so the bits of a bus are not in bit order along the edge, and the
buses that share an edge are interleaved. The table gives each port's stretch
of edge and the ports that share it. The LEF abstract gives the exact place of
each pin. Because the places within a stretch follow the placement, they can
change from run to run (run 34 moved ``rst_n``, ``scan_mode`` and the ends of
the ``scan_in`` and ``scan_out`` groups against run 15, and run 36 the end
of the ``scan_in`` group), while the stretches stay fixed.

The table below was generated from run 36's final database by ``make
pin-table`` (a target in ``scripts/checks.mk``), which runs
``scripts/pin_table.tcl`` on ``$(OUT)/adec/6_final.odb``. Run it again on
each new final database. The supply pins are described under Power grid.

.. include:: pin_table.inc

Clock and reset
---------------

Drive ``clk`` from the media clock at up to 900 MHz, the specified clock
(1,111 ps at SS, 0.63 V and 100 C). It is the block's only clock in both
modes, so nothing inside crosses clock domains. The block gates the clocks of
its decoding core, lanes, bit allocator and window stage itself, so you need no
external gate.

The block's own clock tree lies between the ``clk`` pin (west edge, y 122.22
um) and its registers. The port budgets count from the mean clock arrival at
the registers, not from the pin, so balance your tree against the block's
registers. The timing models carry the block's latency as its clock tree
path. Sign-off requires every port register to lie within 5% of the period
(55.6 ps) of the mean arrival. Run 36 meets this at every corner:

.. list-table:: Clock arrival and port skew in run 36
   :header-rows: 1

   * - corner
     - mean arrival
     - worst port register from the mean
     - port registers over 55.6 ps
   * - SS
     - 336.2 ps
     - 48.9 ps (``transform.lanes[1].transform_lane.butterfly_multiply.multiply_real_real.p[4]``)
     - 0 of 144
   * - TT
     - 266.5 ps
     - 48.1 ps, the same register
     - 0 of 144
   * - FF
     - 230.7 ps
     - 48.5 ps, the same register
     - 0 of 144

The worst clock slew at the registers in run 36 was 43.0 ps at TT, under
the 60 ps limit.

``rst_n`` is synchronous and active low. Hold it low for at least 8 cycles
with the clock running, as the interface document (Blanco-ADEC interface,
section Reset) requires. The bench and the reset X check never reset for fewer
than 8 cycles, so a shorter reset is not verified. The block registers
``rst_n`` once next to the pin, and all units reset from that register. The
registered reset also opens the clock gates, so the gated units reset with the
rest. ``rst_n`` reaches two further registers directly, so that
``s_axis_tready`` and ``m_axis_tvalid`` are low from the first clock edge with
``rst_n`` low. Reset does not clear the SRAMs, which nothing reads before
writing.

Stream interfaces
-----------------

The transport demux must deliver frames in the channel-ordered form of the
interface document (Blanco-ADEC interface, section Frames), with
``s_axis_tuser`` as that document defines it: bit 0 high for a configuration
packet, bit 1 high on the first beat of a packet, and the substream number in
bits 4:2. Mark the first beat of every packet, because after a reset the block
drops beats up to the next mark, and a mark inside an open packet drops that
packet. ``s_axis_tready`` falls for at least two cycles after every beat with
``s_axis_tlast``, which costs two or three cycles a packet.

Every output is driven from a register through a port buffer. Four input
paths reach logic before a register:

- ``m_axis_tready`` loads the PCM output register and advances the read
  pointer of the output FIFO.
- ``rst_n`` clears the ``s_axis_tready`` and ``m_axis_tvalid`` registers.
- ``s_axis_tvalid`` with ``s_axis_tlast`` clears the ``s_axis_tready``
  register after the last beat of a packet.
- ``s_axis_tvalid`` with ``s_axis_tuser[1:0]`` clears the ``s_axis_tready``
  register after the first beat of a configuration packet that cuts into an
  open packet.

The other inputs enter registers directly.

PCM tag and sample order
------------------------

Each PCM beat carries a tag on ``m_axis_tuser`` that says where the sample
belongs:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 7:0
     - sample position in the block, 0 to 255
   * - 10:8
     - block of the frame, 0 to 5
   * - 13:11
     - output line, 0 to 7
   * - 14
     - set on the zero samples that stand in for a failed frame

Samples leave out of time order, because the two lanes finish two blocks
together and each post-twiddle step gives two positions. The mixer must
therefore store each sample by its tag, at index ``256 * block + position`` of
its output line, and not in arrival order. Each enabled channel gives 1,536
samples on its line, and each tag of a frame appears exactly once.
``m_axis_tlast`` marks the last sample of the frame, and only then is the
frame complete on all its lines. Samples of one frame do not mix with those of
the next, so the mixer can release a frame's lines as soon as it has seen
``m_axis_tlast``. A failed frame repeats the lines of the last good frame of
its substream with zero samples and tag bit 14 set, and a substream with no
good frame yet gives no samples.

Port budgets
------------

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. It is the input delay
for an input and the output delay for an output. The minimum delay of each
port is 0 ps. The constraints drive the inputs from a ``BUFx2_ASAP7_75t_R``
and load the outputs with 5 fF.

.. list-table:: Port budgets, from the mean clock arrival
   :header-rows: 1

   * - ports
     - mode and period
     - budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tready``
     - functional, 1,111 ps
     - 555 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tready``
     - functional, 1,111 ps
     - 445 ps
   * - ``status_*``, ``irq``
     - functional, 1,111 ps
     - 500 ps
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - functional, 1,111 ps
     - 445 ps
   * - every port but ``clk``
     - scan shift, 10,000 ps
     - 4,000 ps (40%)

In the functional constraints ``scan_en`` and ``scan_mode`` are held at 0, and
in the shift constraints at 1, so neither has a budget of its own.

Test
----

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
with flops dealt into them by placement. The chains are balanced to within one
flop (1,403 or 1,404 flops in run 36).
Shift runs on ``clk`` at
up to 100 MHz.

Each chain holds the flops of one horizontal band of the placement, but it
runs through them in clock tree order, not from west to east. The flops on
one leaf buffer or clock gate output follow each other, and the leaves below
one tree net follow each other in turn. The order therefore changes whenever
the tree is rebuilt, so take the order of each chain from the final netlist
and not from a previous release.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
   * - functional
     - 0
     - 0
   * - scan shift
     - 1
     - 1
   * - scan capture
     - 1
     - 0

``scan_mode`` opens all clock gates, and ``scan_en`` selects the scan input of
all flops. Tie both low in functional use. The scan flops have only an
inverted output, so each stage inverts, and a chain of odd length returns the
complement of what was shifted in.

Neither mode times ``scan_en`` or ``scan_mode``, because each mode holds both
constant, and their buffer trees reach all scan flops and clock gates. Treat
them as static and change them only while ``clk`` is stopped. Capture runs the
functional paths, which are timed only in the functional mode at 1,111 ps
with the gates under their own enables. No mode constrains capture with
``scan_mode`` high.

Power grid
----------

The block's supply pins are its ``VDD`` and ``VSS`` straps on M8 and M9. Each
10.8 um pitch holds one ``VSS`` and one ``VDD`` strap, 1.6 um wide and 1.6 um
apart, which leaves a 6.0 um gap to the next pair. Below them the grid
continues to the cell rows:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, um
     - pitch, um
     - role
   * - M9
     - vertical
     - 1.6
     - 10.8
     - block pins, fed by your grid
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - block pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - inside the block
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - inside the block
   * - M5
     - vertical
     - 0.12
     - 5.4
     - inside the block, and straps of their own over each SRAM
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - follow-pin rails

In run 36 the M9 ``VSS`` straps are centred at x = 3.24 + 10.8 k um and the
``VDD`` straps at x = 6.44 + 10.8 k um, 30 of each. They run from y 0.531 um
to 251.649 um in the west arm and to 125.090 um east of the notch. The M8
straps use the same offsets in y, 23 of each, and end at x 162.782 um above
the notch height. The straps stop 1 um short of the notch. These places were
read from run 34's final database and have not changed since run 9. Run 36
used the same grid script and outline.

Connect your grid to each M9 strap of both nets along its whole length.
Sign-off feeds each supply net over its pins on their highest layer, M9,
because the sign-off configuration names no other sources, so the drop below
holds only for a grid that does the same. A grid that reaches the straps at a
few points adds its own drop inside the block.

The specification limits the static drop inside the block to 2% of the supply
(14 mV at the typical 0.7 V). Sign-off judges it at the workload's power in
functional mode at the typical corner, with the specified SRAM powers of 2 mW
for each 256 x 256 and 2048 x 39 SRAM and 1 mW for each 256 x 128 and
128 x 64 SRAM, each drawn at a single point.

.. list-table:: Static drop in run 36 at TT, an estimate on the specified SRAM
   powers
   :header-rows: 1

   * - net
     - drop
     - limit
   * - ``VDD``
     - 1.50% (10.5 mV), at ``clkbuf_5_18__f_clk_core``
     - 2%
   * - ``VSS``
     - 1.03% (7.24 mV), at the same buffer
     - 2%

The workload drew 72.0 mW at TT in run 36, also an estimate, since the kit's
SRAM models are typical only.

Views
-----

``make gds`` builds the layout views from a clean checkout: the GDS
(``build/adec/6_final.gds``), the final netlist (``6_final.v``), the DEF and
the database. The SRAM cells in the GDS are empty, because the kit's SRAM
macros have no layout. ``make views`` gathers the hand-off views in
``build/adec/views`` and reads each of them back:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``adec.gds``, ``adec.v``
     - copies of the GDS and the final netlist
   * - ``adec.lef``
     - abstract, 327.51 x 252.18 um, with obstructions over the L only on
       M1 to M7 and the implant layers, and the M8 and M9 supply straps as
       ``VDD`` and ``VSS`` pins
   * - ``adec_SS.lib``, ``adec_FF.lib``
     - late timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each
       written with only its own corner loaded, to be read with
       ``read_liberty -max``
   * - ``adec_SS_early.lib``, ``adec_FF_early.lib``
     - early timing models of the same corners, to be read with
       ``read_liberty -min``
   * - ``adec_SS.spef``, ``adec_FF.spef``
     - the extracted parasitics. The kit has one set of extraction rules, so
       both files hold the same parasitics.
   * - ``adec_func_SS.sdc``, ``adec_func_FF.sdc``, ``adec_shift_SS.sdc``,
       ``adec_shift_FF.sdc``
     - the constraints of each mode for the model of each corner
   * - ``final_timing.txt``
     - the worst paths of the final database
   * - ``signoff.csv``
     - a copy of the committed sign-off record (``runs/signoff.csv``)
   * - ``readback.txt``
     - the figures of the read-back check

``make signoff`` makes the views again after a recorded sign-off, so that
their ``signoff.csv`` is the run's own. The constraints of the block itself are in
``constraints/``.

Content of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 36 each model holds setup and hold arcs for the 57 input pins that
reach a register, clock-to-output arcs for all 91 output pins, and the
block's minimum and maximum clock tree path. The setup arcs are taken with
the edge that the budget's driving cell gives at each input and the hold arcs
with an ideal edge, so that both err on the safe side.

The late and early libraries of a corner differ only in their clock-to-output
tables. The late library holds the late delay, and the early library the
same tables moved down by the difference between the early and late arrival
at each output and edge, measured without derates. In run 36 that difference
was 18.9 to 32.8 ps at SS and 10.8 to 22.2 ps at FF. Read both, so that your
hold check on the block's outputs uses the early delay.

``VDD`` and ``VSS`` are ``pg_pin`` groups (``primary_power`` and
``primary_ground``), with a voltage map at the corner's nominal supply, and
every signal pin names them as its ``related_power_pin`` and
``related_ground_pin``.

The model's constraints are written from ``constraints/func.sdc`` and
``constraints/shift.sdc``. Because the models hold the block's clock tree,
each port budget is moved from the mean clock arrival to the ``clk`` pin. The
clock arrival of the register that sign-off takes as the mean, without
derates, is added to the input delays and taken from the output delays:

.. list-table:: Clock arrival carried by the model constraints in run 36
   :header-rows: 1

   * - corner
     - early
     - late
   * - SS
     - 326.1 ps
     - 345.3 ps
   * - FF
     - 224.3 ps
     - 236.6 ps

They keep the clock, its uncertainty, the case analysis on ``scan_en`` and
``scan_mode``, the driving cell and the load, and leave out the derates.

``make views`` reads every view back and stops if one does not read or does
not agree with the final database, as described in Blanco-ADEC own checks,
section Hand-off views. It also times a wrapper that holds one instance of
the model against the flat netlist with its parasitics, in functional mode at
SS and FF, both without derates. The model may read at most 3 ps better and
20 ps worse than the netlist. In run 36 every view read back, and the model's
port slack minus the netlist's lay in these ranges. The largest difference is
3.46 ps, on the input hold of ``s_axis_tlast`` at SS, where the model is the
more pessimistic:

.. list-table:: Model slack minus netlist slack in run 36
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output late
     - output early
   * - SS
     - -0.08 to -0.06 ps
     - -3.46 to -2.81 ps
     - +0.05 to +0.78 ps
     - -0.79 to -0.04 ps
   * - FF
     - -0.01 to +0.00 ps
     - -1.42 to -1.23 ps
     - +0.05 to +0.73 ps
     - -0.88 to -0.15 ps

The shift constraints are read on the wrapper at both corners but not
compared with the netlist.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are written from the functional constraints with the
propagated clock, so they hold no shift-mode arcs, and ``scan_en`` and
``scan_mode`` have no arcs at all. The shift constraints of the views give
the shift budgets at the ``clk`` pin, but the arcs they time are the
functional ones, so time scan shift at the SoC against the shift budgets
above. Four more things are not in the models:

- The derates of the block's constraints (5% early and late on cells and
  wires, 10% on the SRAMs) are set aside by the model writer and left out of
  the model constraints. Apply your own on-chip variation to the block's arcs.
- The clock uncertainty (33 ps setup, 8 ps hold) is not in the arcs. The
  model constraints set it on ``clk``, and at the top level you must apply
  your own.
- The driving cell of ``clk`` (about 25 ps) is left out of the arcs, so that
  your own clock driver counts once.
- Each model is written at its corner's nominal supply, and the block's own
  static drop (up to 2%) is not in its arcs.

Paths through an SRAM rest on the kit's typical-only SRAM models in both
corners, so their delays are estimates.
