Parasitic correlation
=====================

Every stage of the flow repairs setup at SS to about zero, and the next stage
takes most of it back. This record measures what each stage costs, compares
the placement and global-route estimates with the routed extraction, and
derives the wire model and the setup margins that the placement, clock-tree
and global-route stages now use.

The figures come from the reference build of ``fefad01`` (``make extract
FLOW_THREADS=8``, stage logs in ``build/adec/logs``) and from sessions with 4
threads on copies of its databases. The correlation itself is
``make parasitic-correlation CHECK_BUILD=<build folder>``, which runs
``scripts/parasitic_correlation.sh`` on ``5_2_route.odb``, ``5_3_route.spef``
and ``5_1_grt.odb``. The SRAM figures rest on their typical-only models and
are estimates.

Stage costs
-----------

Slack is the worst setup slack at SS in functional mode, from the stage logs
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - worst ps
     - TNS ps
     - what changed
   * - placement, before repair
     - -616.9
     - -44,634
     - placement estimate, ideal clock
   * - placement, after repair and legalization
     - +0.3
     - 0
     - 2,028 cells resized, 142 buffers
   * - clock tree built, ideal clock (own session)
     - -2.6
     - -3.7
     - tree buffers legalized among the cells
   * - clock tree, before repair
     - -153.5
     - -1,383
     - clock propagated
   * - clock tree, after setup repair
     - +0.1
     - 0
     - 120 cells resized, 19 buffers
   * - clock tree, stage end
     - +0.4
     - 0
     - 9,326 hold buffers, legalization
   * - global route, before repair
     - -158.1
     - -12,111
     - global-route estimate
   * - global route, after setup repair
     - +0.01
     - 0
     - 222 cells resized, 50 buffers
   * - global route, stage end
     - -53.4
     - -367.5
     - 1,577 hold buffers, legalization, incremental route
   * - routed extraction (correlation session)
     - -55.0
     - -589.9
     - detailed route, no repair

The three losses have different causes.

Clock. On the placed netlist with the tree built, the ideal clock reads -2.6
ps and the propagated clock -153.5 ps. Over the 200 worst paths with the
propagated clock, the clock took a mean 23.1 ps (spread 21.3 ps). The two
worst are the enables of the lane clock gates (``gate_lanes[0]`` and ``[1]``),
which lose 196 ps because the gate's clock pin is reached at 180 ps and the
registers that launch the enable at about 365 ps. The other 198 paths lost a
mean 21.4 ps and at most 60.6 ps, which is the skew between leaves (arrival
at the registers 301.9 to 429.9 ps at the stage's end).

Wire model. The clock-tree stage ends at +0.4 ps on placement estimates, and
global route reads the same netlist at -158.1 ps. On the tree's 200 worst
paths, a global route of ``4_cts.odb`` in an own session took a mean 37.5 ps
(spread 34.0 ps, worst 196.5 ps, best +44.5 ps), nearly all of it in the data
arrival (+44.4 ps) while the capture clock gained 5.9 ps. The worst path has
a NOR2x1 driving 21.1 fF at 339 ps of slew, a net that the placement estimate
read far lighter. That session read -187.7 ps and -14,670 ps of TNS where
the reference build read -158.1 ps and -12,111 ps on the same database, so
two global routes of one placement differ by about 30 ps at the worst path.

Hold buffers. The tree stage's 9,326 hold buffers cost no setup (+0.1 to
+0.4 ps). At global route, 1,577 hold buffers, legalization and the
incremental route took the design from +0.01 to -53.4 ps. The path that ends
the stage at -53.4 ps holds no hold buffer, so that loss comes from the moved
cells and the new routes.

The detailed route then cost only 1.6 ps at the worst path (-53.4 to -55.0
ps), though the TNS grew from -367.5 to -589.9 ps.

Correlation
-----------

The routed database was read with its extraction at both corners, as the
routed ECO reads it, with the functional SDC and the propagated clock. The
200 worst setup endpoints at SS were then timed again under each estimate of
the same netlist. The placement estimates were made on the routed database
itself. The global-route estimate was made on ``5_1_grt.odb``, whose routes
the detailed router followed and whose cells the detailed route leaves in
place; it reproduces the stage's own final figure (-53.4 ps, TNS -367.5 ps).
Guides read back into the routed database with ``read_guides`` gave routes
far shorter than the router's (+15 ps where the stage read -53.4 ps), so that
method was dropped. Each endpoint's worst path is compared, because a
``-from`` or ``-through`` filter costs a search of its own a path.

.. list-table:: Slack against the extraction, 200 worst paths at SS (extracted -55.0 to +48.6 ps)
   :header-rows: 1

   * - estimate
     - worst ps
     - mean difference ps
     - spread ps
     - range ps
     - from data, from clocks ps
     - paths read better
   * - placement, kit's wire model (clock 51 ohm/um)
     - -8.3
     - +41.6
     - 44.1
     - -32.4 to +130.2
     - +46.7, -5.1
     - 160
   * - placement, clock on M5 as in the tree and route stages
     - +1.1
     - +55.7
     - 53.0
     - -33.5 to +146.8
     - +45.7, +10.1
     - 172
   * - placement, trial model 41 ohm and 0.196 fF per um, clock on M5
     - -86.3
     - +0.5
     - 60.6
     - -118.9 to +115.6
     - -9.5, +10.0
     - 94
   * - placement, the flow's model now: 34 ohm and 0.200 fF per um, clock on M5
     - -55.2
     - +7.0
     - 53.2
     - -82.0 to +113.5
     - -3.0, +10.0
     - 93
   * - global route, the stage's own routes
     - -53.4
     - +1.8
     - 24.9
     - -49.0 to +44.8
     - -0.5, +2.3
     - 111

The global-route estimate agrees with the extraction on average and within
25 ps on most paths. The placement estimate that the tree and route stages
use reads the worst routed paths a mean 55.7 ps too well, nearly all of it
in the data path. That is the loss that each stage's repair has to make up.

Per net, the extraction was compared with the placement estimate's Steiner
length (its capacitance over the kit's 0.173 fF per um). Resistance is given
past the estimate's pin vias, which the estimate adds by itself.

.. list-table:: Extracted wire per um of Steiner tree, nets of 5 um or more
   :header-rows: 1

   * - nets
     - count
     - routed over Steiner
     - C fF/um
     - R ohm/um
     - kit estimate, C and R of extracted
   * - every signal net
     - 40,801
     - 1.05
     - 0.184
     - 41.1
     - 0.940, 0.721
   * - signal nets on the 200 worst paths
     - 604
     - 1.10
     - 0.201
     - 34.2
     - 0.861, 0.892
   * - clock nets
     - 912
     - 0.90
     - 0.145
     - 47.1
     - 0.997, 0.591 (M5: 1.140, 0.589)

By length, signal nets of 50 um or more read 0.183 to 0.187 fF and 28.6 to
34.4 ohm per um, and the short ones carry the via resistance (58.6 ohm per um
from 5 to 20 um). The path nets of 50 um or more (138 of them) are routed
5% on M2, 20% on M3, 27% on M4, 27% on M5, 18% on M6 and 3% on M7, as their
global routes had them, so their resistance lies between that of M3 and M5
with the vias added. The clock nets run on M4 and above with vias at every
sink, so their resistance per um is close to the kit's clock estimate of 51
ohm and well above M5's 19.3 ohm, which the tree and route stages use.

Wire model
----------

Candidate signal models were read on the routed database against the same
200 endpoints in an own session, outside the committed script, with
the kit's clock estimate (51.4 ohm, 0.145 fF per um):

.. list-table::
   :header-rows: 1

   * - R ohm/um, C fF/um
     - worst ps
     - TNS ps
     - mean difference ps
     - spread ps
     - paths read better
   * - 36, 0.184
     - -64.5
     - -994
     - +17.7
     - 45.4
     - 104
   * - 34, 0.190
     - -72.5
     - -1,230
     - +10.7
     - 43.8
     - 101
   * - 34, 0.200 (path nets' fit)
     - -101.7
     - -3,067
     - -6.7
     - 43.9
     - 85
   * - 41, 0.184
     - -89.2
     - -2,640
     - +8.5
     - 50.2
     - 100
   * - 41, 0.196
     - -126.5
     - -5,457
     - -12.9
     - 50.9
     - 83

The extraction read -55.0 ps and -590 ps of TNS. A resistance of 34 ohm per um
gives the smallest spread, and 0.200 fF per um is the lowest capacitance
that does not read the worst routed paths better than they are on average.
``flow/config.tcl`` therefore sets the signal estimate to 0.034 kohm and
0.200 fF per um, and placement, the clock tree and global route load it
after the kit's ``setRC.tcl``. Its per-path spread of 44 ps is what a
per-um model cannot remove: it is the detour and layer choice of single
nets.

The clock estimate is left as it is. The fit gives 47 to 55 ohm and 0.145 fF
per um for the clock nets, nearly the kit's own clock estimate, while the
tree and route stages estimate clock wires on M5 (19.3 ohm), which reads the
clock side of the worst paths a mean 10 ps too well. That setting shapes the
tree itself, so it is recorded here and not changed with this model.

Margins
-------

The margins are set so that global route ends at +25 ps or better at SS
with the tree propagated, and each earlier stage hands on a design whose
worst paths the next estimate does not push far below zero.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - derived from
   * - placement
     - 25 ps
     - the propagated clock's mean loss on the tree's 198 worst register
       paths (21.4 ps) and the tree's legalization (2.9 ps)
   * - clock tree
     - 40 ps
     - the flow's estimate reads the worst routed paths a mean 7.0 ps too
       well (10 ps from the clock on M5) with a spread of 53.2 ps, so 40 ps
       covers the mean and keeps about three in four of them above zero at
       global route if the errors spread normally
   * - global route
     - 80 ps
     - the +25 ps target and the 53.4 ps lost after this repair to the hold
       buffers, legalization and incremental route

With global route at +25 ps, the routed extraction follows the global-route
estimate within a mean 1.8 ps and a spread of 24.9 ps, so the routed ECO is
left the last few picoseconds on a few paths. No margin covers the two lane
clock-gate enables, which lose 196 ps to the propagated clock; those are the
tree's to mend, and the tree stage's repair has mended them so far.

Placement trials
----------------

``flow/place.tcl`` ran on a copy of the reference ``3_1_global.odb`` in an
own build folder with a copy of its Liberty files, with ``FLOW_THREADS=4``
unless the row says otherwise. Slack is the stage's own report after
legalization, on the stage's own wire model, so rows with different models
are not on one scale: on the data side of the routed paths, the kit's model
reads a mean 46.7 ps too well and the fitted one 3.0 ps too poorly.

.. list-table::
   :header-rows: 1

   * - placement run
     - before repair ps
     - after repair ps
     - stage end ps (TNS)
     - area um2
     - SLVT
     - wall time
   * - reference, kit's model, no margin (8 threads)
     - -616.9
     - +1.4
     - +0.3 (0)
     - 35,469
     - 5.6%
     - 7 min
   * - kit's model, 25 ps margin
     - -616.9
     - +25.3
     - +22.5 (0)
     - 35,475
     - 5.5%
     - 9.3 min
   * - 34 ohm, 0.200 fF, 25 ps margin (3 threads)
     - -706.6
     - -10.8
     - -16.1 (-37.7)
     - 35,570
     - 6.3%
     - 12.3 min
   * - 41 ohm, 0.196 fF, 25 ps margin
     - -714.8
     - -144.6
     - -153.3 (-10,029)
     - 35,572
     - 6.0%
     - 14.6 min

With the fitted model, the repair ends 36 ps short of its margin, on the
exponent read (``exponent.read_data``), the lane multipliers and the
unpacker, which are the paths that the extraction also puts first. The
heavier 41 ohm model leaves placement 150 ps short and was dropped. The
margin alone costs little with the kit's model, but that model reads the
routed paths too well, which is the loss this record started from.

Open
----

- The margins at the clock tree and global route were derived from the
  reference build and not run. A repair to 80 ps at global route works on
  far more endpoints than the repair to zero did (about 6 minutes at 8
  threads), so its time and area are unknown.
- Placement with the fitted model stops 36 ps short of its 25 ps margin, so
  the clock tree starts about 16 ps below zero on the new model. A stronger
  repair at placement (more passes, or the last-gasp step) was not tried.
- The two lane clock-gate enables lose 196 ps to the propagated clock at
  every build. The margins leave them to the tree.
- The tree and route stages estimate clock wires on M5 (19.3 ohm per um),
  while the routed clock nets read 47 to 55 ohm per um. Moving them to the
  fitted clock value changes how the tree is built and was left to the tree's
  own work.
- The paths are compared by endpoint. Between 92 and 113 of the 200 worst
  paths start at another register under the placement estimates (39 under
  the global-route estimate), so a few differences mix two paths.
- Two global routes of the same database read -158.1 and -187.7 ps. That
  noise lies under every global-route figure here.
- The correlation was run once, on this reference build. It is not part of
  the own checks, and ``make parasitic-correlation`` was seen to fail on a
  build folder without ``5_3_route.spef``.
