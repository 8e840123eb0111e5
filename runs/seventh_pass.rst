Seventh layout pass
===================

Run 17's detailed route was stopped by the kernel at 42.3 GB, on a machine
of 47 GB, and the cause was not found in the sixth pass
(``runs/sixth_pass.rst``). This pass finds it, takes the routing rule off
the clock tree, and makes the run of record for release 1.1 from a clean
checkout. The SRAM figures rest on typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it judges
   * - 19
     - ``8f248b3`` (run 18's flow)
     - detailed router memory: three trials at 8 threads on the global
       routes of runs 16 and 18, each stopped once it had given its reading
   * - 20
     - ``8f248b3``, then ``370ec19`` from the clock tree on, ``82e210a``,
       ``11952af`` and ``c490399`` for the routed ECO, ``c51d07e`` for the
       hand-off views and sign-off
     - run of record: ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record``
       on a clean checkout with an empty build folder

Detailed router memory
----------------------

Run 16's detailed route peaked at 23.0 GB. Its memory rose during the first
pass (12.0 GB at 10%, 17.3 GB at 20%, 21.5 GB at the end) and stayed there
for the later passes, so it is not a leak of the later passes. The router
builds the routing windows of a batch, up to 1,024 of them, and holds them
all until the batch ends, so its memory follows the windows' contents and
not the thread count. That fits run 17's trial without the rule on its nets
(sixth pass): at 4 threads it read 31.4 GB at 20%, as much as at 8.

The databases of runs 16 and 18 differ little in what the router reads:
192,992 and 186,242 nets, 1,022,979 and 995,284 instance pins, the same
gcell grid (574 by 442) and the same power shapes (157,571 and 157,687
special wire shapes; 10,026 and 9,976 V5 shapes in the router's region
query; 1,784,375 and 1,718,419 route guides). Run 18 has 1,436 clock nets against 969, and one non-default rule
(``clock_trunk``, double width and spacing, on 161 nets above the leaves),
where run 16 has none.

.. list-table::
   :header-rows: 1

   * - trial (run 19)
     - database
     - memory at 10% of the first pass
     - at 20%
     - time to 10%
   * - reference (run 16's route)
     - run 16, no rule
     - 12.0 GB
     - 17.3 GB
     - 2:05
   * - a
     - run 18, the rule on 161 nets
     - 21.6 GB
     - 32.5 GB
     - 3:25
   * - b
     - run 18, with ``MALLOC_ARENA_MAX=2``
     - stopped in pin access, which ran at half speed, before a reading
     -
     -
   * - c
     - run 16 with an unused rule added (``create_ndr``, no net assigned)
     - 21.1 GB
     - stopped
     - 3:06

Trial c settles it: the rule alone, on no net, takes the router from 12.0
to 21.1 GB at the same point of the same database. Run 17's router would
have needed about twice run 16's 23 GB. OpenROAD's Tcl interface has no
command that removes a rule from a block, and the rule raised the router's
violations by about 40% as well (sixth pass), so the clock tree now keeps
the default rule on every net (``flow/cts.tcl``; plan, Clocking, "Routing
rule"). The tree is estimated, built and routed at default width, so its
estimate and its routing agree; the cost is insertion and hold buffers, in
the next section.

Run 20 to global route
----------------------

Run 20 started on a clean clone of ``8f248b3`` with an empty build folder
(``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record``). Trial c gave its
reading while that run was in global route, so the run was stopped there,
the checkout was moved to ``370ec19`` (``flow/cts.tcl`` without the rule)
and the same command went on in the same build folder. The flow stamps each
stage with the content of its inputs, so synthesis to placement, whose
inputs are the same at both commits, stood, and the clock tree and all that
follows were made at ``370ec19``. Before the closing ECO began, the
checkout moved once more, to ``82e210a``, whose closing ECO passes a clean
database through unchanged as the routed ECO rounds already did; no other
file of the flow changed. The first start's clock tree stage repeated run
18's to the digit (+17.7 ps, 6,892 hold buffers, 294.5 to 391.2 ps at SS
with derates) at 12 threads where run 18 used 6.

Worst setup slack at SS in ps, TNS in brackets where logged:

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 (with the rule)
     - run 20 (without)
   * - cells after synthesis
     - 173,705
     - 173,705
   * - placement, after repair
     - +13.3
     - +13.3
   * - pointer loop at placement
     - +109.3
     - +109.3
   * - clock tree, before repair
     - -195.2 (-1,614.9)
     - -201.3 (-2,701.6)
   * - clock tree, end
     - +17.7
     - +26.3
   * - global route, before repair
     - +13.1 (0)
     - +14.7 (0)
   * - global route, end
     - +15.7 (0)
     - +25.0 (0)
   * - FF hold at global route, end
     - +1.5
     - -0.7 (-1.0)
   * - hold buffers at the tree stage, at global route
     - 6,892, 1,046
     - 8,514, 1,273

The tree without the rule, at SS without derates after balancing (the
stage's branch report):

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (with the rule)
     - run 20 (without)
     - aim
   * - arrival at flops and SRAM clock pins
     - 331.4 to 373.8 ps
     - 366.3 to 422.9 ps
     - 420 ps at most
   * - skew
     - 42.4 ps
     - 56.5 ps
     - 95 ps at most
   * - port register farthest from the mean
     - not logged
     - 16.4 ps
     - 45 ps at most
   * - worst sink slew, SS
     - 34.3 ps
     - 34.8 ps
     - 50 ps at TT

With derates the stage reads ``cts: SS clock arrival at registers 326.4 to
441.5 ps, skew 115.1 ps``. The latest sink lies 2.9 ps past the 420 ps
aim; the own clock check holds the final layout to 444.4 ps and 111.1 ps
without derates. Of the 8,514 hold buffers at the tree stage, 5,821 end at
scan inputs only and 902 at scan inputs and other pins; before the repair,
1,765 of the 2,361 hold misses at FF were scan inputs, most between gate
branches (583 within the core branch, 241 from the northwest free registers
into the core). The chains are still stitched by placement, not by clock
leaf. Global route reached its +25 ps aim; the hold miss it leaves at FF
(-0.7 ps on one path) is for the routed ECO.

Detailed route of run 20
------------------------

Without the rule the router ran as run 16's did: 0 violations after its
passes (41,092 after the first), 0 antenna violations, 48 minutes at 12
threads, peak 23.2 GB. The routed extraction reads, before any repair::

    eco: before: SS setup worst 41.3 ps, tns 0.0 ps; hold worst 15.6 ps, tns 0.0 ps
    eco: before: FF setup worst 347.9 ps, tns 0.0 ps; hold worst -14.9 ps, tns -28.4 ps

Setup at SS gained 16.3 ps from global route to the routed extraction, and
the first routed ECO round has only hold at FF to repair.

Routed ECO, round 1
-------------------

The round's repair inserted hold buffers and left every corner met on its
estimate (``eco: repaired: SS setup worst 41.3 ps ...; FF ... hold worst
10.0 ps``), with 370 cells changed. Rerouting only the touched nets then
failed on a pin without an access point, on each attempt:

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - nets routed again
     - stop
   * - 1
     - ``82e210a``
     - 3,742
     - DRT-1231 on ``side_info...cpl_rows[13].coord[5]`` pin SE, at 40% of
       the first pass
   * - 2
     - ``82e210a``, that flop added to the changed cells
     - 3,754
     - stopped by hand in the second pass, to try the next change
   * - 1
     - ``11952af`` (changed cells legalized one free site from their
       neighbours)
     - 3,681
     - the same pin, at 40% of the first pass
   * - 2
     - ``11952af``, that flop added
     - 3,693
     - DRT-1231 on ``transform.lanes[0]...bank0.read_data[18]`` pin SI, in
       the third pass (524 violations left after the second)
   * - 3
     - ``11952af``
     -
     - stopped at its start

Every pin had an access point in the router's own pin access pass
(``#stdCellPinNoAp = 0``), and padding the new cells did not help, so the
pin loses its access points to the wires of untouched nets that stay in
place around it. The first pin's flop sits under an x16 clock leaf buffer,
and its scan enable pin has a long M2 shape that such wires crowd.
``c490399`` adds the nets whose global route guides pass within 1 um of
such a cell to the ones routed again (173 nets around the first pin), and
goes to the full reroute as soon as an attempt names no new pin. Given the
time left in the session, round 1 was then run by hand in the fallback
mode that ``flow/route_round.sh`` would have reached: every wire dropped
and the whole design routed again at ``c490399``
(``ROUTE_MODE=all``, log ``5_4_eco_all.log``), and ``make signoff`` went on
from there.

The full reroute of round 1 ended with 0 violations and 0 antenna
violations, 10,064 hold buffers in the design. Its extraction reads::

    eco: before: SS setup worst 43.3 ps, tns 0.0 ps; hold worst 12.7 ps, tns 0.0 ps
    eco: before: FF setup worst 346.4 ps, tns 0.0 ps; hold worst -3.7 ps, tns -3.7 ps

so round 2 repairs one hold endpoint at FF.

Routed ECO, round 2, and the closing rounds
-------------------------------------------

Round 2 repaired that endpoint (108 cells changed, FF hold +10.0 ps on its
estimate) and met the same scan enable pin without an access point on its
first attempt. The second attempt, at ``c490399``, routed the 160 nets whose
guides pass within 1 um of that flop again as well (1,409 nets in all) and
ended with 0 violations and 0 antenna violations; the touched mode works
once the ground around such a cell is cleared. The extraction of its
result reads::

    fix: before: SS setup worst 43.3 ps, tns 0.0 ps; hold worst 18.6 ps, tns 0.0 ps
    fix: before: FF setup worst 346.4 ps, tns 0.0 ps; hold worst 4.6 ps, tns 0.0 ps
    fix: slowest clock sink 42.6 ps at SS
    fix: nothing to repair, 5_6_eco.odb passes unchanged

The touched reroute cost no setup slack (+43.3 ps at SS on the repair's
estimate and on the extraction after it). The first closing round found
setup, hold, the electrical limits and the clock sink slew met and passed
the database through; no closing round changed a cell, so RSZ-0074 had no
occasion to appear.

Final stage
-----------

The final stage placed 121,915 decap and 116,659 filler cells, extracted,
and reads (``6_final.log``)::

    final: SS setup worst 43.3 ps, tns 0.0 ps; hold worst 18.6 ps, tns 0.0 ps
    final: FF setup worst 346.4 ps, tns 0.0 ps; hold worst 4.6 ps, tns 0.0 ps
    final: SS power 436.0 mW, leakage 2.84 mW, at default activity
    final: SS clock arrival at registers 310.3 to 438.8 ps, skew 128.5 ps

(the arrival line with derates). These are the flow's own figures;
sign-off's are in the next section once it has run. The picture below is
run 20's final database (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``): rows, SRAMs and cells coloured by unit, most
of the grey being the fill.

.. image:: run20_layout.png

Hand-off views
--------------

The views were written at SS and FF, and their readback (``make
views-check``, an own check) failed at SS in functional mode, so ``make
signoff`` stopped before sign-off::

    views-check: SS func  setup from  +3.06 ps at m_axis_tready to  +3.08 ps at scan_in[8]
    views-check: SS func  hold  from  -1.63 ps at s_axis_tvalid to  -1.23 ps at scan_in[13]
    views-check: SS func  late  from  -0.98 ps at scan_out[13] to  -0.09 ps at scan_out[5]
    views-check: SS func  early from  +0.00 ps at scan_out[4] to  +0.92 ps at scan_out[0]
    views-check: FAIL, SS func, the model reads 3.08 ps better than the netlist, over the 3.0 ps limit

Every input's setup slack reads 3.06 to 3.08 ps better on the model than on
the netlist, the same offset at every port, which points at the clock's
arrival rather than at any input's arc. The FF session was not reached.

Sign-off was then started by hand with the recipe's own command, ``signoff
run signoff/adec.toml --record --out build/signoff/adec``, in the same
checkout and build folder, so that run 20 has a sign-off verdict.

Sign-off of run 20, first start
-------------------------------

``signoff run signoff/adec.toml --record --out build/signoff/adec``,
started by hand at 09:33 on run 20's final database. The session ended
while it ran; the items it had finished by then (log lines as printed)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed (162952 of the 330000 cells planned)
    PASS  structure    6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    2 of 2 items passed
    PASS  mutants      2 of 2 items passed (survivors 95 and 108)
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  placement    4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

The clocks, constraints, static drop, ``rtl`` and record items, and the
verdict, were not in when this record was written, so run 20 has no
sign-off verdict here; the own checks after sign-off have not run. The
SRAM paths rest on typical-only views and are estimates.

Later items of the same sign-off run: ``macros``, ``exceptions``,
``constrained``, ``clocks`` (10 of 10) and ``sdc`` pass. ``rtl`` passes 7 of
8 items on the final netlist and fails only on its ``signoff/pending`` row,
which the check asks to remove since nothing fails under it; ``ir`` reads
a static drop of about 1.1% (VSS) and 1.06% (VDD) on the new grid and
likewise fails only on its stale pending row. Both rows are removed.

Hand-off views, traced
----------------------

The full paths of ``s_axis_tdata[6]`` in both sessions of the readback
show two causes. The budget's driving cell (BUFx2) at ``clk`` drives the
clock root buffer, whose input has a rise capacitance range of 1.80 to
2.35 fF in the kit's Liberty. On the netlist the early clock edge, which
setup captures with, sees 1.88 fF and arrives at the port after 6.97 ps
with a 19.9 ps slew. The model gave ``clk`` one capacitance, the net's most
(2.43 fF), so the same edge arrived after 8.91 ps, 1.9 ps later, and every
setup check through the model gained that. The other 1.0 ps came from the
reference register: the flat session picked its own with
``at_mean_arrival``, and in OpenSTA without the database sign-off's helper
counts the SRAM clock pins in the mean, which it leaves out in OpenROAD. It
picked ``dequant.dither.lanes[2].scale.booth.saved_sum[15]`` (349.6 ps
early, 370.7 ps late) where the model's constraints carry
``sweep.coupling.lanes[1].nscale8[0]`` (350.7 and 369.7 ps).

``c51d07e`` fixes both at their cause. The models give every input pin
the least and the most capacitance of its net, as rise and fall ranges
(the least over both edges, which errs early), and ``make views`` fails if
the writer's capacitance differs from the net's most by over 0.001 fF. The
model's SDC names its reference register, and the flat session times the
netlist against that register. The 3.0 ps limit is unchanged. ``make
views`` on run 20's database then passes, and ``make
views-check-selftest`` still fails both broken copies for their reasons
(the late tables in ``adec_FF_early.lib`` read up to 19.47 ps better):

.. list-table::
   :header-rows: 1

   * - model minus netlist, SS
     - before (readback of the first start)
     - after (``c51d07e``)
   * - input setup
     - +3.06 to +3.08 ps
     - -0.08 to -0.05 ps
   * - input hold
     - -1.63 to -1.23 ps
     - -3.20 to -2.81 ps
   * - output late
     - -0.98 to -0.09 ps
     - +0.04 to +0.93 ps
   * - output early
     - +0.00 to +0.92 ps
     - -0.98 to -0.06 ps

At FF the readback reads -1.46 to +0.86 ps. The views stage alone ran
again; it reads only the final database and its SPEF.

Sign-off of run 20
------------------

The sign-off command of the first start, run again by hand on the same
build at ``97e7b1a`` (the flow of ``c490399``; later commits changed
documents and ``signoff/pending`` only), ended::

    SIGNOFF PASS adec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks run after it, against its SPEF, passed: scan flush (16
chains of 1,403 and 1,404 flops), reset X, floorplan figures (row fill
52.6%, SLVT 6.4% of cells), clock tree, pointer loop, unit proofs and both
field-rate runs. ``make ci`` on a fresh clone of ``c51d07e`` with an empty
home passed in 1,588 s.

The whole recipe, ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in
the run's checkout at ``c51d07e``, then ran in one piece on the same build
folder: every flow stage stood by its content stamp, the views were read
back, and sign-off, the views and the own checks ran as the recipe orders
them. Sign-off ended as the hand run had, with the same figures::

    figures: bench_frame_cycles=13708 synth_cells=1.737e+05 die_area_um2=82591 core_area_um2=81967 cell_area_um2=24696 wire_length_um=1.0702e+06 power_mw=97.506 period_ns=1.111 setup_slack_ns=0.043341 hold_slack_ns=0.006591 timed_endpoints=91790 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS adec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds its record (``6135b9c``). The views were then made and read back again
(``views-check: PASS``), and ``make own-checks`` passed: scan flush, reset
X, floorplan figures, clock tree, pointer loop, unit proofs and both
field-rate runs. The recipe took about two hours, one of them in
sign-off and 47 minutes in the own checks.

Sign-off figures of run 20, all corners and both modes (``slack``,
``clocks``, ``electrical``, ``ir``, ``power``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +43.3 ps
     - +276.3 ps
     - +338.3 ps
   * - hold, functional mode
     - +18.6 ps
     - +14.7 ps
     - +6.6 ps
   * - setup, shift mode
     - +5,455.0 ps
     - +5,610.3 ps
     - +5,698.1 ps
   * - port register skew (limit 55.6 ps)
     - 44.1 ps
     - 42.5 ps
     - 42.2 ps
   * - worst slew (limit 320 ps)
     - 286.1 ps
     - 247.1 ps
     - 259.1 ps

The clock slew is 38.7 ps at TT against 60 ps, the static drop 1.10% on
VDD and 1.06% on VSS against 2% (the SRAM powers are the specified
figures, so an estimate), and the workload's power 97.5 mW at TT
(estimate). The worst setup path runs from lane 0's ``post_imag[19]`` into
``post_multiply``'s ``multiply_imag_imag``, the worst hold path at FF from
``sweep.assembly[73]`` to the scan input of ``sweep.assembly[147]``. The own
clock check reads the routed tree at 347.0 to 417.9 ps at SS without
derates, 70.9 ps of skew, and 236.7 to 301.6 ps at FF, 64.9 ps.

Release
-------

``signoff run signoff/adec.toml --release --out build/signoff/release`` ran
once at ``6135b9c`` on the same build folder and ended::

    SIGNOFF PASS adec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What this pass leaves open:

- The scan chains are stitched by placement. Ordering them by clock leaf
  in the tree stage is judged on run 20's placement in
  ``runs/scan_order.rst`` but has not been through a routed run.
- The tree stage's latest sink was 2.9 ps past the 420 ps aim.
- Round 1's touched reroute needs up to three attempts (see below).
- RSZ-0074 had no occasion, so its cause is still not found.

Routed ECO round 1 again, touched nets only
-------------------------------------------

Round 1 was run once more with ``flow/route_round.sh`` at ``c51d07e``
(whose ``flow/reroute.tcl`` is that of ``c490399``) on copies of run 20's
routed database and extraction, at 8 threads in a build folder of its own.
Two earlier tries beside the sign-off runs were stopped by the kernel in
detailed route at 18 GB, for want of memory. The repair was the same as in
run 20 (370 cells, FF hold +10.0 ps on its estimate):

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - stop
   * - 1
     - 3,681
     - DRT-1231 on ``side_info...cpl_rows[13].coord[5]`` pin SE, at 40% of
       the first pass, as in run 20
   * - 2
     - 3,847 (154 around that flop)
     - DRT-1231 on ``transform.lanes[0]...bank0.read_data[18]`` pin SI, in
       a later pass with 260 violations left
   * - 3
     - 3,951 (248 around both flops)
     - 0 violations, 0 antenna violations, detailed route 18.5 minutes,
       peak 29.4 GB

So the touched mode completes round 1 on its third attempt, in about 90
minutes at 8 threads. Run 20's full reroute of the same round took about
60 minutes at 12 threads, 41 of them in detailed route, with a peak of
28.2 GB, about as much memory as the touched attempt. Its database was not
extracted or carried further, and run 20's own round 1 stays the full
reroute.

