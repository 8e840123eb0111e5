Scan chain order
================

This trial ran the tree stage and global route again on run 20's placed
database (``3_place.odb`` of the run of record), with ``flow/cts.tcl`` and
``flow/global_route.tcl`` as the flow runs them on 6 threads. The only change
against run 20 is the order of the scan chains, made in the tree stage. The
figures are from the two stage logs of each run.

Cause
-----

Global placement deals the scan flops into 16 horizontal bands of equal
count and stitches each band from west to east. The leaves of the tree are
clusters of up to 24 flops within 30 um, so consecutive flops of a band
rarely share one: 10,593 of the 22,447 scan hops of run 20 ran between
leaves, and 2,210 between gate branches. A hop between branches parts at a
gate or at the root, where the 5% derates charge the whole uncommon
insertion against one clock-to-output delay. Run 20's tree stage read::

    cts: before hold repair: 2361 hold misses at FF, 1765 of them at scan inputs
    cts: before hold repair:      583 gate_core.gate to gate_core.gate
    cts:   ending at SI       5821

Change
------

Once the tree is balanced, and before the setup and hold repair, the tree
stage restitches every chain in tree order. A chain keeps its flops, so the
chains stay balanced, and keeps its ``scan_in`` and ``scan_out`` ports. From
the root down, the subtrees below each tree net that hold the chain's flops
are visited one after the other, each in one stretch, in the order of a
short path through their centroids: nearest neighbour from the chain's
entry, then 2-opt with the exit held. The flops of one leaf follow by
position in the same way. The entry is the buffer behind ``scan_in`` and the
exit the buffer ahead of ``scan_out``.

Each scan input is connected to its predecessor's own QN net, even where
placement repair had buffered that net (26 scan inputs hung on such buffers
in run 20). Every stage then inverts exactly once, as the scan flush check
expects from a chain's length, and a scan hop carries no buffer that a later
repair may resize or remove. Three buffers that drove only a scan input were
left without loads and were removed. The first scan input stays on the net
from the ``scan_in`` buffer, and the ``scan_out`` buffer moves to the new last
flop. No cell is added or moved, so the placement stays legal.

The stage follows every chain from ``scan_in`` to ``scan_out`` after the
restitch and again after the hold repair, and stops unless all 16 chains are
complete, keep their lengths and hold every scan flop exactly once. On a copy
of the restitched tree with the scan input of chain 4's 501st flop
disconnected, it stopped with exit code 1::

    cts: scan chains: chain 4 broken after 500 flops
    cts: scan chains: chain 4 has 500 flops, not 1404
    Error: break_check.tcl, 14 cts: scan chains: 906 scan chain faults

The floorplan check's chain items pass on this trial's ``4_cts.odb``
(complete, 22,463 of 22,463 flops, 1,403 to 1,404 flops a chain). The
floorplan database of run 20 was not at hand, so the placed one stood in,
and its utilization item reads 56.8% and misses for that reason only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - scan order trial
   * - leaf changes along the chains
     - 10,593
     - 1,482
   * - branch changes along the chains
     - 2,210
     - 31
   * - flop to flop length of the chains (Manhattan)
     - 68.7 mm
     - 42.4 mm
   * - longest scan hop
     - 87.5 um
     - 186.0 um
   * - SS setup before repair, worst and total
     - -201.3 ps, -2,701.6 ps
     - -207.1 ps, -3,085.8 ps
   * - FF hold before repair, worst and total
     - -40.5 ps, -31,224.6 ps
     - -39.3 ps, -12,043.6 ps
   * - hold misses at FF before the hold repair
     - 2,361
     - 636
   * - of them at scan inputs
     - 1,765
     - 36
   * - of them core branch to core branch
     - 583
     - 262
   * - hold buffers of the tree stage
     - 8,514
     - 2,878
   * - of them ending only at scan inputs
     - 5,821
     - 347
   * - SS setup after the tree stage
     - +26.3 ps
     - +39.7 ps
   * - FF hold after the tree stage
     - +5.0 ps
     - +4.1 ps
   * - SS clock arrival at registers
     - 326.4 to 441.5 ps
     - 326.5 to 441.5 ps
   * - FF clock arrival at registers
     - 221.9 to 315.3 ps
     - 221.9 to 315.4 ps
   * - cells after the tree stage
     - 185,921
     - 180,297
   * - global route wirelength
     - 1,349,119 um
     - 1,337,259 um
   * - FF hold after global route, before its repair
     - -9.3 ps, -70.6 ps total
     - -6.9 ps, -59.8 ps total
   * - slew violations found by the repair after global route
     - 4 (7 buffers)
     - 11 (22 buffers)
   * - hold buffers of global route
     - 1,273
     - 415
   * - hold buffers after global route
     - 9,787
     - 3,293 (491 ending only at scan inputs)
   * - SS setup after global route
     - +25.0 ps
     - +26.1 ps
   * - FF hold after global route
     - -0.7 ps, -1.0 ps total
     - -2.0 ps, -8.6 ps total
   * - overflow after global route
     - 0
     - 0

The remaining misses before the hold repair are functional, mostly within
the core branch (262), the northwest free registers (128) and the lanes.
More of the tree stage's hold buffers now end at logic (1,794 against 1,203)
and at SRAM pins (644 against 562), while those that serve scan inputs and
other pins together fell from 902 to 66. Setup at SS reads 5.8 ps worse
before the repair, and 13.4 ps better after it.

The 31 branch changes cost the long hops. Where a chain leaves one gate's
subtree for another's, the hop can reach 186 um, and 27 hops are longer than
50 um. The tree stage's report lists 16 pins over the 320 ps slew limit, 14
of them scan inputs, scan flop outputs and functional loads on those flops'
QN nets. The repair after global route found 11 slew violations and
inserted 22 buffers (4 and 7 in run 20), and the stage's timing report lists
no slew, load or fanout violator after it. The hops from the ``scan_in``
buffer to the first flop ran 26 to 151 um in run 20 and run 6 to 213 um now,
and those from the last flop to the ``scan_out`` buffer 1 to 76 um and 1 to
108 um. The FF hold misses left
after global route (worst -2.0 ps at ``sweep.coupling.lanes[1].bypass11[8]``,
-8.6 ps in total) arise after the hold repair, in the legalization and
incremental route. The five worst are functional paths, and they are left
to the routed ECO, as run 20's -0.7 ps were.

Not run
-------

Detailed routing, the routed ECO, extraction, sign-off and the scan flush
check were not run on this trial. The scan flush check needs the final
netlist. Nothing in the change depends on the order that check judges: it
measures each chain's length and polarity, the lengths are unchanged and
every stage still inverts once. Run 20's tree stage report of slew
violators was not kept, so the slew count above has no run 20 figure to set
against it.
