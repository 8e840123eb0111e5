Port mends in layout
====================

The stream input, frame control and parser were mended for four port rules
of the interface document: a first-beat mark inside an open packet now drops
that packet, a failed 2/1 frame's silence covers three full-bandwidth lines,
a failed frame ends at the handshake of its silence's last beat, and a header
field that runs past the frame is a header format error. This record covers
the layout of that RTL by ``make signoff`` from a clean checkout, the
tree-stage trials that followed it, and run 36, which turned the overlap SRAM
and passed sign-off.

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
unit benches, so ``make signoff`` at that commit rebuilt the same layout.
Run 36 changed the floorplan and the routed ECO.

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

Run 36: the overlap SRAM turned, make signoff
---------------------------------------------

Run 36 turns the overlap SRAM by 180 degrees (``R180``). Its pins stay on
the east edge, and its clock, enable and address pins come to the south
end, beside the window registers and the window gate. No row puts a turned
SRAM's pins on M4 tracks, so the floorplan script places it 20 nm above the
core's south edge, off the row grid, and the floorplan check now measures
every signal pin against the track grid (a copy with the SRAM 10 nm higher
was seen to fail, 91 of 91 pins off track). The run also widens the routed
ECO's slew and capacitance margins from 10% to 20%, and repairs hold in
round 2 to 14 ps. Round 2 routes nothing only when the final margins (20 ps
of setup at SS, 3 ps of hold) hold.

The run is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` on a
clone of ``0865a16``. Its synthesis came from run 34's build folder, whose
inputs are the same files (the stage's content stamp matched, so synthesis
did not run again). The floorplan to the tree stage ran first, at
``cde89fe``, to judge the SRAM's clock before routing, and the recipe went
on from there on the same folder after the ECO changes were pulled; the
later stages' stamps show which commit each used.

At the tree stage, with derates, the SRAM's branch came out at 399.8 ps in
the first build, against 486.4 ps in run 34, and its gate sits at the pin
84 um from the window's leaf::

    cts: transform.window.overlap.memory clk on clknet_0_clk_window, leaf buffer clock_leaf_5, gate transform.window.overlap.gate_memory.gate, 84.0 um from the leaf
    cts: balanced: flops and SRAMs                   22462 sinks,  350.8 to  449.5 ps, mean  372.2 ps, spread   98.7 ps

The changes moved the tree stage's figures as below. The SRAM is no longer
the latest sink. The tree stage inserted more hold buffers than in run 34
(830 hold misses at FF before its repair, against 670). The largest groups
are the same SRAM inputs and gate branches as in run 34.

The routed figures::

    grt: SS setup worst 41.2 ps, tns 0.0 ps; hold worst 1.1 ps, tns 0.0 ps
    grt: FF setup worst 351.4 ps, tns 0.0 ps; hold worst -12.2 ps, tns -78.0 ps
    route: 0 DRC violations
    eco: round 1: 914 cells added, 1050 changed; after its reroute FF hold worst -14.7 ps, tns -24.9 ps
    eco: round 2: 1065 cells added, 1146 changed; 0 DRC violations
    final: SS setup worst 47.2 ps; FF hold worst 4.8 ps
    SIGNOFF PASS adec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    clock: ok   max insertion  418.8 ps, limit 444.4 ps
    clock: ok   skew   98.2 ps over flops and SRAMs, limit 111.1 ps
    own checks on parasitics: PASS

Round 1's reroute left no slew or capacitance miss with the 20% margins
(run 34's left eight), but one FF hold path lost 24.7 ps against the
repair's estimate, so round 2 ran. At its 14 ps margin it repaired every
endpoint that round 1 had left between 10 and 14 ps as well, and added 1,038
hold buffers. The final count, 4,711, misses the 4,000 that release 1.2
aims at. A round 2 that repairs only endpoints under the final margin, to
the wider margin, would keep the count near round 1's 3,673; it has not
been written or run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - run 36
   * - overlap SRAM branch at the tree stage (with derates)
     - 486.4 ps
     - 399.8 ps
   * - flops and SRAMs at the tree stage (with derates)
     - 350.0 to 486.4 ps
     - 350.8 to 449.5 ps
   * - setup at SS: placement (stream input), global route, sign-off
     - +22.5, +35.0, +54.1 ps
     - +47.6, +41.2, +47.2 ps
   * - hold at FF, sign-off (target +3 ps)
     - +2.3 ps
     - +7.3 ps, ``unpacker.fetch.fb_read_address[4]`` into the frame buffer
   * - hold at SS and TT, sign-off
     - +19.7, +10.4 ps
     - +20.4, +18.2 ps
   * - hold buffers: tree stage, global route, round 1, final
     - 1,847, 2,445, 3,092, 3,132
     - 2,429, 3,002, 3,673, 4,711
   * - slew at SS (limit 320 ps)
     - 1 pin over, 324 ps
     - 0 over, worst 284.8 ps
   * - own clock-tree check at SS (limits 444.4 ps and 111.1 ps)
     - flops 323.3 to 393.7 ps, SRAMs to 462.7 ps, skew 139.5 ps
     - flops 320.6 to 401.7 ps, SRAMs 333.5 to 418.8 ps, skew 98.2 ps
   * - clock slew at TT, port skew at SS
     - 33.6 ps, 29.8 ps
     - 43.0 ps, 48.9 ps (limit 55.6 ps)
   * - static drop at TT, VDD and VSS (estimate)
     - 1.20% and 1.00%
     - 1.50% and 1.03%
   * - workload power at TT (estimate)
     - 71.98 mW
     - 71.96 mW
   * - stages in series (``make stage-times``)
     - 271.6 min in one piece
     - 233.1 min in two pieces; round 2 36.9 min against 9

Every sign-off check that applies passed, ``rtl`` (7 of 7, 75 of 75
outputs), ``equiv``, ``gatesim`` (24 of 24), ``mutants`` (29 of 30, 19 of
20), ``coverage`` (94.9% and 91.4%), ``drc``, ``lvs``, ``electrical``,
``clocks``, ``ir`` and ``power`` among them, and so did every own check:
scan flush (16 chains of 1,403 and 1,404 flops), reset X, floorplan targets,
RTL units, field rate, the pointer loop (+244.0 ps setup and +88.6 ps hold
at SS), the clock tree and the views' read-back (model minus netlist within
-3.46 and +0.78 ps). ``lock`` was not applicable, since the clone has no
locked limits beside it. The port skew rose to 48.9 ps, 6.7 ps under its
limit, on a lane 1 multiplier register. ``runs/signoff.csv``
holds run 36's figures, written by its ``--record``.
