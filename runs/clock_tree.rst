Clock tree trials
=================

Run 9's own clock-tree check read 558 ps of insertion and 130.3 ps of skew at
SS against 444 and 111 ps, and sign-off's port skew was 64.8 ps against 55.6 ps
on 22 of 146 port registers. These trials rebuilt only the clock tree on run
9's placed database (``3_place.odb``), with 4 threads, and stopped before
timing repair. The figures are the rising arrival at every flop and SRAM clock
pin at SS, from placement parasitics with clock wires estimated on M5 and the
SDC's derates removed, so they are estimates of the same kind as the stage's
own reports. Port registers are the registers one combinational cone from a
data port, scan ports left out (115 of them).

Cause
-----

The stock tree put the core gate's 15,477 registers 8 to 9 buffer levels
below the gate, with BUFx12 LVT levels of 31 to 40 ps each, so the core
branch alone took 345 ps after the gate. The two buffers that the wire
repair added between the clock pin and the tree's root took another 60 ps,
because the root buffer stands at the middle of its sinks, about 140 um from
the pin. The 1,634 registers outside every gate shared one net, whose tree
spread 114 ps across the west and south edges, and they arrived 41 ps before
the gated branches on average. Those are the port registers.

Trials
------

Each row adds to the kept rows above it unless it says otherwise. Columns give the
latest arrival over flops and SRAMs and the spread from the earliest.

.. list-table::
   :header-rows: 1

   * - trial
     - latest, ps
     - spread, ps
     - result
   * - stock tree, as in run 9
     - 554.2
     - 125.3
     - free registers 428.9 to 488.2 ps
   * - unit gates at the centroid of their registers
     - 550.8
     - 119.8
     - kept, little change alone
   * - ``set_max_fanout 24`` for the tree builder
     - 557.8
     - 126.7
     - dropped
   * - ``-balance_levels``
     - 550.8
     - 119.8
     - no change, dropped
   * - BUFx16f LVT, clusters of 30 within 80 um, a buffer every 70 um
     - 491.6
     - 179.2
     - kept, core branch 265 ps after the gate, free registers early
   * - BUFx24 LVT in place of BUFx16f
     - (median 473)
     - n/a
     - slower, stopped
   * - free registers on a buffer of their own at the core gate
     - 480.6
     - 133.7
     - kept, their own tree still spread 114 ps
   * - buffer at the clock pin before the tree is built
     - n/a
     - n/a
     - the tree builder then found only the free registers' net, dropped
   * - buffer at the clock pin after the tree is built
     - 481.6
     - 133.7
     - no gain on this placement, kept for a fixed start (see below)
   * - delay buffers on leaf nets more than 15 ps early
     - 481.6
     - 85.8
     - kept, flops 395.7 to 464.9 ps
   * - SLVT x16 buffers, with a first form of sink moving
     - 480.6
     - 136.6
     - SLVT kept, median 366 ps against 410 ps
   * - free registers split into a northwest and a southwest group, no balancing
     - 437.2
     - 99.7
     - kept, every port register within 19.3 ps of the mean
   * - late sinks moved onto earlier nets of their branch
     - 527.6
     - 173.7
     - dropped, many moves onto one upper net slowed its subtree
   * - late SRAM pins only moved onto earlier nets
     - 524.6
     - 174.3
     - dropped, a 250 um wire cost far more than its linear estimate
   * - SRAM buffer at the leaf buffer, delay balancing only
     - 457.7
     - 107.3
     - the overlap SRAM's own wire ran 90 um
   * - SRAM buffer halfway to the nearest leaf buffer, buffer at the pin
     - 433.0
     - 85.6
     - the flow's tree, on run 9's placement
   * - the same flow on the new netlist's placement
     - 424.3
     - 64.4
     - port registers within 29.0 ps of the mean

Branches before and after
-------------------------

Arrival at SS in ps, estimated as above. Before is the stock tree on run 9's
placement. After is the flow's tree on the placement of the netlist that
synthesis now gives (with ``-nofsm`` and the registered exponent offset).
Gate rows give the arrival at the gate's clock pin.

.. list-table::
   :header-rows: 1

   * - branch
     - before
     - after
   * - core gate, clock pin
     - 157.7
     - 144.4
   * - window gate, clock pin
     - 288.3
     - 181.7
   * - free registers (root)
     - 428.9 to 488.2
     - 377.5 to 424.3
   * - core gate, 15,477 registers
     - 474.8 to 551.5
     - 359.9 to 402.8
   * - bit allocator gate
     - 513.4 to 531.3
     - 383.4 to 413.5
   * - lane 0 gate
     - 477.1 to 499.9
     - 363.9 to 395.4
   * - lane 1 gate
     - 481.1 to 531.3
     - 360.6 to 410.0
   * - window gate
     - 493.6 to 554.2
     - 360.3 to 406.2
   * - SRAM clock pins (12)
     - 498.7 to 549.7
     - 365.3 to 408.8
   * - every flop and SRAM pin
     - 428.9 to 554.2 (125.3)
     - 359.9 to 424.3 (64.4)
   * - port registers (115)
     - 429.1 to 516.2
     - 378.2 to 406.2
   * - port registers, farthest from the flop mean
     - 71.4 (``reset``)
     - 29.0

The pin buffer matters on other placements. On the placement of an earlier
trial netlist the wire repair put its first buffer about 50 um from the pin,
and the core gate's clock pin came 35 ps later (169.8 ps) than on run 9's
placement. With the buffer at the pin it came at 144.4 ps.

Routed tree
-----------

Run 10 built this tree in ``make signoff`` from a clean checkout, with the
same figures at the tree stage as the last trial. On its detailed routing
(``5_2_route.odb``, before the ECO) with the parasitics that
``flow/extract.tcl`` wrote, the own clock-tree check (``make clock-tree``)
read the following. The port registers come from the branch report above,
on the same database and parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, flops and SRAMs
     - 340.8 to 404.2 ps
     - 233.9 to 292.8 ps
     - 444 ps
   * - skew
     - 63.4 ps
     - 58.9 ps
     - 111 ps
   * - port registers, farthest from the flop mean
     - 33.8 ps
     - not read
     - 55.6 ps
   * - worst clock slew at a sink
     - 67.2 ps
     - 60.2 ps
     - reported

Routing took 20 ps off the estimate of the tree stage, since the trunks run
on M5 to M7. The tree stage's own estimate with the platform's clock wire
(51 ohm/um, which ``make clock-tree CHECK_CLOCK_DB=4_cts.odb`` uses for want
of parasitics) reads 418.3 to 561.1 ps, so that figure does not stand for the
routed tree.

Not done
--------

The final tree, after the ECO, is judged by sign-off and the own checks of
run 10. Timing repair ran after the tree only in the last trials. On the new
netlist's placement it took setup at SS from -210.3 ps to +0.2 ps, and hold
to 12 ps or more at both corners with the shift paths included.
