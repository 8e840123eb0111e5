Port mends in layout
====================

The stream input, frame control and parser were mended for four port rules
of the interface document: a first-beat mark inside an open packet now drops
that packet, a failed 2/1 frame's silence covers three full-bandwidth lines,
a failed frame ends at the handshake of its silence's last beat, and a header
field that runs past the frame is a header format error. This record covers
the layout of that RTL by ``make signoff`` from a clean checkout, and the
tree-stage trials that followed it.

Run 33: the head before the mends, stopped
------------------------------------------

Run 33 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` on a clean
clone of ``5713c09``, the RTL and flow of runs 30 to 32. It was stopped in
global route once the mended RTL was ready, since a session has room for
one full run. Its tree stage repeated run 31's to the figure (2,353 hold
buffers, SS setup +39.8 ps, flops 312.4 to 444.8 ps with derates), which
shows that a fixed thread count gives the same tree.

Run 34: the mended RTL, make signoff
------------------------------------

Run 34 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` on a clean
clone of ``df6cc2a`` with an empty build folder, started at 06:15 and run in
one piece. Later commits change only documents, tests, the model and the
unit benches, so ``make signoff`` at the head rebuilds the same layout.

It ran in one piece in 271.6 minutes (``make stage-times``), against
budgets that add up to 356.5 minutes and the 6 hour aim:

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - budget
     - peak
   * - synthesis to placement
     - 20.8 min
     - 30.0 min
     - 2.6 GB
   * - clock tree
     - 23.2 min
     - 56.0 min
     - 4.0 GB
   * - global route
     - 19.5 min
     - 42.0 min
     - 5.5 GB
   * - detailed route
     - 40.7 min
     - 52.0 min
     - 22.6 GB
   * - routed ECO, round 1
     - 51.8 min
     - 64.0 min
     - 27.6 GB
   * - routed ECO, round 2
     - 45.6 min, over
     - 9.0 min
     - 27.8 GB
   * - final reports, GDS, views and their read-back
     - 14.3 min
     - 21.0 min
     - 6.6 GB
   * - sign-off (own checks beside it, 21.4 min)
     - 44.3 min
     - 70.0 min
     - 23.5 GB
   * - views again, own checks on sign-off's parasitics
     - 7.7 min
     - 7.0 min, over
     - 2.8 GB

Round 2 routed again because its repair added 48 hold buffers (FF hold had
read +3.9 ps after round 1, under the round's 10 ps margin for input ports),
so it did no Vt recovery and took 45.6 minutes in place of about 9.

Synthesis gave 173,001 cells (173,010 before the mends). The stream input's
cut logic put ``s_axis_tuser[1:0]`` and ``s_axis_tvalid`` into the
``s_axis_tready`` register, and its worst setup at placement fell from
86.6 ps to 22.5 ps, still the budget's and not the block's worst.

The tree stage reached the aim for the flops and missed it for one SRAM::

    cts: balanced: flops      22450 sinks,  337.7 to  412.4 ps, mean  369.3 ps, spread   74.6 ps
    cts: balanced: SRAMs         12 sinks,  354.0 to  486.4 ps, mean  398.4 ps, spread  132.3 ps
    cts: transform.window.overlap.memory clk on clk_window, 3 levels above leaf buffer clock_leaf_4,
         through 6 buffers (estimate -8 ps), gate transform.window.overlap.gate_memory.gate, 191.4 um from the leaf

The overlap SRAM stands mirrored (``MY``) in the floorplan with its pins on
its east edge, and its clock pin lies at the north end of that edge, at
(161.3, 166.9) um. Every one of the window unit's 840 flops was placed west
of x = 130 um and near the south edge, so the nearest window leaf was 191 um
from the pin (72 um in run 33's placement). The tree stage fed the SRAM
through a chain of six x16 buffers from the window gate's own output net.
Its estimate counts 60 ps for each tree level skipped, but the levels above
the window leaves cost about 30 ps each, and the window gate (an ICGx2)
took 100 ps to drive its net with the chain on it. After detailed route,
without derates at SS, the SRAM was clocked at 464.6 ps against flops at
323.3 to 393.6 ps.

The routed figures, and sign-off's verdict::

    eco: round 1: 725 cells added, 649 changed; detailed route 2592 s, 0 DRC violations
    eco: round 2: 48 cells added, 46 changed; detailed route 2190 s, 0 DRC violations
    final: SS setup worst 54.1 ps; FF hold worst 2.3 ps
    FAIL  electrical   11 of 13 items passed
    SIGNOFF FAIL adec (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    clock: MISS max insertion  462.7 ps, limit 444.4 ps
    clock: MISS skew  139.5 ps over flops and SRAMs, limit 111.1 ps
    own checks on parasitics: FAIL: clock-tree

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (rehearsal, head before the mends)
     - run 34
   * - setup at SS, sign-off
     - +25.7 ps
     - +54.1 ps
   * - hold at FF, sign-off (target +3 ps)
     - +0.2 ps, input ports
     - +2.3 ps, ``sweep.store.merged[47]`` into the store SRAM
   * - hold buffers: tree stage, global route, final
     - 3,389, 3,908, 4,124
     - 1,847, 2,445, 3,132
   * - workload power at TT, sign-off (estimate)
     - 72.20 mW
     - 71.98 mW
   * - static drop at TT, VDD and VSS (estimate)
     - not run
     - 1.20% and 1.00%
   * - clock slew at TT, port skew at SS
     - 41.7 ps, 26.6 ps
     - 33.6 ps, 29.8 ps
   * - slew at SS (limit 320 ps)
     - 52 pins over
     - 1 pin over, 324 ps at ``sweep.coupling.lanes[1].bypass13[13]/D``
   * - own clock-tree check at SS (limits 444.4 ps and 111.1 ps)
     - not run
     - flops 323.3 to 393.7 ps, SRAMs 346.4 to 462.7 ps: missed
   * - ``make signoff`` in one piece
     - not run
     - 271.6 min, 27.8 GB peak

Every other sign-off check passed, ``rtl`` (7 of 7), ``equiv``, ``gatesim``
(24 of 24), ``drc``, ``lvs``, ``clocks``, ``ir`` and ``power`` among them,
and so did every own check but the clock tree: scan flush (16 chains of
1,403 and 1,404 flops), reset X, floorplan figures, RTL units, field rate
on the RTL and the final netlist, the pointer loop (+131.4 ps setup and
+87.4 ps hold at SS) and the views' read-back (model minus netlist within
-3.67 and +0.85 ps). The port-hold repair that counts input ports 15 ps
tighter left them off the worst list: the worst FF hold is now an SRAM
input at +2.3 ps, 0.7 ps short of the final margin. The one slew miss
lies 4 ps over the limit on a flop's data pin. Neither has been repaired;
a routed repair and sign-off again take about two hours.

Run 34 is therefore not signed off. Its figures stand in ``runs/signoff.csv``,
which the run's ``--record`` wrote.

Run 35: three tree-stage trials on run 34's placement
-----------------------------------------------------

Each trial ran the tree stage alone at 3 threads on run 34's placement,
beside run 34's routed rounds, and read the overlap SRAM's clock at the
stage's own report (with derates, like the first line above: 486.4 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - tap
     - SRAM clock at the tree stage
   * - x24 chain buffers 90 um apart in place of x16 45 um apart
     - one level below the window gate
     - 463.5 ps
   * - as above, tap chosen with 30 ps a level
     - the window gate's own output net
     - 484.8 ps, the gate slowed by the added load
   * - as the first, with the SRAM's gate driving the pin alone
     - one level below the window gate
     - 508.7 ps, the ICGx2 too weak for the pin

The best trial gains 23 ps, about 442 ps after routing by run 34's ratio, at
the insertion limit and still 119 ps above the earliest flop, against the
111.1 ps skew limit. The chain cannot reach the pin much faster from a gate
that takes 100 ps, so the limit is the pin's place. None of the trials was
committed. The overlap SRAM turned half round (``R180``) would keep its pins
on the east edge and bring them to its south end, beside the window
registers and the lanes' south edge. That is a floorplan change and needs a
run of its own from the floorplan on.
