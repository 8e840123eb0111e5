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
     - ``8f248b3``, then ``370ec19`` from the clock tree on and ``82e210a``
       for the closing ECO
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
