First placement
===============

The flow ran synthesis, floorplan, scan-flop swap, power grid and placement
(global placement, ``repair_design``, ``repair_timing``, detailed placement)
twice on the full design. Timing is at SS with scan flops, clock gates, 5%
derates, 10% on the SRAMs, 33 ps uncertainty and an ideal clock.

Run 2
-----

175,073 cells. Worst setup slack by unit after placement::

   stream_in         -23.5 ps      side_info   -415.0 ps
   unpacker         -151.7 ps      exponent    -144.7 ps
   dequant          -225.0 ps      sweep       -263.1 ps
   transform        -109.2 ps      bit_alloc    -57.1 ps

The paths, read unit by unit, had these causes: the sweep drove the
coefficient SRAM's address through its SPX pass logic (-294 ps into the macro
pins), the side-information coordinate select decoded a band index and a
block set in one cycle through buffered high-fanout nets (-415 ps), the IDCT selected its
operands in front of the multiplier in the same cycle (-225 ps),
``m_axis_tready`` reached the window's FIFO counters through a deep cone (-109
ps), and the multiplier's final 40-bit add and saturation took a whole cycle
(-45 ps in the lanes). The RTL was changed at each cause: registered SRAM
inputs, operand selection a cycle ahead, the low carry of the multiplier
resolved in its first stage.

Run 3
-----

167,883 cells, 20,542 um2 of cells in an L of 60,459 um2 (53.0% utilization
at the floorplan, core 323.6 x 248.9 um, notch above x 162.4 and y 125.0).
After placement::

   wns max -12.55
   tns max -89.85
   place: worst setup slack in side_info   -12.5 ps
   place: worst setup slack in sweep        -9.3 ps
   place: unpacker pointer loop slack 111.2 ps
   place: cells LVT 28819, RVT 134500, SLVT 11746 (6.7% SLVT)

The worst setup slack, -12.6 ps, is within the 56 ps (5% of the period) that
this stage allows. The unpacker's pointer loop has 111 ps to spare. Hold,
the clock tree and routing were not run.

Run 4
-----

The RTL of commit ``2fe2b4f``, with the slow unit paths retimed, the
multiplier's low carry resolved in its first stage and the parser fix (run
with ``make place flow-check``, 23.5 minutes on 4 cores)::

   synth: cells 170138, area 32312.049160 um2
   floorplan: L 61281 um2 in a 326.11 x 250.83 um core
   scan: 21830 flops swapped
   place: chain 0 has 1364 flops      (16 chains of 1,364 or 1,365)
   wns max -4.34
   tns max -34.44
   place: worst setup slack in side_info   -4.3 ps
   place: unpacker pointer loop slack 49.2 ps
   place: cells LVT 30792, RVT 139164, SLVT 9628 (5.4% SLVT)
   check: 0 misses

Worst setup slack is -4.3 ps, inside the 56 ps allowed at placement, and
``flow/check_floorplan.tcl`` passes every item. The loop has 49 ps left, less
than run 3's 111 ps; the cause has not been read from the paths yet, and the
loop is the path to watch after the clock tree. The
sign-off size check counts 159,000 logic cells against the bar of 156,000
(run 3: 156,305), so the size stays open.

.. image:: place.png
