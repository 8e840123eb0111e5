Fourth layout pass
==================

Run 12 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` from a clean
checkout, a rebuild from synthesis of the RTL that keeps plain and GAQ runs
at one field per cycle (commit ``d1dc43c``). Synthesis, floorplan, scan,
power grid and placement ran at ``d1dc43c``. The first clock tree clocked the
window's overlap SRAM at 487.6 ps (SS, no derate) against flops at 337.3 to
409.4 ps: the SRAM's clock pin lay 202 um from the nearest leaf of the
window's tree, and the single buffer halfway drove two 100 um wires. The run
was stopped in global routing, the SRAM hookup was changed (beyond 90 um a
chain of buffers at most 45 um apart from the ancestor net whose estimated
arrival lands nearest the leaf's), and the run went on at ``1f39042`` from
the clock tree, reusing the earlier stages by content. Figures come from the
stage logs. The SRAM figures rest on typical-only models and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 10 (and run 11 from the closing ECO on)
     - run 12
   * - synthesis, cells
     - 171,135
     - 177,887 (the four-entry bin queue and its selects)
   * - scan, flops swapped
     - 21,846
     - 22,175
   * - floorplan, utilization of the L
     - 52.9%
     - 54.1%, die held at 327.51 x 252.18 um
   * - placement, setup WNS at SS
     - -0.6 ps
     - +0.3 ps (``side_info``), with 150 port buffers at their pins
   * - placement, unpacker pointer loop at SS
     - +95.6 ps
     - +48.5 ps, under the specification's 5% of the period (55.6 ps)
   * - clock tree, SRAM arrivals (estimate, no derate)
     - 365.3 to 408.8 ps
     - 365.2 to 405.9 ps (first tree: 365.2 to 479.4 ps)
   * - clock tree, flops and SRAMs after balancing (no derate)
     - 359.9 to 424.3 ps, skew 64.4 ps
     - 338.7 to 411.5 ps, skew 72.8 ps
   * - clock tree, setup and hold after repair
     - +0.8 ps SS; +16.5 ps SS, +3.1 ps FF
     - +0.4 ps SS; +13.0 ps SS, -0.8 ps FF
   * - global route, overflow and setup at SS after repair
     - 0, -9.2 ps
     - 0, -53.4 ps (TNS -367.5 ps, lane 0 ``post_multiply``)
   * - detailed route, violations
     - 0
     - 0, 30 minutes on 12 threads
   * - routed, before the ECO, setup at SS and hold at FF
     - -33.0 ps, -5.0 ps
     - -54.7 ps (TNS -591.9 ps), -28.8 ps (TNS -2,768.5 ps)
   * - ECO round 1: repaired estimate, changed cells, violations
     - not kept
     - +25.1 ps setup, +10.0 ps hold at FF; 1,226 cells; 0 violations
   * - ECO round 2: routed before, repaired estimate, changed cells
     - not kept
     - -8.4 ps setup, -16.2 ps hold at FF; +25.5 and +10.0 ps; 143 cells
   * - closing ECO: before, clock sink buffers, repaired estimate
     - -10.4 ps (run 10's sign-off); 3 buffers
     - -0.1 ps setup, +5.9 ps hold at FF; 8 buffers; +40.1 ps, 226 cells
   * - closing ECO routing
     - touched nets, 0 violations (run 11)
     - DRT-1231 on two scan-enable pins of untouched flops, then every wire
       routed again, 0 violations
   * - final stage, extracted, at SS and FF
     - see run 11's sign-off
     - setup -13.5 ps (TNS -17.7 ps) at SS; hold -5.9 ps at SS, -11.4 ps
       (TNS -198.1 ps) at FF

The full reroute of the closing ECO cost 53.6 ps of setup against its
repaired estimate, as run 10's full reroute had cost about 35 ps. Run 12's
sign-off was stopped by the kernel's out-of-memory killer after its
coverage check (about 19 GB), while run 13's router ran beside it, so run
12 has no sign-off verdict. Its own checks ran on its final database with
the parasitics that sign-off had written before it stopped:

.. list-table::
   :header-rows: 1

   * - own check
     - run 12
   * - scan flush
     - PASS, 16 chains of 1,385 and 1,386 flops
   * - reset X
     - PASS
   * - floorplan figures
     - PASS, row fill 53.3%, SLVT 6.1% of cells, the L 59.4% used with
       macros
   * - clock tree
     - PASS: SS 327.3 to 433.0 ps, skew 105.7 ps; FF 222.3 to 306.5 ps,
       skew 84.2 ps (limits 444.4 and 111.1 ps)
   * - unpacker loop
     - PASS: setup +62.0 ps and hold +131.0 ps at SS, setup +543.2 ps and
       hold +62.3 ps at FF
   * - rtl units
     - PASS, 499 of 499 and 1,149 of 1,149
   * - field rate, RTL and final netlist
     - PASS, 1.000 fields a cycle in plain and GAQ runs, no stall, on the
       RTL (workload, ``plain``, ``aht``) and on run 12's final netlist
       (workload)

Run 13
------

Run 13 goes on from run 12's database after the second ECO round, in a
copy of its build folder, at commit ``9f3ed59``: the closing ECO now routes
the touched nets again with the cells of pins that lacked access added,
and drops every wire only after three such attempts. Its second attempt
added the two flops that the router named.

.. list-table::
   :header-rows: 1

   * - stage
     - run 13
   * - closing ECO, first attempt
     - the same repair as run 12 (226 cells, +40.1 ps setup at SS and +9.9
       ps hold at FF estimated), DRT-1231 on the same two pins
   * - closing ECO, second attempt
     - 228 cells (the two flops added), 2,433 nets routed again, 0
       violations
   * - final stage, extracted, at SS and FF
     - setup -3.8 ps (TNS -4.9 ps) at SS, lane 1 ``post_multiply``; hold
       -8.6 ps at SS, -27.1 ps (TNS -821.8 ps) at FF

The touched reroute kept more of the setup repair than run 12's full
reroute (-3.8 against -13.5 ps), but the hold at FF fell to -27.1 ps. The
worst hold paths end at scan inputs of lane 1's ``post_twiddle`` flops. The
closing ECO had moved 29 of the 30 sinks of lane 1's leaf net 8 onto a new
sink buffer (``clock_sink_3_2``, BUFx4f) and moved the leaf buffer 21.9 um
towards the one flop it kept. That leaf buffer hangs on a parent net of 11
loads spread over 100 um (x = 163 to 266 um), and in the final extraction it
and the sink buffer put the 29 flops' clock at 332 ps at FF, 109 ps after
the lane 0 flops that feed their scan inputs through three hold buffers.
The ECO's hold repair had judged these paths on estimated parasitics for the
rerouted clock nets and saw +9.9 ps. The remedies are for the next pass: a
second repair round on the extracted closing ECO, and a tree whose leaves
need no sink buffers.

Run 13's sign-off ended ``SIGNOFF FAIL adec (not signed off): 23 passed;
failed: ir, slack, clocks; open: rtl``, and recorded ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - run 13
   * - slack
     - setup -3.8 ps at SS (2 of 45,228 endpoints, lane 1
       ``post_multiply``); hold -8.6 ps at SS (6), -10.4 ps at TT (35),
       -27.1 ps at FF (86, TNS -821.8 ps), the same in both modes
   * - clocks
     - slew 114.4 ps at TT on 109 of 22,175 flop clock pins (limit 60 ps),
       worst at ``transform.sequencer.write_address1[1]``, behind a sink
       buffer; port skew 22.7, 20.5 and 21.1 ps at SS, TT and FF, 0 of 146
       over 55.6 ps
   * - ir
     - ``VDD`` 0.96%; ``VSS`` 2.06% (14.5 mV) at ``clkbuf_6_32__f_clk_core``
       (164.2, 45.4 um), limit 2%
   * - rtl (open)
     - 259 RTL registers without partner, 3,587 of 22,507 registers, 3
       outputs (``status_substream``) and 4 lane SRAM address bits read as
       different; run 11 read 127 registers and 4 without partner
   * - electrical
     - pass: slew 307.5 ps at SS (limit 320), capacitance 19.2 of 23.0 fF
   * - bench, gate level, mutants, coverage
     - pass: 15 of 15; 24 of 24; 27 of 30 and 17 of 20; 94.7% of lines and
       91.3% of branches
   * - size, equivalence, structure, crossings, DRC, LVS, routing, grid
     - pass
   * - power
     - 93.9 mW at TT on the workload (estimate)

Every miss goes back to the clock tree: the closing ECO's BUFx4f sink
buffers carry 7 to 30 sinks each, which sets the clock slew and, through
clock nets judged on estimated parasitics, the hold misses; the drop
hotspot sits at a tree buffer of the core gate's branch.

Run 13's own checks (``make own-checks`` inside ``make signoff``):

.. list-table::
   :header-rows: 1

   * - own check
     - run 13
   * - scan flush, reset X, floorplan figures, rtl units
     - PASS (16 chains of 1,385 and 1,386 flops; row fill 53.3%, SLVT 6.1%)
   * - clock tree
     - FAIL at SS: 328.5 to 443.2 ps, skew 114.6 ps (limit 111.1 ps), the
       latest flop behind a sink buffer of lane 1; PASS at FF, 222.8 to 317.4
       ps, skew 94.6 ps
   * - unpacker loop
     - PASS: setup +58.7 ps and hold +131.2 ps at SS, setup +543.6 ps and
       hold +62.5 ps at FF (``unpacker_loop.rst``)
   * - field rate on the RTL and on the final netlist
     - PASS, 1.000 fields a cycle, no stall, in both

``make own-checks`` therefore ended ``own checks: FAIL: clock-tree``, and
``make signoff`` failed.

Run 14 (final stage only, not signed off)
-----------------------------------------

Run 14 goes on from run 13's database after the second ECO round, in a copy
of its build folder, at commit ``7e72f3e``: sink buffers of more than eight
sinks are BUFx16f, and a second closing round repairs on an extraction of
the first round's routing. It reached the final stage; GDS, views,
sign-off and the own checks were not run.

.. list-table::
   :header-rows: 1

   * - stage
     - run 14
   * - closing round 1
     - six BUFx16f and two BUFx4f sink buffers; repair estimate +40.1 ps
       setup, +9.8 ps hold at FF; second routing attempt clean
   * - closing round 1, routed and extracted
     - setup -30.7 ps (TNS -275.4 ps) at SS, hold -17.9 ps (TNS -66.6 ps) at
       FF
   * - closing round 2
     - repair estimate +15.3 ps setup, +9.8 ps hold at FF; 123 cells, 1,309
       nets routed again, 0 violations
   * - final stage, extracted
     - setup -16.0 ps (TNS -42.7 ps) at SS; hold +12.7 ps at SS, +8.7 ps at
       FF

The second round mends hold, but each touched reroute still costs 30 ps or
more of setup against the repair's estimate, so setup needs either a larger
margin in the last round or a tree that needs no patching.
