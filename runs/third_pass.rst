Third layout pass
=================

Run 10 is ``make signoff FLOW_THREADS=8`` from a clean checkout, with every
fix of this pass in one rebuild from synthesis: the registered exponent read
offset, synthesis without FSM recoding and with the flops renamed after
flattening, the outline held at its freeze size, port buffers in placement,
the clock tree built from the floorplan, and the routed ECO with margins.
It ran on commit ``81a23a7`` up to the extraction of the routed design, and
from ``3273a2d`` on for the ECO (only the ECO script, the ``make signoff``
sign-off arguments and documents changed in between). Figures come from the
stage logs. The SRAM figures rest on typical-only models and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 9
     - run 10
   * - synthesis, cells (logic)
     - 171,047 (160,080)
     - 171,135 (160,066)
   * - floorplan, utilization of the L
     - 53.0%
     - 52.9%, die held at 327.51 x 252.18 um
   * - placement, setup WNS at SS
     - -15.1 ps
     - -0.6 ps, with 150 port buffers at their pins
   * - clock tree, setup at SS after repair
     - +0.8 ps
     - +0.8 ps
   * - clock tree, hold at SS and FF after repair
     - +16.0 and -3.4 ps
     - +16.5 and +3.1 ps
   * - clock tree, arrival at flops and SRAMs (estimate, no derate)
     - 428.9 to 554.2 ps, skew 125.3 ps (the same tree rebuilt as a trial)
     - 359.9 to 424.3 ps, skew 64.4 ps
   * - global route, overflow and setup at SS
     - 0, -11.8 ps
     - 0, -9.2 ps (TNS -71.2 ps, ``side_info.cplco``)
   * - detailed route, violations
     - 0
     - 0
   * - routed tree, own check at SS (extracted, before the ECO)
     - 558 ps, skew 130.3 ps (final)
     - 340.8 to 404.2 ps, skew 63.4 ps
   * - routed, before the ECO, setup at SS
     - -57.6 ps
     - -33.0 ps (TNS -375.8 ps)
   * - routed, before the ECO, hold at FF
     - not kept
     - -5.0 ps (TNS -12.1 ps)
   * - routed, before the ECO, slew misses
     - not kept
     - 45 pins, worst 379.5 ps
   * - ECO round 1, repaired estimate
     - not kept
     - setup +25.4 ps at SS, hold +19.4 ps at SS and +10.0 ps at FF

The exponent read no longer appears among the worst paths. The worst path
after global routing ends at ``side_info.cplco``, launched from
``sweep.si_read_buffer``, as one of run 9's three misses did.

ECO routing
-----------

The first ECO round of run 10 repaired 511 cells and rerouted 1,038 nets.
Detailed routing stopped ten minutes in with

::

   [ERROR DRT-1231] Pin dequant.codebook_write_data\[133\]$_DFF_P_/SE does not have access point

on a flop that the ECO had not touched. The ECO script was changed to drop
the wires of every cell in the same row within 1 um of a changed cell (4,898
nets in all) and, when the router still stopped on a pin without an access
point, to drop that pin's net and route again in the same session, up to
three times. That form stopped twice more on scan pins of untouched flops
(``transform.window.item1_tag[4]/SI``, then
``sweep.coupling.lanes[0].couple_mul.saved_carry[17]/SI``), each in the
second iteration, and the third attempt stayed at 1,432 violations from its
fourth iteration on (794 of them ``Recheck`` markers).

The router's log gives the cause. Pin access ran on 4,630 pins only, those
of the nets it had to route, so a flop whose nets kept their wires had no
access points. When a violation beside such a net made the router rip it up
in a later iteration, the pin had none to offer. The ECO now drops every
signal and clock wire after the incremental global route, keeps every
guide, and routes the whole block again (commit ``75e778a``). Pin access
then covers every pin.

.. list-table::
   :header-rows: 1

   * - round
     - before (SS setup, FF hold)
     - repaired estimate
     - changed cells
     - detailed route
   * - 1
     - -33.0 ps, -5.0 ps, 45 slew pins
     - +25.4 ps, +10.0 ps
     - 511
     - 0 violations, 36 minutes, 27.3 GB
   * - 2
     - -3.8 ps, -3.6 ps
     - +25.2 ps, +10.0 ps
     - 126
     - 0 violations, about 40 minutes

Both rounds routed clean, with no antenna violation. Each full reroute
changes every net's wiring, and the ``side_info.cplco`` paths lost 29 ps in
round 1 and 35 ps in round 2 against the repair's estimate, so the final
database read -10.4 ps at SS (``final: SS setup worst -10.4 ps, tns -14.7
ps``).

Sign-off
--------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` then ran on the same
checkout at ``75e778a`` (every stage before the ECO reused by content) and
ended

::

   SIGNOFF FAIL adec (not signed off): 23 passed; failed: ir, electrical; open: rtl, slack, clocks

The electrical check passed, and failed only because the pending row for it
was still listed. Three real misses remain, each small:

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
   * - setup at SS
     - -5.6 ps on 3 endpoints
     - -10.4 ps on 2 endpoints, both ``side_info.cplco`` from
       ``sweep.si_read_cpl_band[4]``
   * - hold, SS and FF, both modes
     - +2.7 ps
     - +7.8 ps
   * - slew, capacitance, fanout
     - 4 slew pins, worst 365 ps
     - pass
   * - port skew at port registers
     - 64.8 ps on 22 of 146
     - pass
   * - clock slew at TT
     - pass
     - 61.2 ps on 3 pins (limit 60), all on ``clknet_leaf_28_clk_lane[0]``
       or behind a trunk net
   * - static IR drop at TT
     - 0.87% VDD, 1.44% VSS
     - 1.52% VDD, 2.0024% VSS (limit 2%) at ``clkbuf_3_7_0_clk_lane[0]``
   * - rtl registers differing
     - 551
     - 127 differ, 4 without partner
   * - power at the workload
     - 97.1 mW
     - 92.5 mW

The own clock check passed on the final database (SS insertion 339.8 to
400.1 ps, skew 60.3 ps; FF 234.1 to 288.9 ps, skew 54.9 ps), and so did the
scan flush (16 chains of 1,365 to 1,366 flops), the reset check, the
unpacker loop (setup +103.9 ps and hold +120.3 ps at SS, +593.3 ps and +55.5
ps at FF) and ``rtl-units``. The floorplan figures stopped on a variable that
the frozen core had removed from the configuration, a fault of the script
that ``48a8e42`` fixes (row fill 51.5% against 62%, SLVT 6.0% of cells).

The three misses have one cause each. The two slow clock pins hang on a leaf
net whose cluster reached 58 um from its buffer (the tree builder's 80 um
cluster diameter) and on a trunk net 60 um from a window flop. The worst
static drop lies on a VSS rail where that same leaf buffer abuts another
clock buffer, so both draw their current through one rail segment between
M5 straps (next worst 11.8 mV elsewhere). The setup miss is the rerouting
loss above. The closing ECO stage ``flow/fix.tcl`` (run 11) answers all
three on the routed database.

Closing ECO (run 11)
--------------------

Run 11 continues run 10's build folder from a clean checkout: every stage up
to the second ECO round is reused by content, and ``flow/fix.tcl`` runs on
the routed database as a stage of its own. It extracts round 2's result in a
session of its own, buffers the slow sinks of clock nets, repairs setup with
a 40 ps margin and hold in both modes, and drops only the wires of the
changed cells and of their neighbours in the row, with a fallback to
dropping every wire if the router meets a pin without an access point.

The first attempt (``b8a0f34``) also buffered the clock pins of one lane
SRAM, whose net read 58.5 ps at SS. The small buffer could not drive the
SRAM's pins: the own clock check read 118 ps of slew and 452.1 ps of
insertion there (limit 444 ps), so the run was stopped before sign-off and
the rule now leaves SRAM pins alone (``c47b51b``). The second attempt:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - slow clock sinks
     - a window flop on ``clknet_2_1_0_clk_window`` (67.3 ps at SS) and four
       sequencer flops on ``clknet_leaf_28_clk_lane[0]`` (65.7 ps) on buffers
       of their own; that leaf buffer moved 10.0 um to the centroid of its 26
       other sinks
   * - repair estimate
     - setup +40.2 ps at SS, hold +10.0 ps at FF
   * - changed cells, nets routed again
     - 156, 1,724 (pin access on 4,662 pins)
   * - detailed route
     - 0 violations, 0 antenna violations, 14.6 minutes, 27.5 GB
   * - final stage, setup at SS
     - +15.3 ps (-10.4 ps in run 10)
   * - final stage, hold at FF
     - +2.9 ps (+7.8 ps in run 10)

The router met no pin without an access point, so the fallback did not run.
Rerouting only the touched nets cost the setup repair 25 ps against its
estimate, where round 2's full reroute had cost 35 ps.

Sign-off of run 11
------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean
checkout of ``47b57cd`` and ended

::

   SIGNOFF OPEN adec (not signed off): 27 passed; open: rtl

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 11
   * - setup at SS
     - -10.4 ps on 2 endpoints
     - +15.3 ps
   * - hold, every corner and mode
     - +7.8 ps
     - +2.9 ps at FF
   * - clock slew at TT
     - 61.2 ps on 3 pins
     - 53.3 ps
   * - port skew at SS
     - pass
     - 32.4 ps (limit 55.6 ps)
   * - static IR drop at TT
     - 1.52% VDD, 2.0024% VSS
     - 1.52% VDD, 1.69% VSS
   * - own clock check at SS
     - 339.8 to 400.1 ps, skew 60.3 ps
     - 339.8 to 403.7 ps, skew 63.9 ps
   * - power at the workload (TT)
     - 92.5 mW
     - 92.5 mW

The worst VSS drop moved from the lane leaf to ``clkbuf_5_8_0_clk_core``
(11.8 mV), the next hot spot of run 10. Moving the leaf buffer off the shared
rail segment was enough. The ``rtl`` check still reads 127 registers as
different, which ``signoff/pending`` lists as a fault of the check. Among the
own checks, the clock tree, scan flush, reset, floorplan figures, unpacker
loop (``unpacker_loop.rst``) and ``rtl-units`` pass. The field rate fails on
the RTL, as expected, since the design has not changed.
