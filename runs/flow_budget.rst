Routed ECO in one round, recovery and stage budgets
===================================================

Run 20's routed ECO took 2 h 53 min in round 1, where the touched reroute met
pins without an access point (DRT-1231) and fell back to routing every wire,
and 29 min in round 2 over two attempts. Three closing rounds then changed
nothing at about 4 min each. This record covers the flow that replaces them:
the clock buffer steps become checks, every reroute routes all nets, a
round that changes no cell routes nothing, a clean round 2 recovers leakage
by Vt without routing, and every stage has a time budget. The routed rounds
keep their margins (25 ps setup, 10 ps hold) and the shift-mode hold
repair; the closing rounds and their setup margins of 40, 30 and 20 ps are
gone. They mended what touched reroutes lost against the repair's
estimate, and run 20's full reroute lost nothing (+41.3 ps estimated,
+43.3 ps routed). All runs were made
on copies of run 20's databases in build folders of their own, beside
another flow at 8 threads. No full run of the flow was made.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it judges
   * - 22
     - ``d204ae2``
     - routed ECO round 1 at 6 threads on ``5_2_route.odb`` and
       ``5_3_route.spef`` of run 20, with power recovery by sizing, and the
       extraction of its result
   * - 23
     - ``a984d65``
     - Vt and sizing recovery on ``6_final.odb`` and ``6_final.spef`` of run
       20, at 4 threads, with the flow's two-corner timing
   * - 24
     - ``6820417``
     - routed ECO round 1 at 6 threads on the same inputs as run 22,
       without the sizing
   * - 25
     - ``6820417``
     - routed ECO round 2 at 4 threads on run 20's ``5_6_eco.odb`` and its
       extraction ``5_7_fix.spef``, a clean routed database

Clock sink checks
-----------------

The routed ECO used to buffer clock sinks that lay over 100 um from their
clock driver, and the closing ECO buffered sinks over 50 ps of slew on nets
with a sink over 58 ps at SS. Run 20 added no such buffer. Both steps are now
checks at the start of every routed ECO round, and a sink that fails either
stops the round with a line naming it. Each check was run once on run 20's
routed database with its limit lowered in a scratch copy of
``flow/eco.tcl`` (not committed), where it must fail::

    eco: clock sink sweep.coupling.lanes\[1\].spxco5\[7\]$_DFF_P_/CLK is 41.6 um from the driver of clock_leaf_35_net
    eco: clock sink unpacker.parser.exp_field_value\[0\]$_DFFE_PP_/CLK is 43.4 um from the driver of clock_leaf_35_net
    eco: FAIL, 2 clock sinks lie over 40.0 um from their drivers

    eco: clock sink sweep.coupling.lanes\[0\].dither_mul.booth.saved_sum\[0\]$_DFFE_PP_/CLK has 41.5 ps of slew at SS on clknet_leaf_610_clk_core
    eco: clock sink sweep.stage_rebuild\[6\]\[0\]$_DFF_P_/CLK has 41.0 ps of slew at SS on clknet_leaf_610_clk_core
    eco: FAIL, 6 clock sinks over 40.0 ps of slew at SS

With the limits of the flow (100 um, 58 ps) the same database passes both
(``eco: slowest clock sink 41.5 ps at SS, limit 58.0 ps``).

Routed ECO round 1 with sizing (run 22)
---------------------------------------

Round 1 ran once, as ``flow/eco.tcl`` with ``ECO_ROUND=1`` at 6 threads, on
copies of run 20's ``5_2_route.odb`` and ``5_3_route.spef``, with the
global route guides of the database kept. Another flow ran beside it at 8
threads. A first start was killed (signal 9) at 6.1 GB during the hold
repair, together with the first start of the trial below, while the other
flow ran; the cause was not looked into, and that start is not counted. The repair ended at run 20's figures (FF hold +10.0 ps on
its estimate), and the power recovery and the full reroute are new::

    eco: repaired: SS setup worst 41.3 ps, tns 0.0 ps; hold worst 19.5 ps, tns 0.0 ps
    eco: repaired: FF setup worst 341.0 ps, tns 0.0 ps; hold worst 10.0 ps, tns 0.0 ps
    [INFO RSZ-0141] Resized 4834 instances.
    eco: recovered: SS setup worst 21.0 ps, tns 0.0 ps; hold worst 19.5 ps, tns 0.0 ps
    eco: repaired after recovery: SS setup worst 25.3 ps, tns 0.0 ps; hold worst 19.5 ps, tns 0.0 ps
    eco: repaired after recovery: FF setup worst 335.3 ps, tns 0.0 ps; hold worst 10.0 ps, tns 0.0 ps
    eco: 364 cells added, 4819 changed, 0 removed
    eco: 177061 wires dropped, every net routed again
    eco: 0 DRC violations
    eco: 0 nets break antenna rules
    time: wall 4198.68 s, peak 28385436 kB

The step times come from the round's own log. Memory is the session's peak
resident size so far, in GB of 1,024 MB as the router reports it.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak so far
   * - reading the database
     - 12 s
     - 1.1 GB
   * - reading the parasitics, both checks on the clock sinks
     - 113 s
     - 4.2 GB
   * - repair (slew, setup, hold in both modes)
     - 278 s
     - 5.9 GB
   * - power recovery and the repairs after it
     - 464 s
     - 5.9 GB
   * - legalization
     - 11 s
     - 6.3 GB
   * - global route of the changed nets
     - 2 s
     - 6.3 GB
   * - detailed route of every net (0 violations after 3 passes)
     - 3,278 s
     - 27.1 GB
   * - checks and writing
     - 30 s
     - 27.1 GB
   * - round in all
     - 4,199 s (70.0 min)
     - 27.1 GB (router's report 27,720 MB)

The detailed route took 54.6 minutes at 6 threads against run 20's 41 at
12, and its peak is close to run 20's full reroute (28,176 MB) and to its
touched third attempt (29.4 GB).

The extraction of the result (1.5 min, ``5_5_extract.log``) then read::

    eco: before: SS setup worst -38.0 ps, tns -560.3 ps; hold worst -7.6 ps, tns -9.9 ps
    eco: before: FF setup worst 312.8 ps, tns 0.0 ps; hold worst -13.4 ps, tns -29.2 ps

against +25.3 ps of setup at SS and +10.0 ps of hold at FF on the
repair's estimate. Run 20's own full reroute of the same repair, without
the sizing, went from +41.3 ps on the estimate to +43.3 ps routed, with FF
hold at -3.7 ps. The sizing therefore cost about 63 ps of setup that its
estimate did not show. Every repair in the routed session warns EST-0027
(no estimated parasitics, wire load models used), so a net that the
resizer changes is likely judged without its wires, and a cell sized down
onto a long routed net then reads faster than it is. The paths behind the
-38.0 ps were not traced. The sizing came out of round 1
(``6820417``), and leakage is recovered by Vt in round 2 only, which
changes no wire. Round 2 of run 22 was started on this extraction to repair
it and stopped during its repair, to give the router to run 24.

Routed ECO round 1 as the flow now runs it (run 24)
---------------------------------------------------

Round 1 without the sizing ran on the same inputs at 6 threads. Its repair
is run 20's, and it routed every net again::

    eco: repaired: SS setup worst 41.3 ps, tns 0.0 ps; hold worst 19.5 ps, tns 0.0 ps
    eco: repaired: FF setup worst 341.0 ps, tns 0.0 ps; hold worst 10.0 ps, tns 0.0 ps
    eco: 363 cells added, 388 changed, 0 removed
    eco: 370 cells legalized with one free site on each side
    eco: 187637 wires dropped, every net routed again
    eco: detailed route took 3104 s, peak 27.0 GB so far
    eco: 0 DRC violations
    eco: 0 nets break antenna rules
    time: wall 3503.55 s, peak 28361264 kB

.. list-table::
   :header-rows: 1

   * - step
     - run 22 (with sizing)
     - run 24
   * - reading the database and the parasitics, clock checks
     - 125 s
     - 121 s
   * - repair
     - 278 s
     - 230 s
   * - power recovery by sizing
     - 464 s
     - none
   * - legalization and global route of the changed nets
     - 13 s
     - 11 s
   * - detailed route of every net
     - 3,278 s (3 passes)
     - 3,104 s (7 passes)
   * - checks and writing
     - 30 s
     - 29 s
   * - round in all
     - 70.0 min
     - 58.4 min
   * - peak memory (router's report)
     - 27.1 GB (27,720 MB)
     - 27.0 GB (27,697 MB)

The router went from 41,956 violations after its first pass to 4,784,
2,971, 61, 1, 1 and 0. The extraction of the result (1.2 min) reads what
run 20's full reroute read, to the digit::

    eco: before: SS setup worst 43.3 ps, tns 0.0 ps; hold worst 12.7 ps, tns 0.0 ps
    eco: before: FF setup worst 346.4 ps, tns 0.0 ps; hold worst -3.7 ps, tns -3.7 ps

so round 1 leaves one hold miss at FF, and round 2 must route too. Round 2
ran at 4 threads as far as its reroute: it found 95 endpoints under its
10 ps hold margin, inserted 96 hold buffers (``eco: 107 cells added, 118
changed, 0 removed``), and was stopped at the start of its detailed
route, to free the machine. In run 20 the same round 2
ended clean, and the closing rounds then found nothing to repair. The
repair of round 1 read +10.0 ps of hold at FF on its estimate, and its full
reroute routes the clock nets again as well, which moves clock arrivals
beside every repair; that may be why a hold path loses 13.7 ps, but it was
not traced. A normal run therefore takes two routed rounds on run 20's
design, not one, until round 1 keeps its hold margin through the reroute
(for example by keeping the clock wires, not tried). At 12 threads run 20's detailed route of the same
round took 41 minutes, so the round should take about 48 minutes there,
within its 64 minute budget. That is the cost of routing every net: about
the time of the first detailed route, once in a normal run, where run 20
spent 2 h 53 min on round 1 and 29 min on round 2.

Routed ECO round 2 on a clean database (run 25)
-----------------------------------------------

Round 2 ran at 4 threads on run 20's ``5_6_eco.odb``, the database that
run 20's closing rounds passed through unchanged, with its extraction
``5_7_fix.spef`` in place of round 1's. Both clock checks passed, the
design was clean, and the round moved cells to a slower Vt without
routing::

    eco: slowest clock sink 42.6 ps at SS, limit 58.0 ps
    eco: nothing to repair, 5_4_eco.odb is routed no further
    eco: Vt: 12209 of 12537 logic cells and buffers at SLVT or LVT moved to a slower Vt
    eco: Vt: pass 1, SS setup worst -145.0 ps, hold worst 6.6 ps
    eco: Vt: 1680 cells back to their Vt
    eco: Vt: pass 2, SS setup worst 20.6 ps, hold worst 6.6 ps
    eco: Vt: shift mode hold worst 10.1 ps
    eco: Vt: 10529 cells kept at a slower Vt
    eco: after Vt recovery: SS leakage 2.360 mW of 433.0 mW at default activity
    time: wall 547.22 s, peak 5189744 kB

The moves and figures are the trial's below to the digit. The round took
9.1 minutes, 7.1 of them in the Vt recovery, most of that in the power
reports at both corners before and after, so the round now reports power
at SS only. The database it wrote was then extracted in a session of its
own and timed with the functional SDC read once, as the final stage
reads it::

    verify: functional SDC read once: SS setup worst 20.6 ps, tns 0.0 ps; hold worst 18.8 ps, tns 0.0 ps
    verify: functional SDC read once: FF setup worst 340.5 ps, tns 0.0 ps; hold worst 6.6 ps, tns 0.0 ps
    verify: shift mode: FF hold worst 10.1 ps, tns 0.0 ps

so the floors hold on an extraction of the moved cells: +20.6 ps of setup
at SS and +6.6 ps of hold at FF. The final stage (fill, extraction,
reports) was not run on it. Note that a session that reads the shift SDC
and then the functional one again reads FF setup 7.7 ps lower (332.8 ps)
than one that reads the functional SDC once, and run 20's routed database
read FF hold 4.6 ps before the routed ECO toggled the SDC and 6.6 ps after.
Setup at SS and hold at SS agree in both.

Recovery trial on run 20's final database (run 23)
--------------------------------------------------

``scripts/recovery_trial.tcl`` reads run 20's final database and its
extraction with the flow's two corners, and applies two recoveries: the
resizer's (``repair_timing -recover_power 100``, then setup repaired to
25 ps by Vt, sizing and pin swaps only), as run 22's round 1 did, and the
Vt moves of round 2 (``flow/recover.tcl``, floors 20 ps setup at SS and
3 ps hold, guard 40 ps). The Vt moves change masters within
their footprint on the routed database, so their figures are those the final
extraction would read. The sizing changes some footprints, whose nets would
need routing, so its figures rest on the routed parasitics of the nets as
they were and are an estimate. Cell counts leave out tap, fill and decap
cells, and power is the flow's, at SS and default activity::

    trial: sized: SS setup worst 21.9 ps, tns 0.0 ps; hold worst 18.6 ps, tns 0.0 ps
    [INFO RSZ-0051] Resized 14 instances: 1 up, 0 up match, 0 down, 13 VT
    trial: Vt: 7348 of 8354 logic cells and buffers at SLVT or LVT moved to a slower Vt
    trial: Vt: pass 1, SS setup worst -91.5 ps, hold worst 6.1 ps
    trial: Vt: 378 cells back to their Vt
    trial: Vt: pass 2, SS setup worst 21.3 ps, hold worst 6.1 ps
    trial: Vt: shift mode hold worst 10.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 20, final
     - after sizing (4,819 cells resized)
     - after sizing and Vt (6,970 cells moved)
     - Vt alone (10,529 cells moved)
   * - standard cells without tap, fill and decap
     - 187,671
     - 187,671
     - 187,671
     - 187,671
   * - cell area
     - 24,696.2 um2
     - 24,657.8 um2
     - 24,657.8 um2
     - 24,696.2 um2
   * - logic cells, LVT / RVT / SLVT
     - 312 / 112,274 / 3,391
     - 292 / 113,655 / 2,030
     - 286 / 115,140 / 551
     - 82 / 115,087 / 808
   * - buffers and inverters, LVT / RVT / SLVT
     - 1,584 / 38,517 / 7,250
     - 1,192 / 41,319 / 4,840
     - 543 / 46,307 / 501
     - 361 / 46,143 / 847
   * - flip-flops, LVT
     - 22,463
     - 22,463
     - 22,463
     - 22,463
   * - clock cells, RVT / SLVT
     - 5 / 1,450
     - 5 / 1,450
     - 5 / 1,450
     - 5 / 1,450
   * - setup at SS, worst
     - +43.3 ps
     - +25.3 ps
     - +21.3 ps
     - +20.6 ps
   * - hold at FF, worst
     - +4.6 ps
     - +6.2 ps
     - +6.1 ps
     - +6.6 ps
   * - leakage at SS
     - 2.84 mW
     - 2.63 mW
     - 2.32 mW
     - 2.36 mW
   * - power at SS, default activity
     - 436.0 mW
     - 435.0 mW
     - 432.0 mW
     - 433.0 mW

The Vt moves alone, which the flow now makes, take 17% off the leakage at
SS (2.84 to 2.36 mW) and 0.7% off the power at default activity, with the
cell area unchanged. With the sizing first, leakage falls by 18% and the
cell area by 0.16%, but those figures rest on the estimate that run 22
found 63 ps optimistic. Leakage is 1.30 mW of the 97.5 mW that sign-off
reports at TT on the workload, so a 17% cut would save about 0.22 mW there
(0.23%). TT was not timed in the trial, since the flow loads SS and FF
only, so that figure is an estimate. Most of the gain comes from SLVT
buffers and logic, which fall from 10,641 to 1,655 with the Vt moves alone.
Flip-flops and clock cells are left alone: the flip-flops are LVT by the
flow's library order, and a slower clock cell would move the tree. Hold at
FF gains, as slower cells delay the paths through them. Setup at SS ends
within a ps of the 20 ps floor, which the recovery may spend in full. The
Vt moves took 149 s and two timing passes: the first pass moved 12,209
cells and read -145.0 ps, and 1,680 went back.

The first try of the trial ran the Vt moves first and then the sizing
without a session of the global router, and the resizer crashed in its first
resize (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``, signal
11), so the trial now opens one as the routed ECO does.

RSZ-0074
--------

A second try, with the router open, stopped in the setup repair after the
sizing::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_284634_/Y' and net '_092404_' at grid (156465, 174705): found route to 1 pins, expected 10

The net is driven by ``_284634_`` (BUFx2 SLVT at 156.5, 174.6 um) and has 10
loads between y = 122 and 175 um, and its route guides in the final
database cover every one of its pins. The repair had 51 endpoints under its
25 ps margin, and a move that rebuffers a net builds the net's tree from its
global route. The recovery had just resized about 4,800 cells in the same
session, and a resized cell marks its nets for the router, so the likely
cause is that the tree was read from the route of a net that the router had
set aside to route again. A session that resized the driver alone and then
read every net's global route did not stop, so this is not proven. With the
setup repair after the recovery limited to Vt swaps, sizing and pin swaps
(``-sequence vt_swap,sizeup,swap``), the third try passed the same point
and ended as in the table. The flow no longer sizes for power, so the
routed ECO does not meet this case.
Release 1.0's second closing round met RSZ-0074 in its first setup repair,
before any cell of that session had changed, so this cause would not
explain that case.

Stage times and budgets
-----------------------

Every stage now ends its log with ``/usr/bin/time``'s line, and
``scripts/stage_times.py`` (``make stage-times``) prints each stage against
its budget in ``flow/budgets.csv``, the table of the specification's
Physical flow section. The budgets come from run 20's logs and file times at
12 threads, with about 8% added, and add up to 356.5 minutes in series for
``make signoff FLOW_THREADS=12`` from an empty build folder. Run 20's logs
hold no time lines, so the script fails on them, as it must on a log
without one::

    stage times: FAIL, synthesis (/var/cache/adec/ror/build/adec/logs/1_synth.log ends without a time line)

The two parts of ``make signoff`` that now run at once were tried on run
20's final database and sign-off parasitics, in a scratch clone and build
folder:

.. list-table::
   :header-rows: 1

   * - part
     - run 20, one after another
     - this flow, at once
   * - hand-off views (abstract, SS, FF), 1 thread each
     - about 14.5 min
     - 4.3 min (``make -j 3 views``)
   * - views read back
     - about 4 min
     - 3.1 min, ``views-check: PASS``
   * - clock tree and pointer loop checks
     - 10.2 min
     - 3.0 min, ``own checks on parasitics: PASS``

``make stage-times`` on that clone read::

    views                                      4.3 m     8.0 m    6.6 GB
    views read back                            3.1 m     4.5 m    2.1 GB
    stage times: PASS, every stage that ran is within its budget

``make own-checks-early`` on run 20's final database, alone beside the
router of run 24, passed every check (scan flush, reset X, floorplan
figures, unit proofs, both field-rate runs) in 17.2 minutes, against 35.6
in run 20, where it ran after sign-off.

Sign-off itself took 65.6 minutes in run 20, and the times of its checks
in its report add up to 821 minutes, so it already ran many at once.
Whether 11 cores and the own checks beside it lengthen it was not
measured. The own
checks that read no parasitics of sign-off now run beside it on at most 4
cores. ``make signoff`` itself was run only with stand-in commands
for sign-off and the checks, to see that each part's failure fails the
target.

What was not run
----------------

- No run of ``make signoff`` from an empty build folder, so no stage
  budget but those of the views, the readback and the late checks has been
  met by this flow, and the 356.5 minutes are a plan from run 20's times.
- Sign-off was not run on any database of this record, and neither the
  final stage nor the GDS was made from runs 24 and 25.
- Round 2's reroute path, taken when round 1 leaves a violation, ran only
  as far as its repair (runs 22 and 24, stopped). Round 1 leaves
  one FF hold miss on run 20's design, so a normal run routes twice, and
  the budgets count one routed round: a second adds about 50 minutes at 12
  threads, which the sum of 356.5 minutes does not hold.
- The leakage at TT after the Vt moves is scaled from SS, not timed.
- The cause of RSZ-0074 is not proven, and the EST-0027 estimate of changed
  nets on a routed database was not mended.
