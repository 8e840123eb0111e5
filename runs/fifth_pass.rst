Fifth layout pass
=================

Run 15 is the release run: ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS=--record`` on a clean checkout of ``033cbae``, in a copy of run
14's build folder. The stages up to the second ECO round were reused by
content (synthesis to placement built at ``d1dc43c``, the clock tree to the
second ECO round at ``1f39042``), and the closing ECO, final stage, GDS,
views, sign-off and own checks ran at ``033cbae``. The SRAM figures rest on
typical-only models and are estimates.

Run 14's misses
---------------

``signoff run --only clocks,slack,ir,electrical`` on run 14's final
database (``7e72f3e``) gave three misses, all in the closing ECO's work:

::

    fail setup/func/SS: -0.015982 ns (at least 0), sweep.si_read_buffer$_SDFF_PP0_/QN to side_info.spxco[20]$_SDFF_PP0_/D; 5 of 45228 endpoints miss
    fail slew/func/TT: 95.389 ps (at most 60), transform.sequencer.write_address1[1]$_DFF_P_/CLK; 62 of 22175 pins over
    fail drop/VSS: 2.0734 % (at most 2), 14.5 mV at clkbuf_6_32__f_clk_core (164.214, 45.36)

Setup. Every endpoint under 16 ps at SS is a ``side_info.spxco`` or
``cplco`` flop fed from ``sweep.si_read_buffer``. Its select net
``_161148_`` runs 53 um from a BUFx4f to ten loads (271 ps of slew, 89.8 ps
of wire delay at the far load). Each closing round repaired these paths on
the extracted routing and lost part of the gain when the touched nets were
routed again: round 1 estimated +40.1 ps and routed -30.7 ps, round 2
estimated +15.3 ps and routed -16.0 ps. On the final database, placement
estimates read the worst path 22.5 ps better than the extraction, and the
wire capacitance of the nets on the 200 worst paths within 4 to 16%.

Clock slew. The 62 pins over the limit hang on three of the eight sink
buffers of round 1 (``clock_sink_3_2``, ``_3``, ``_5``, BUFx16f, 11 to 25
sinks each). One buffer halfway to all slow sinks of a leaf left them spread
over tens of microns.

Static drop. The VSS stripes on M5 near the lane SRAMs end at y = 44.84 um,
below the VSS rail at y = 45.36 um that runs under the SRAMs' halo from x =
163.5 um, while the VDD stripes reach the VDD rail at 45.09 um. That rail is
fed along M1 and M2 from the stripes at x = 178.98 um and beyond, so the
tree buffer at x = 164.2 um drew the worst VSS drop, and the rail between
the two lanes (x = 232 to 260 um) read up to 13.3 mV.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``ac76d6c``
     - slow clock sinks in clusters of at most 12 within 12 um, each with a
       BUFx4f at its centroid; clock buffers on VSS rails without a stripe
       within 8 um move by row pairs to a fed rail; a third closing round,
       setup margins 40, 30 and 20 ps
   * - ``249ddd9``
     - the rail step had reused the variable that names the round's
       database, so round 1 wrote under a pin's name and round 2 read run
       14's round 1; the step now has its own name, and a round that leaves
       its database unwritten fails
   * - ``033cbae``
     - round 2 stopped on RSZ-0074 (net ``_107484_``, whose routed tree
       reaches 1 of its 3 pins) with and without buffering, and with the net
       and its cells marked do-not-touch; rounds 2 and 3 repair setup by
       sizing and pin swaps only, which estimated +31.4 ps at SS on the same
       database

On run 14's round 2 input, placement estimates of the 29 cluster buffers'
nets read 9 to 30 ps of sink slew at SS, and the rail step moved three
buffers (``clkbuf_6_32__f_clk_core`` from a rail fed 14.8 um away to one fed
4.0 um away, ``clkbuf_leaf_9_clk_lane[1]`` and ``clkbuf_leaf_472_clk_core``).

Run 15
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 14
     - run 15
   * - closing round 1: before, clock work, repaired estimate
     - -0.1 ps setup, +5.9 ps hold at FF; 8 sink buffers; +40.1 ps, 226
       cells
     - the same before; 29 cluster buffers on 8 nets, 2 leaves centred, 3
       buffers moved to fed rails; +40.1 ps, +9.8 ps hold at FF, 251 cells
   * - closing round 1 routing
     - DRT-1231 on two scan-enable pins, then touched nets with their cells
       added, 0 violations
     - the same, 2,682 nets, 0 violations
   * - closing round 2: before, repaired estimate
     - -30.7 ps setup, -17.9 ps hold at FF; +15.3 ps, 123 cells
     - -28.8 ps setup, +2.8 ps hold at FF; +31.4 ps by sizing and swaps,
       69 cells, 714 nets, 0 violations
   * - closing round 3: before, repaired estimate
     - not run
     - +15.4 ps setup, +12.7 ps hold at SS, +9.9 ps at FF; +20.6 ps, 1
       cell, 10 nets
   * - final stage, extracted, at SS and FF
     - setup -16.0 ps (TNS -42.7 ps) at SS; hold +12.7 ps at SS, +8.7 ps at
       FF
     - setup +6.8 ps at SS; hold +12.7 ps at SS, +10.0 ps at FF

Sizing and pin swaps kept more of their estimate than buffering had: round
2 routed 16.0 ps below its estimate over 714 nets, where run 14's round 2
lost 31.3 ps over 1,309 nets. The cluster buffers kept hold at FF positive
through round 1's routing (+2.8 ps, against -17.9 ps in run 14).

Sign-off
--------

Run 15's sign-off ended ``SIGNOFF FAIL adec (not signed off): 25 passed;
failed: ir; open: rtl`` and recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 15
   * - slack
     - setup -3.8 ps at SS (2 endpoints); hold -27.1 ps at FF (86), -10.4 ps
       at TT, -8.6 ps at SS
     - pass: setup +6.8 ps at SS (``bit_alloc.exp_read_offset`` to
       ``exponent.read_data[2]``); hold +12.7 ps at SS, +13.4 ps at TT,
       +10.0 ps at FF
   * - clocks
     - slew 114.4 ps at TT on 109 pins
     - pass: slew 49.2 ps at TT; port skew 22.5 ps at SS
   * - ir
     - VSS 2.06%, VDD 0.96%
     - VSS 2.07% at ``clkbuf_6_32__f_clk_core`` (164.214, 45.36), VDD 0.96%
   * - rtl (open, ``tool:``)
     - 259 RTL registers without partner, 3,587 differ
     - 253 without partner, 3,589 of 22,510 differ
   * - electrical
     - slew 307.5 ps, capacitance 19.2 fF
     - slew 307.4 ps, capacitance 19.2 fF

The rail step had moved ``clkbuf_6_32__f_clk_core`` 0.54 um down to a rail
fed 4.0 um away, but the cell stands at the same place in the ECO's input
and in the final database (x 163.62 um, y 45.09 to 45.36 um, MX): the
legalization after the repair put it back on its old site, which it had
just left free. The drop is therefore the same as in run 14. A move to a
free site, or stripes on to that rail, is left for the next layout run.

``make signoff`` then made the views again, read them back (PASS, models
within -3.22 to +2.40 ps at SS and -1.40 to +0.96 ps at FF), ran the own
checks (PASS) and exited 1 on the sign-off verdict. ``signoff run
signoff/adec.toml --release``, run once on the same database after the
recorded sign-off, ended ``SIGNOFF FAIL adec (not signed off): 26 passed;
failed: rtl, ir``, with ``record`` passing against run 15's record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - own check
     - run 15
   * - scan flush
     - PASS, 16 chains of 1,385 and 1,386 flops
   * - reset X
     - PASS, no output X or Z in 264 cycles
   * - floorplan figures
     - PASS, row fill 53.3%, SLVT 6.2% of cells, the L 59.4% used with
       macros
   * - clock tree
     - PASS: SS 328.5 to 434.7 ps, skew 106.2 ps; FF 222.8 to 309.4 ps,
       skew 86.7 ps (limits 444.4 and 111.1 ps)
   * - unpacker loop
     - PASS: setup +57.8 ps and hold +131.2 ps at SS, setup +543.1 ps and
       hold +62.5 ps at FF (``unpacker_loop.rst``)
   * - rtl units
     - PASS, 499 of 499 and 1,149 of 1,149
   * - field rate, RTL
     - PASS, 1.000 fields a cycle in plain and GAQ runs, no stall
       (workload, ``plain``, ``aht``)
   * - field rate, final netlist
     - PASS, 1.000 fields a cycle (12,324 fields in 12,324 cycles, 116 runs),
       no stall, ``field_run_cycles`` 654 (workload)

Run 13's own checks had failed the clock tree (skew 114.6 ps at SS). With
the cluster buffers in place of run 13's sink buffers, the latest flop
arrives at 434.7 ps at SS against 443.2 ps.
