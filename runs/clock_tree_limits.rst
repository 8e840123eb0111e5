Clock tree limits
=================

These trials rebuilt only the clock tree, on the placed database of the
current netlist (``3_place.odb`` of the flow at ``fefad01``, 177,887 cells
after synthesis), with 4 threads and ``flow/cts.tcl`` run as the flow runs
it. They stop at the tree stage's own repair and were not routed. Unless a
line says otherwise, figures are the rising arrival at SS from placement
parasitics with clock wires estimated on M4 (horizontal) and M5 (vertical)
and the SDC's derates removed, read on each trial's ``4_cts.odb`` by the own
clock-tree check and the branch report of ``flow/clock_balance.tcl``.

Cause
-----

The tree of release 1.0, rebuilt unchanged on this placement, gave the same
figures as the last full run. Its log read::

    cts: SS clock arrival at registers 301.9 to 429.9 ps, skew 127.9 ps
    cts: balanced: gate_lanes\[0\].gate.gate          1681 sinks,  338.7 to  411.5 ps, mean  361.7 ps, spread   72.8 ps
    [INFO RSZ-0032] Inserted 9326 hold buffers.

The first line carries the derates (5% late on the latest, 5% early on the
earliest arrival). Without them, and on the M4 and M5 estimate, the own
check reads 414.5 ps of insertion and 72.2 ps of skew. Three faults made the
spread and the slew.

- The tree builder measures its cluster diameter in units of the shorter
  side of each branch's sink box. In the south arm its clusters of 30 sinks
  within 80 um reached 79 um from their buffer, and 197 sinks lay more than
  30 um from theirs. One window flop hung on an upper net 125 um from its
  driver, at 141.7 ps of slew.
- The leaf balancing counted every net with flops on it as a leaf. Lane 0
  flops that hung on upper nets made their nets look early, and the delay
  buffers put ahead of those nets delayed the whole subtree below, which
  took some lane 0 leaves to 411.5 ps.
- The tree builder's three delay buffers ahead of both lane gates were
  counted before the SRAMs were hung on and before any balancing.

Changes
-------

The tree is now estimated on M4 and M5 instead of M5, gets a slew target of
55 ps at SS and a load of at most 45 fF on each buffer, clusters 24 sinks
within 50 um, and has no delay buffers of the tree builder's own. Every leaf
net with a sink more than 30 um from its buffer is split into groups on the
same parent net, and flops on upper nets get buffers of their own. Each SRAM
is clocked by an x24 at its pin. The flow balances the gate branches ahead
of their clock pins first and the leaves after. The derivation is in the
plan, section "Clocking and reset".

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - the above with the tree on M4 alone, first form of gate balancing
     - gate balancing read its arrivals after editing the root net, which had
       no parasitics then, and put 4 buffers where 2 were due. Lane 1 reached
       460 ps. The SRAM buffers halfway along their wire gave 72.5 ps of slew
       at the lane banks
   * - 2
     - M4 and M5, x24 at the SRAM pin, branch arrivals read before any edit,
       a branch never delayed past the latest sink, dummy loads not counted as
       buffers
     - 413.4 ps, 51.3 ps of skew, 40.2 ps of slew at SS
   * - 3
     - split groups on the parent of the nearest leaf instead of their own
     - lane 1's latest flop 25 ps later (423.1 ps at the build), stopped
   * - 4
     - trial 2 with the reports corrected, the flow as committed
     - same tree as trial 2

Before and after
----------------

Before is release 1.0's ``flow/cts.tcl``, after is trial 4, both on the same
placement and read the same way. Gate rows give the arrival at the gate's
clock pin.

.. list-table::
   :header-rows: 1

   * - branch
     - before, ps
     - after, ps
   * - core gate, clock pin
     - 140.2
     - 144.2
   * - window gate, clock pin
     - 187.9
     - 164.7
   * - lane 0 gate, clock pin
     - 201.4
     - 212.7
   * - lane 1 gate, clock pin
     - 202.5
     - 158.8
   * - bit allocator gate, clock pin
     - 267.4
     - 256.5
   * - free registers, northwest (1,542)
     - 365.0 to 410.1
     - 363.1 to 395.8
   * - free registers, southwest (92)
     - 371.6 to 388.1
     - 367.7 to 384.1
   * - core gate (15,797)
     - 353.7 to 397.8
     - 362.3 to 403.7
   * - bit allocator gate (601)
     - 382.7 to 396.0
     - 365.8 to 384.6
   * - lane 0 gate (1,681)
     - 342.3 to 414.5
     - 363.7 to 387.3
   * - lane 1 gate (1,238)
     - 352.9 to 396.4
     - 362.1 to 398.6
   * - window gate (1,224)
     - 353.9 to 412.1
     - 363.7 to 383.3
   * - SRAM clock pins (12)
     - 368.1 to 410.4
     - 366.0 to 413.4
   * - every flop and SRAM pin
     - 342.3 to 414.5 (72.2)
     - 362.1 to 413.4 (51.3)
   * - port registers (115), farthest from the flop mean
     - 21.9
     - 15.1

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - goal
   * - insertion, SS
     - 414.5 ps
     - 413.4 ps
     - 420 ps
   * - skew, SS
     - 72.2 ps
     - 51.3 ps
     - 95 ps
   * - skew, FF
     - 72.3 ps
     - 60.6 ps
     - 95 ps
   * - worst clock slew at a sink, SS
     - 141.7 ps
     - 40.2 ps
     - 55 ps
   * - worst clock slew at a sink, TT
     - 135.3 ps
     - 32.1 ps (30.1 ps at a flop)
     - 50 ps
   * - sinks more than 30 um from their buffer
     - 197 (farthest 125.4 um)
     - 20 (farthest 43.1 um)
     - none that needs a buffer after routing
   * - clock arrival with derates, flow log, SS
     - 301.9 to 429.9 ps
     - 324.1 to 434.1 ps
     - n/a
   * - tree buffers (tree builder's and the flow's)
     - 937
     - 1,516
     - n/a
   * - hold buffers
     - 9,326
     - 9,590
     - n/a
   * - setup at SS before the repair, after it
     - -153.5 ps, +0.4 ps
     - -209.1 ps, +0.4 ps
     - n/a

The 20 sinks past 30 um belong to split groups whose buffer the legalizer
moved. Their slew is at most 21 ps at SS. Most of the 579 added tree
buffers are leaf delay buffers (383 against 51): the lane 1 and window gates
could take no delay without moving their latest sink past the core's, so
their early leaves were delayed one by one. The after tree's log read::

    cts: 24 leaf nets split and 2 nets with sinks beside buffers, 57 leaf buffers added (reach 30 um, up to 24 sinks)
    cts: balance pass 1, target 376.4 ps, 17 delay buffers ahead of branches
    cts: balance pass 1, target 378.8 ps, 353 delay buffers on 207 leaf nets
    cts: balanced: flops and SRAMs                   22187 sinks,  357.6 to  413.7 ps, mean  380.8 ps, spread   56.1 ps
    cts: worst clock sink slew 41.2 ps at transform.lanes[1].transform_lane.bank0.memory/rclk, 0 sinks over 55 ps
    cts: before hold repair: 2454 hold misses at FF, 1869 of them at scan inputs
    [INFO RSZ-0032] Inserted 9590 hold buffers.

Hold buffers
------------

Of the 9,590 hold buffers, 6,277 end only at scan inputs, 1,306 at scan
inputs and other pins, 1,195 at logic, 740 at SRAM inputs and 72 at D pins.
The hold misses before the repair were mostly scan hops between branches:

::

    cts: before hold repair:      479 gate_core.gate to gate_core.gate
    cts: before hold repair:      203 gate_bit_alloc.gate to gate_core.gate
    cts: before hold repair:      182 gate_core.gate to clock_free_north
    cts: before hold repair:      175 gate_lanes\[1\].gate.gate to gate_core.gate
    cts: before hold repair:      146 gate_lanes\[0\].gate.gate to gate_core.gate

With the hold buffers of trial 2 taken out again in a scratch session, 1,987
scan inputs missed hold at FF. For 1,198 of them the launching and capturing
clock paths part 7 or 8 nets above the capturing leaf, at a gate or the
root, and for none they share a leaf. There the 5% early and late derates
charge nearly the whole insertion against a hop of one clock-to-output
delay. Tighter skew did not reduce the count, and the lane 0 delay buffers
were not its cause.

Not done
--------

- No trial was routed. Whether the closing ECO's cluster sink buffers
  (``flow/fix.tcl``) find nothing to do, and how far routing moves insertion
  and slew from this estimate, is open. The step stays in the flow.
- The hold buffer count was not reduced. Scan chains that stay within one
  gate branch would cut it, which is a change to scan stitching.
- The trunk rule was probed on trial 2's database only (plan, "Clocking and
  reset").
- The SDC carries no clock slew limit. The flow sets it in the tree stage's
  session only.
