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
is clocked by an x24 at its pin. The nets above the leaves get double width
and spacing. The flow balances the gate branches ahead of their clock pins
first and the leaves after. The derivation is in the plan, section
"Clocking and reset".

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
     - trial 2 with the reports corrected
     - same tree as trial 2, 9,590 hold buffers
   * - 5
     - trial 4 with double width and spacing on the 554 nets above the
       leaves, given just before the repair
     - the repair ran through, but it read parasitics from before the rule.
       The final estimate moved the latest sink 40 ps earlier and left setup
       at -4.0 ps and hold at -6.7 ps
   * - 6
     - the rule on the 151 nets above the leaves as soon as the tree is
       complete, the flow as committed
     - 367.1 ps, 38.8 ps of skew, 37.1 ps of slew at SS, 7,774 hold
       buffers

Before and after
----------------

Before is release 1.0's ``flow/cts.tcl``, after is trial 6, both on the same
placement and read the same way. Gate rows give the arrival at the gate's
clock pin.

.. list-table::
   :header-rows: 1

   * - branch
     - before, ps
     - after, ps
   * - core gate, clock pin
     - 140.2
     - 128.4
   * - window gate, clock pin
     - 187.9
     - 163.9
   * - lane 0 gate, clock pin
     - 201.4
     - 189.7
   * - lane 1 gate, clock pin
     - 202.5
     - 159.0
   * - bit allocator gate, clock pin
     - 267.4
     - 221.7
   * - free registers, northwest (1,542)
     - 365.0 to 410.1
     - 334.8 to 359.7
   * - free registers, southwest (92)
     - 371.6 to 388.1
     - 332.8 to 344.1
   * - core gate (15,797)
     - 353.7 to 397.8
     - 330.5 to 367.1
   * - bit allocator gate (601)
     - 382.7 to 396.0
     - 332.1 to 346.9
   * - lane 0 gate (1,681)
     - 342.3 to 414.5
     - 330.3 to 348.9
   * - lane 1 gate (1,238)
     - 352.9 to 396.4
     - 328.3 to 352.4
   * - window gate (1,224)
     - 353.9 to 412.1
     - 329.8 to 346.2
   * - SRAM clock pins (12)
     - 368.1 to 410.4
     - 339.4 to 364.4
   * - every flop and SRAM pin
     - 342.3 to 414.5 (72.2)
     - 328.3 to 367.1 (38.8)
   * - port registers (115), farthest from the flop mean
     - 21.9
     - 12.7

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - goal
   * - insertion, SS
     - 414.5 ps
     - 367.1 ps
     - 420 ps
   * - skew, SS
     - 72.2 ps
     - 38.8 ps
     - 95 ps
   * - skew, FF
     - 72.3 ps
     - 36.7 ps
     - 95 ps
   * - worst clock slew at a sink, SS
     - 141.7 ps
     - 37.1 ps
     - 55 ps
   * - worst clock slew at a sink, TT
     - 135.3 ps
     - 30.0 ps
     - 50 ps
   * - sinks more than 30 um from their buffer
     - 197 (farthest 125.4 um)
     - 20 (farthest 43.1 um)
     - none that needs a buffer after routing
   * - clock arrival with derates, flow log, SS
     - 301.9 to 429.9 ps
     - 295.1 to 385.5 ps
     - n/a
   * - tree buffers (tree builder's and the flow's)
     - 937
     - 1,425
     - n/a
   * - hold buffers
     - 9,326
     - 7,774
     - n/a
   * - setup at SS before the repair, after it
     - -153.5 ps, +0.4 ps
     - -165.0 ps, +2.7 ps
     - n/a

The 20 sinks past 30 um belong to split groups whose buffer the legalizer
moved. Their slew is at most 21 ps at SS. Most of the 488 added tree
buffers are leaf delay buffers (290 against 51): the lane 1 and window
gates could take little delay without moving their latest sink past the
core's, so their early leaves were delayed one by one. The own clock check
passes at SS and FF on trial 6's database, and failed as it should on trial
4's with 12 buffers put ahead of a bit pointer flop (701.6 ps, 339.5 ps of
skew). Trial 6's log read::

    cts: 24 leaf nets split and 2 nets with sinks beside buffers, 57 leaf buffers added (reach 30 um, up to 24 sinks)
    cts: double width and spacing on 151 nets above the leaves
    cts: balance pass 1, target 345.7 ps, 19 delay buffers ahead of branches
    cts: balance pass 1, target 346.8 ps, 279 delay buffers on 168 leaf nets
    cts: balanced: flops and SRAMs                   22187 sinks,  330.2 to  368.4 ps, mean  347.4 ps, spread   38.2 ps
    cts: worst clock sink slew 38.1 ps at transform.lanes[1].transform_lane.bank0.memory/rclk, 0 sinks over 55 ps
    cts: before hold repair: 1960 hold misses at FF, 1399 of them at scan inputs
    [INFO RSZ-0032] Inserted 7774 hold buffers.

Hold buffers
------------

Of trial 6's 7,774 hold buffers, 5,066 end only at scan inputs, 913 at scan
inputs and other pins, 1,097 at logic, 662 at SRAM inputs and 36 at D pins.
The hold misses before the repair were mostly scan hops between branches:

::

    cts: before hold repair:      298 gate_core.gate to gate_core.gate
    cts: before hold repair:      195 gate_bit_alloc.gate to gate_core.gate
    cts: before hold repair:      184 gate_core.gate to clock_free_north
    cts: before hold repair:      148 gate_lanes\[1\].gate.gate to gate_core.gate
    cts: before hold repair:      139 gate_lanes\[0\].gate.gate to gate_core.gate

With the hold buffers of trial 2 taken out again in a scratch session, 1,987
scan inputs missed hold at FF. For 1,198 of them the launching and capturing
clock paths part 7 or 8 nets above the capturing leaf, at a gate or the
root, and for none they share a leaf. There the 5% early and late derates
charge nearly the whole insertion against a hop of one clock-to-output
delay. Lower skew at the same insertion (trial 2) left the count at 9,590,
and the rule's lower insertion took it to 7,774. The lane 0 delay buffers
were not its cause.

Not done
--------

- No trial was routed. Whether the closing ECO's cluster sink buffers
  (``flow/fix.tcl``) find nothing to do, and how far routing moves insertion
  and slew from this estimate, is open. The step stays in the flow.
- Scan chains that stay within one gate branch would cut most of the
  remaining hold buffers, which is a change to scan stitching.
- The routing rule was not routed. Detailed routing with it and the routed
  ECO rounds' repair on it are untried.
- The SDC carries no clock slew limit. The flow sets it in the tree stage's
  session only.
