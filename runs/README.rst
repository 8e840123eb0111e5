Runs
====

Each row is one run of the flow that decided something. Slack is at SS with
the functional constraints, 5% derates (10% on the SRAMs), 33 ps setup
uncertainty and an ideal clock before the tree. Run 8's and run 9's slack and hold are
sign-off's, on the extracted layout with the propagated clock. Run 10's, 11's, 13's and 15's are
sign-off's as well, and so are run 20's, run 34's and run 36's. Figures that involve the SRAMs
rest on their typical-only models and are estimates. ``cells`` is the
synthesized count; ``logic`` excludes buffers and ties as the sign-off size
check counts them (ceiling 330,000; it was 156,000 until run 9).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells (logic)
     - cell area um2
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - record
   * - 1
     - synthesis
     - 189,767
     - 23,087
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``first_synthesis.rst``
   * - 2
     - placement
     - 175,073 (163,020)
     - 21,201
     - -415
     - not kept
     - not run
     - not run
     - not run
     - ``first_placement.rst``
   * - 3
     - placement
     - 167,883 (156,305)
     - 20,542
     - -12.6
     - -89.9
     - not run
     - not run
     - not run
     - ``first_placement.rst``

   * - 4
     - placement
     - 170,138 (159,000)
     - 20,978
     - -4.3
     - -34.4
     - not run
     - not run
     - not run
     - ``first_placement.rst``

   * - 5
     - placement
     - 148,011 (passes the size check)
     - 19,210
     - -2.4
     - -8.8
     - not run
     - not run
     - not run
     - ``layout_pass.rst``
   * - 6
     - clock tree (stopped)
     - 147,873
     - 19,207
     - -5.1
     - -24.5
     - -217 before repair
     - not run
     - not run
     - ``layout_pass.rst``
   * - 7
     - clock tree (stopped)
     - 171,047 (160,080)
     - 21,059
     - -31.0
     - -309.3
     - -89 before repair
     - not run
     - not run
     - ``layout_pass.rst``
   * - 8
     - GDS and sign-off
     - 171,047 (160,080)
     - 21,059
     - -31.2 (placed -11.8)
     - -146 (placed -38.5)
     - -42.3 SS, -19.8 FF
     - 0
     - 0
     - ``layout_pass.rst``

   * - 9
     - GDS, views and sign-off from a clean checkout
     - 171,047 (160,080)
     - 21,059
     - -5.6 (placed -15.1)
     - -11.0 (placed -125.7)
     - +2.7
     - 0
     - 0
     - ``closure_pass.rst``
   * - 9a to 9q
     - clock tree only, 16 trials from run 9's placement and one from the
       new netlist's
     - as run 9, last 171,135
     - as run 9
     - +0.8 after the tree's repair, last trial
     - n/a
     - n/a
     - n/a
     - n/a
     - ``clock_tree.rst``
   * - 10
     - GDS, views and sign-off from a clean checkout, ECO rounds routing
       every net
     - 171,135 (160,066)
     - 21,049
     - -10.4 (sign-off; -33.0 before the ECO, placed -0.6)
     - -14.7 (sign-off)
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - ``third_pass.rst``
   * - 11
     - closing ECO, GDS, views and sign-off from a clean checkout
     - 171,135 (160,066)
     - 21,049
     - +15.3 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - 0
     - 0
     - ``third_pass.rst``
   * - 12
     - rebuild from synthesis of the field-rate RTL, to GDS and views;
       sign-off stopped for lack of memory
     - 177,887 (logic not counted)
     - not counted
     - -13.5 (final stage, SS)
     - -17.7
     - -11.4 (final stage, FF)
     - 0
     - 0
     - ``fourth_pass.rst``
   * - 13
     - run 12 redone from its closing ECO (touched reroute retried), GDS,
       views and full sign-off: SIGNOFF FAIL (ir, slack, clocks; rtl open)
     - 177,879 (166,660)
     - 25,014
     - -3.8 (sign-off)
     - -4.9
     - -27.1 (sign-off, FF)
     - 0
     - 0
     - ``fourth_pass.rst``
   * - 14
     - run 13 from its closing ECO with BUFx16f sink buffers and a second
       closing round, to the final stage only
     - 177,879 (166,660)
     - not kept
     - -16.0 (final stage, SS)
     - -42.7
     - +8.7 (final stage, FF)
     - 0
     - 0
     - ``fourth_pass.rst``
   * - 15
     - release 1.0: run 14 from its closing ECO with clustered sink buffers
       and three closing rounds, GDS, views and full sign-off: SIGNOFF FAIL
       (ir; rtl open)
     - 177,880 (166,660)
     - 25,022
     - +6.8 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - ``fifth_pass.rst``
   * - 16
     - release 1.0's commit ``fefad01`` from an empty build folder, to the
       routed extraction; static drop read on the routed database
     - 177,887
     - not kept
     - -53.4 (global route)
     - -367.5
     - -29.3 (global route, FF)
     - 0
     - 0
     - ``sixth_pass.rst``
   * - 17
     - power grid, rebuilt tree and RTL setup fixes (``71c72b8``), to the
       routed extraction
     - 172,685
     - not kept
     - -5.8 (global route)
     - -20.4
     - +1.4 (global route, FF)
     - 0
     - not finished
     - ``sixth_pass.rst``
   * - 18
     - run 17 with the side information read a cycle ahead, the fitted wire
       model and stage margins (``ba62c2d``), to global route
     - 173,705
     - not kept
     - +15.7 (global route)
     - 0
     - +1.5 (global route, FF)
     - 0
     - not run
     - ``sixth_pass.rst``
   * - 19
     - detailed router memory: three trials on the global routes of runs
       16 and 18 (``8f248b3``), each stopped after its reading
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``seventh_pass.rst``
   * - 20
     - run of record for release 1.1: ``make signoff FLOW_THREADS=12`` on a
       clean checkout with an empty build folder, clock tree without the
       rule (``370ec19`` on), first routed ECO rerouting in full, views
       and sign-off at ``c51d07e``; SIGNOFF PASS
     - 173,697 (162,952)
     - 24,696
     - +43.3
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - ``seventh_pass.rst``
   * - 21
     - tree stage and global route on run 20's placement, scan chains
       restitched in clock tree order (``flow/scan_order.tcl``); hold
       buffers 2,878 at the tree stage and 3,293 after global route,
       against 8,514 and 9,787
     - 173,697
     - not kept
     - +26.1 (global route)
     - 0
     - -2.0 (global route, FF)
     - 0
     - not run
     - ``scan_order.rst``
   * - 22
     - routed ECO round 1 on run 20's routed database with power recovery
       by sizing and every net routed again, 70.0 min at 6 threads, 27.1 GB;
       the sizing lost 63 ps of setup against its estimate and was taken out
     - 173,697
     - not kept
     - -38.0 (routed extraction)
     - -560.3
     - -13.4 (FF)
     - 0
     - 0
     - ``flow_budget.rst``
   * - 23
     - recovery trial on run 20's final database: sizing (an estimate), then
       10,529 or 6,970 cells moved to a slower Vt; leakage at SS 2.84 to
       2.36 mW by Vt alone
     - 173,697
     - 24,696 (Vt alone), 24,658 (with sizing)
     - +20.6 (Vt alone, estimate)
     - 0
     - +6.6 (FF)
     - n/a
     - not run
     - ``flow_budget.rst``
   * - 24
     - routed ECO round 1 as the flow now runs it, every net routed again,
       58.4 min at 6 threads, 27.0 GB, 0 violations; one FF hold miss left,
       round 2 stopped at its reroute
     - 173,697
     - not kept
     - +43.3 (routed extraction)
     - 0
     - -3.7 (FF)
     - 0
     - 0
     - ``flow_budget.rst``
   * - 25
     - routed ECO round 2 on run 20's clean routed database: Vt recovery
       without routing in 9.1 min at 4 threads, then extracted
     - 173,697
     - 24,696
     - +20.6 (routed extraction)
     - 0
     - +6.6 (FF)
     - n/a
     - wires unchanged, not run
     - ``flow_budget.rst``
   * - 26
     - SRAM clock gates (``2983afb``), synthesis to the tree stage; the gates
       first hung where the SRAM buffers had been, SRAMs 20 to 85 ps late and
       4,916 hold buffers, then one level higher: 3,360
     - 173,380
     - not kept
     - +39.7 (tree stage)
     - 0
     - +6.0 (FF, tree stage)
     - n/a
     - not run
     - ``clock_gating.rst``
   * - 27
     - SRAM and bank clock gates (``cd5bd82``), synthesis to global route;
       latest flop 458.3 ps at the tree stage; power estimate 73.93 mW at TT
       against 99.72 mW on run 20's global route
     - 173,010
     - not kept
     - +38.5 (global route)
     - 0
     - -0.7 (FF, global route)
     - 0
     - not run
     - ``clock_gating.rst``
   * - 28
     - tree stage and global route on run 27's placement, late leaves fed from
       higher up (a tap takes three chains): latest flop 437.7 ps, 4,090 hold
       buffers after global route
     - 173,010
     - not kept
     - +36.9 (global route)
     - 0
     - -0.5 (FF, global route)
     - 0
     - not run
     - ``clock_gating.rst``
   * - 29
     - tree stage on run 27's placement, gates of late SRAMs moved a level up;
       the latest flop moved to 466.6 ps, stopped and taken back
     - 173,010
     - not kept
     - not reached
     -
     -
     - n/a
     - not run
     - ``clock_gating.rst``
   * - 30
     - as run 28, a tap takes four chains: latest flop 423.9 ps, spread 72.6
       ps at the tree stage, 3,908 hold buffers after global route
     - 173,010
     - not kept
     - +37.8 (global route)
     - 0
     - -3.6 (FF, global route)
     - 0
     - see ``clock_gating.rst``
     - ``clock_gating.rst``
   * - 31
     - as run 30 with hold margins of 6 ps in place of 12 at the tree stage
       and global route: 2,353 hold buffers at the tree stage
     - 173,010
     - not kept
     - see ``clock_gating.rst``
     -
     -
     - 
     - not run
     - ``clock_gating.rst``
   * - 32
     - run 30's global route through detailed route, both routed ECO rounds
       and the final stage at 10 threads, stage scripts run outside
       ``make``; one routed round with the clock wires kept, Vt recovery in
       round 2; 4,124 hold buffers
     - 173,010
     - 24,281
     - +25.7 (flow's final extraction)
     - 0
     - +9.4 (FF, flow's final extraction)
     - n/a
     - 0 (router)
     - ``clock_gating.rst``
   * - 33
     - ``make signoff`` on ``5713c09``, stopped in global route for the
       mended RTL; its tree stage repeated run 31's figures
     - 173,010
     - not kept
     - +39.8 (tree stage)
     - 0
     - +3.9 (FF, tree stage)
     - not run
     - not run
     - ``port_mends.rst``
   * - 34
     - ``make signoff`` on ``df6cc2a`` in one piece, 271.6 min; sign-off 26
       passed, ``electrical`` failed (1 slew pin 4 ps over), own clock-tree
       check missed (overlap SRAM 462.7 ps); 3,132 hold buffers
     - 172,993 (162,226)
     - 24,149
     - +54.1
     - 0
     - +2.3 (FF)
     - 0
     - 0 (router and sign-off)
     - ``port_mends.rst``
   * - 35
     - three tree-stage trials on run 34's placement for the overlap SRAM's
       clock; best 463.5 ps at the tree stage against 486.4
     - 172,993
     - not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - ``port_mends.rst``
   * - 36
     - ``make signoff`` on ``0865a16``, overlap SRAM turned (``R180``),
       routed ECO margins 20% and 14 ps; SIGNOFF PASS (27 passed), own checks
       pass; 4,711 hold buffers
     - 172,993 (162,226)
     - 24,245
     - +47.2
     - 0
     - +7.3 (FF)
     - 0
     - 0 (router and sign-off)
     - ``port_mends.rst``
