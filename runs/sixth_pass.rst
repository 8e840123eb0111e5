Sixth layout pass
=================

Release 1.0 met setup, hold and the clock limits only through its closing
ECO, which added 29 clock buffers after routing, moved tree buffers off
unstrapped rails and repaired setup in three rounds. This pass goes after
the causes. Three runs decided it, each with an empty build folder. None ran
past detailed routing, so no figure here is sign-off's except the static
drop, which ``signoff run --only ir`` read on routed databases. The SRAM
figures rest on typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it judges
   * - 16
     - ``fefad01`` (release 1.0's flow and RTL)
     - reference, ``make extract FLOW_THREADS=8``: synthesis to the routed
       extraction
   * - 17
     - ``71c72b8``
     - power grid, clock tree, RTL redundancy removal and setup fixes
       (twiddle digits, exponent read, pointer pick, select copies):
       ``make extract FLOW_THREADS=8`` after synthesis at 12 threads
   * - 18
     - ``ba62c2d``
     - run 17 with the side information read a cycle ahead, the fitted wire
       model and the stage margins: synthesis to global route, the stage
       scripts run by hand at 6 threads after ``make synth``

Static drop
-----------

The rows stop at the SRAM halo, which is eight rows deep, so the last rail
below or above each SRAM lies on the halo's edge, and the core straps, cut
at that edge, held no via on it. The power-grid stage now measures how far
every rail point lies from its nearest strap via. On release 1.0's grid it
stops::

    pdn: rail at y 82.080 lies 21.60 um from its nearest strap via, from x 92.640 (row ROW_301_1)
    pdn: rail at y 144.720 lies 21.90 um from its nearest strap via, from x 0.540 (row ROW_533_1)
    pdn: rail at y 45.360 lies 16.20 um from its nearest strap via, from x 227.640 (row ROW_165_2)
    pdn: farthest rail point 21.90 um from a strap via, 2191 rows

With 1.89 um of strap clearance above and below each SRAM (2.16 um at its
sides) the farthest rail point lies 5.45 um from a via, against the limit
of 8.1 um, and the closing ECO's step that moved clock buffers between
rails is gone.

``signoff run --only ir`` cannot judge a placed database (its extraction
finds no routed net) nor a routed one before the final stage's
``global_connect`` (the repair buffers have no supply net), so the drop was
read on a copy of each routed database after ``global_connect``.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst VSS point
   * - 15 (release 1.0, final)
     - 0.96%
     - 2.07%
     - ``clkbuf_6_32__f_clk_core`` (164.2, 45.4)
   * - 16 (routed, before ECO)
     - 1.06%
     - 2.20%
     - ``clkbuf_6_32__f_clk_core`` (164.2, 45.4)
   * - 17
     - not read
     - not read
     - the detailed route did not finish

Clock tree
----------

``runs/clock_tree_limits.rst`` gives the causes and the trials. On run 17's
own placement the tree builds as follows (SS, without derates, from the
stage's branch report):

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
     - aim
   * - arrival at flops and SRAM clock pins
     - 338.7 to 411.5 ps
     - 321.9 to 377.4 ps
     - 420 ps at most
   * - skew
     - 72.8 ps
     - 55.6 ps
     - 95 ps at most
   * - port register farthest from the mean
     - 21.9 ps
     - 15.4 ps
     - 45 ps at most
   * - worst sink slew, SS
     - not reported
     - 40.0 ps, none over 55 ps
     - 50 ps at TT
   * - hold buffers at the tree stage, at global route
     - 9,326, 1,577
     - 7,530, 921
     -

With derates, the stage's log reads ``cts: SS clock arrival at registers
288.5 to 395.4 ps, skew 106.9 ps`` for run 17, against 301.9 to 429.9 ps
and 127.9 ps for run 16.

Setup through the stages
------------------------

Worst setup slack at SS, in ps (TNS in brackets where it was logged):

.. list-table::
   :header-rows: 1

   * - stage
     - run 16
     - run 17
     - run 18
   * - cells after synthesis
     - 177,887
     - 172,685
     - 173,705
   * - placement, after repair
     - +0.3
     - -37.7 (-349.3)
     - +13.3
   * - pointer loop at placement
     - +48.5
     - +121.1
     - +109.3
   * - clock tree, before repair
     - -153.5 (-1,382.7)
     - -62.6 (-1,679.4)
     - -195.2 (-1,614.9)
   * - clock tree, end
     - +0.4
     - +1.8
     - +17.7
   * - global route, before repair
     - -158.1 (-12,111.2)
     - -66.5 (-3,748.4)
     - +13.1 (0)
   * - global route, end
     - -53.4 (-367.5)
     - -5.8 (-20.4)
     - +15.7 (0)
   * - FF hold at global route, end
     - -29.3 (-2,632.9)
     - +1.4
     - +1.5
   * - routed
     - 0 router violations
     - out of memory at 80% of the first pass
     - not run

Run 17's placement missed on ``sweep.si_read_set[0]`` to
``side_info.cplco[1]`` (-37.7 ps): 24 levels of logic and three repeaters
between the sweep and the side-information store. Run 18 moves that lookup
a cycle ahead (``runs/side_info_read.rst``). Run 17's global route ended on
the side-information bands, on ``bit_alloc.slot`` to the exponent unit's
column select and on a lane's twiddle digit register, all within 6 ps.

Run 18's tree stage read -195.2 ps before its repair, against -62.6 ps in
run 17; the log does not name the path, and the repair ended the stage at
+17.7 ps. At global route the estimate read +13.1 ps before repair, the
setup repair reached +41.6 ps, and the 1,046 hold buffers, legalization and
incremental route that followed took the stage to +15.7 ps, short of the
25 ps aimed at. The worst paths now run from the side information's own band
register ``side_info.read_cpl_band[4]`` into ``cplco``, the path that
``runs/side_info_read.rst`` names as the next to shorten (band and buffer
selects registered one-hot).

Run 18 also carries the wire model fitted to run 16's extraction and the
stage margins of ``runs/parasitic_correlation.rst``: 25 ps at placement,
40 ps at the tree stage and 40 ps at global route. That record derived 80 ps
for global route from run 16, whose global route lost 53.4 ps after its
repair. Run 17, with the rebuilt tree and 921 hold buffers, lost 6.0 ps
there (+0.24 ps after its setup repair, -5.8 ps at the stage's end), so the
margin is 40 ps.

Detailed route of run 17
------------------------

Run 16's detailed route took 60 minutes at 8 threads, peaked at 23.0 GB and
ended with 0 violations; its first pass went from 41,904 violations at 10%
to 12,146 at 90%. Run 17's began at 32.7 GB, and its first pass counted 0
violations at 10%, 10,601 at 30%, 19,287 at 50% and 27,653 at 80%, while
its memory grew to 42.3 GB, when the kernel's out-of-memory killer ended it
39 minutes in (run 18's tree stage, about 6 GB, ran beside it)::

    Completing 80% with 27653 violations.
    elapsed time = 00:39:05, memory = 42300.54 (MB).
    Killed

Two changes reach the router between runs 16 and 17: double width and
spacing on the 155 clock nets above the leaves, and core straps one row
into each SRAM halo. A detailed route of run 17's global-route
database with the rule taken off every net, at 4 threads, counted its
first pass as run 16 did, not as run 17 did:

.. list-table::
   :header-rows: 1

   * - first pass
     - run 16 (8 threads)
     - run 17 (8 threads)
     - run 17 without the rule (4 threads)
   * - 10%
     - 0, 12.1 GB
     - 0, 22.0 GB
     - 0, 20.7 GB
   * - 20%
     - 6,561, 17.3 GB
     - 9,439, 32.7 GB
     - 6,553, 31.4 GB
   * - 30%
     - 7,513, 17.4 GB
     - 10,601, 32.8 GB
     - 7,443, 31.4 GB
   * - 40%
     - 7,513, 17.5 GB
     - 10,601, 33.1 GB
     - 7,443, 31.6 GB

So the rule adds about 40% to the violations the router has to mend, but
the memory, about 1.8 times run 16's at the same point and the same with
or without the rule and at half the threads, comes from elsewhere. Its
cause is not found; the strap change near the SRAM pins and the new tree's
buffers are the next suspects. The trial was stopped at 40% of its first
pass, before the session ended, so whether it routes clean is not known.

What was not run
----------------

No run reached the routed ECO, the final stage, the GDS or a full
sign-off, so release 1.0 (run 15) remains the run of record. The routed ECO
rounds now reroute only the nets they touch, which no run has exercised yet.
