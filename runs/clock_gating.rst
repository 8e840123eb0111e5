Clock gating in layout
======================

The SRAM clock gates and the bank clock gates (Clocking and reset in the
specification; run records "Power breakdown of release 1.1" and "Bank clock
gates") change the clock tree in two ways. Twelve gates now stand between the
tree and the SRAM clock pins, and eight bank gates hang on the root net beside
the five unit gates. This record judges both at the tree stage before any
run of record.

Run 26: SRAM gates at the tree stage
------------------------------------

Run 26 is the flow up to the tree stage at 8 threads on commit ``2983afb``
(SRAM gates only, scan chains in tree order), in a build folder of its own.
Placement ended at -0.2 ps of worst setup at SS with an ideal clock, on the
registered reset into ``transform.sequencer.stage_write``, whose net now
also reaches the twelve SRAM gates. The pointer loop read +61.7 ps.

The first tree hung each gate on the parent net of the leaf buffer nearest
its SRAM, ahead of the x24 buffer that the SRAM had before, as the buffer
alone used to hang::

    cts: balanced: SRAMs         12 sinks,  403.6 to  465.2 ps, mean  425.1 ps, spread   61.7 ps
    cts: balanced: flops      22460 sinks,  363.5 to  430.7 ps, mean  383.2 ps, spread   67.2 ps
    cts: hold buffers 4916
    cts:   ending at SRAM     1639

The gate adds about 40 ps, and the balancing delays only early leaves, so
every SRAM stayed late: the codebook 43 ps after its neighbours and the
overlap SRAM 82 ps after the flop median. Hold at the SRAM inputs then took
1,639 buffers, and the repair ended at -1.9 ps of hold at FF. The second tree
takes each gated SRAM from the net one level higher, so that it comes about
20 ps early and the leaf passes bring it to the median:

.. list-table::
   :header-rows: 1

   * - tree stage
     - first tree
     - second tree
   * - SRAM clock pins (no derates)
     - 403.6 to 465.2 ps
     - 379.6 to 408.5 ps
   * - flops
     - 363.5 to 430.7 ps
     - 365.9 to 430.7 ps
   * - port registers, farthest from the mean
     - 16.9 ps
     - 16.5 ps
   * - hold misses at FF before repair (at scan inputs)
     - 908 (54)
     - 748 (59)
   * - hold buffers
     - 4,916
     - 3,360
   * - of them ending at SRAM inputs, scan inputs only, logic
     - 1,639, 437, 2,668
     - 748, 450, 2,021
   * - worst setup at SS after repair
     - +18.3 ps
     - +39.7 ps
   * - worst hold at FF after repair
     - -1.9 ps
     - +6.0 ps
   * - worst clock slew at a sink (SS)
     - 37.5 ps
     - 37.5 ps

Most remaining misses before the repair are SRAM inputs (the codebook 187,
the frame buffer 128, the coefficient store 114, the lane banks' write ports
176), which need about 50 ps of hold at every corner in their models. Run 20's
tree stage had 562 hold buffers ending at SRAM inputs, and run 21's scan
order took the tree stage from 8,514 to 2,878 hold buffers on run 20's
placement. The latest flop sits 430.7 ps after the clock pin in both trees,
10.7 ps over the tree stage's aim of 420 ps (run 20: 422.9 ps), on the core
gate's branch.

Run 27: every gate, tree stage and global route
-----------------------------------------------

Run 27 is the flow from synthesis to global route on ``cd5bd82`` (SRAM and
bank gates, scan chains in tree order) at 6 and 8 threads, in a build folder
of its own. Synthesis gave 173,010 cells (release 1.1: 173,697) and 25 clock
gates: five unit gates, twelve SRAM gates and eight bank gates. Placement
ended at -2.0 ps at SS with an ideal clock (``side_info``), and the pointer
loop read +130.0 ps.

The bank gates come out of the tree early, since their branches are small
(273 to 353 ps at the tree builder's end), and the branch balancing brings
them to the median with delay buffers ahead of each gate. Lane 1's output
registers (``post_multiply.y_real`` and ``y_imag``), which placement drew
150 um west of the lane's gate next to the window stage, end on a leaf
behind a slew buffer and a long wire at 458.3 ps, 88 ps after the median::

    cts: balanced: gate_lanes\[1\].gate.gate          1364 sinks,  356.9 to  458.3 ps, mean  380.0 ps, spread  101.4 ps
    cts: balanced: flops                             22463 sinks,  348.7 to  458.3 ps, mean  370.5 ps, spread  109.6 ps
    cts: every register at most 1 clock gate deep

Runs 28 to 30 change only the tree stage, on run 27's placement. Run 28 feeds
each leaf whose latest sink lies beyond 415 ps from an ancestor net higher up
its branch through a chain of buffers (``refeed_late_leaves``). A scratch
session on run 27's tree had shown that a chain from the gate's own output
net slows the whole branch (the ICGx2 drives it), so those nets are left
out, and that a second pass loads the first pass's taps until the core's
latest sink moves from 421 to 443 ps, so there is one pass. Run 28 let a tap
take three chains, which sent one of lane 1's leaves to a tap far down the
branch; run 30 lets it take four. Run 29 also moved the gate of every SRAM
that was not 20 ps ahead of the median a level up, to take the SRAM inputs'
hold misses away. Its gates then loaded the upper nets, lane 0's gate output
among them, and the latest flop moved to 466.6 ps, so run 29 was stopped at
the tree stage and the change taken back.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 28
     - run 30
   * - late leaves fed from higher up
     - none
     - 9 (29 buffers)
     - 9 (28 buffers)
   * - flops at the tree stage's end, no derates
     - 348.7 to 458.3 ps
     - 349.9 to 437.7 ps
     - 351.3 to 423.9 ps
   * - spread over flops and SRAMs
     - 109.6 ps
     - 87.8 ps
     - 72.6 ps
   * - SRAM clock pins
     - 354.2 to 416.0 ps
     - 354.2 to 425.8 ps
     - 354.2 to 423.7 ps
   * - port register farthest from the mean
     - 18.7 ps
     - 19.6 ps
     - 19.5 ps
   * - hold buffers, tree stage
     - 2,970
     - 3,407
     - 3,389
   * - of them ending at SRAM inputs, scan inputs only, logic
     - 599, 397, 1,808
     - 656, 404, 2,110
     - 634, 423, 2,083
   * - worst setup at SS, tree stage
     - +39.6 ps
     - +40.0 ps
     - +39.7 ps
   * - worst hold at FF, tree stage
     - +9.6 ps
     - +9.7 ps
     - +8.6 ps
   * - hold buffers after global route
     - 3,550
     - 4,090
     - 3,908
   * - worst setup at SS, hold at FF, after global route
     - +38.5 ps, -0.7 ps
     - +36.9 ps, -0.5 ps
     - +37.8 ps, -3.6 ps
   * - overflow after global route
     - 0
     - 0
     - 0

Feeding the late leaves from higher up takes the latest flop to within 4 ps
of the aim of 420 ps and the spread well under 95 ps, but it costs about 420
hold buffers at the tree stage and 540 after global route: a fed leaf's clock
parts from its neighbours' several levels higher, and the derates charge the
longer uncommon path against every hop into and out of it.

Run 31: hold margins
--------------------

Run 31 is run 30 with the hold repair's margin at 6 ps in place of 12 at the
tree stage and global route, on the same placement. Only 3 ps of hold at FF
are required on the final extraction, and the routed ECO repairs hold with
10 ps on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30 (12 ps)
     - run 31 (6 ps)
   * - hold buffers, tree stage
     - 3,389
     - 2,353
   * - of them ending at SRAM inputs, scan inputs only, D pins, logic
     - 634, 423, 185, 2,083
     - 601, 154, 84, 1,495
   * - worst hold at FF, tree stage
     - +8.6 ps
     - +3.9 ps
   * - hold buffers after global route
     - 3,908
     - 2,638
   * - worst setup at SS after global route
     - +37.8 ps
     - +39.8 ps
   * - worst hold at FF after global route (TNS)
     - -3.6 ps (-9.9 ps)
     - -8.2 ps (-94.7 ps)

Before the tree stage's hold repair of run 31, 717 endpoints missed hold at
FF. 533 of them were SRAM inputs (the codebook 190, the frame buffer 128, the
lane banks' write ports 149, the coefficient store 66), 53 were scan inputs,
and 58 ran between flops of the core gate's branch. Pairs of a bank gate's
branch and the core's gave 43 (``nscale_store`` 37, ``output_data`` 6). A
hold buffer draws about 0.06 uW at TT on the workload (run 20's 10,064 hold
buffers drew 0.58 mW), so no bank gate's saving (0.26 to 5.3 mW, run record
"Bank clock gates") is weighed down by the hold buffers its branch costs;
they count against the area and the 4,000 buffers of the target instead.

Power at global route
---------------------

``make power-estimate`` (run record "Power breakdown of release 1.1",
section "Estimate at a flow stage") reads run 27's global-route database at
73.93 mW, where the same estimate on run 20's global-route database reads
99.72 mW and sign-off read run 20's final database at 97.51 mW. The estimate
reads global routes about 2% high. The SRAM figures rest on typical-only
models, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - group, mW at TT
     - run 20, global route
     - run 27, global route
   * - clock network
     - 22.61
     - 15.34
   * - registers
     - 24.41
     - 16.82
   * - combinational logic
     - 13.93
     - 13.85
   * - SRAMs, instance part
     - 26.46
     - 15.58
   * - SRAMs, fixed part
     - 11.00
     - 11.00
   * - leakage
     - 1.30
     - 1.33
   * - total
     - 99.72
     - 73.93

Run 32: routed rehearsal on run 30
----------------------------------

Run 32 takes run 30's global route (hold margins of 12 ps before the route)
through detailed route, both routed ECO rounds and the final stage at 10
threads, with the stage scripts of ``aede12d`` run one after the other
outside ``make``, since the flow's settings file had changed since run 30's
stamps. Round 1's reroute keeps the wires of every clock net whose cells
stayed in place (``flow/reroute.tcl``), where run 24 had routed the clock
again and lost 13.7 ps of hold against its estimate.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
     - result
   * - detailed route
     - 35.0 min
     - 23.2 GB
     - 0 violations
   * - extraction
     - 1.2 min
     - 1.4 GB
     - SS setup +53.4 ps, hold -8.5 ps at SS and -13.6 ps at FF
   * - routed ECO round 1
     - 40.2 min (repair 3.3, detailed route 34.2)
     - 28.6 GB
     - 304 cells added, 274 changed, 1,495 clock nets kept their wires,
       0 violations
   * - extraction
     - 1.4 min
     - 1.4 GB
     - SS setup +48.7 ps, FF hold +9.4 ps (the repair had estimated +10.0)
   * - routed ECO round 2
     - 6.4 min
     - 5.1 GB
     - nothing to repair; Vt recovery moved 10,329 cells to a slower Vt
   * - fill and final reports
     - 5.7 min
     - 5.3 GB
     - SS setup +25.7 ps, FF hold +9.4 ps, 4,124 hold buffers

With the clock wires kept, the extraction after round 1 read hold 0.6 ps
below the repair's estimate, and round 2 found nothing to repair, so one
routed round served. The Vt recovery moved 13,022 logic cells and buffers
from SLVT or LVT to a slower Vt, put 2,693 back where setup at SS fell below
its floor of 20 ps, and took the estimated SS leakage from 2.95 to 2.48 mW:

.. list-table::
   :header-rows: 1

   * - cells (181,163 without tap, fill and decap, 24,281.3 um2 before and after)
     - LVT
     - RVT
     - SLVT
   * - logic, before recovery
     - 308
     - 111,735
     - 3,879
   * - logic, after
     - 57
     - 114,356
     - 1,509
   * - buffers, before
     - 1,690
     - 31,845
     - 7,324
   * - buffers, after
     - 311
     - 39,510
     - 1,038

The flops (22,463 LVT) and the clock cells (1,469 SLVT buffers, 25 RVT
gates) are not changed.

Sign-off checks on run 32 were run in part (``signoff run --only size,
equiv,rtl,structure,crossings,gatesim,placement,corners,parasitics,slack,
clocks,electrical,power -j 12``, about 21 minutes). Every check but one
passed, among them the comparison with the RTL (7 of 7, 35 of 69,779
compare points on 20,000 random cycles), equivalence, structure, crossings
and all 24 gate-level runs on the synthesized and the final netlist::

    figures: synth_cells=1.73e+05 die_area_um2=82591 core_area_um2=81967 cell_area_um2=24281 power_mw=72.196 period_ns=1.111 setup_slack_ns=0.025675 hold_slack_ns=0.000166
    SIGNOFF FAIL adec (not signed off): 12 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, frozen, macros, grid, routing, antenna, ir, drc, lvs, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 20)
     - run 32
   * - power at TT on the workload (estimate)
     - 97.51 mW
     - 72.20 mW
   * - of it clock, sequential, combinational, macro, leakage
     - 21.72, 24.33, 13.11, 38.33, 1.30 mW
     - 14.93, 16.79, 12.88, 27.61, 1.25 mW
   * - worst setup at SS, hold at FF
     - +43.3 ps, +6.6 ps
     - +25.7 ps, +0.2 ps
   * - clock latency, skew, port skew, clock slew (sign-off)
     - 360.7, 68.5, 44.1 ps, 38.7 ps
     - 344.8, 77.7, 26.6 ps, 41.7 ps
   * - logic cells, cell area
     - 162,952, 24,696 um2
     - 161,963, 24,281 um2

Two misses came out of it, and the flow now meets both:

- ``electrical`` found 52 pins over the 320 ps slew limit at SS, driven by
  cells that the Vt recovery had moved to a slower Vt. The recovery now
  undoes every move that drives a pin over its limit. Run again on run 32's
  round 1 database, it undid 9 more moves, kept 10,320 and left no pin over
  the limit in the flow's timing.
- Hold at FF read +0.2 ps on the input ports (``s_axis_tdata[29]`` into
  ``stream_in.pin_data[29]``), where the flow had read +9.4 ps, and the
  next path, inside the block, +9.4 ps in both. The port budgets count from
  a register near the mean clock arrival, and a session with both corners
  picks another register than a session with one: the flow's own timing of
  the final database with the FF parasitics alone read the same path at
  +0.5 ps. The routed ECO's hold repair now counts the input ports 15 ps
  tighter. This has not been through a routed round.
