Clock gating in layout
======================

The SRAM clock gates and the bank clock gates (Clocking and reset in the
specification; run records "Power breakdown of release 1.1" and "Bank clock
gates") change the clock tree in two ways. Twelve gates now stand between the
tree and the SRAM clock pins, and eight bank gates hang on the root net beside
the five unit gates. This record judges both at the tree stage before any
run of record.

Run 22: SRAM gates at the tree stage
------------------------------------

Run 22 is the flow up to the tree stage at 8 threads on commit ``2983afb``
(SRAM gates only, scan chains in tree order), in a build folder of its own.
Placement ended at -0.2 ps of worst setup at SS with an ideal clock, on the
registered reset into ``transform.sequencer.stage_write``, whose net now
also reaches the twelve SRAM gates. The pointer loop read +61.7 ps.

The first tree hung each gate on the parent net of the leaf buffer nearest
its SRAM, ahead of the x24 buffer that the SRAM had before, as the buffer
alone used to hang::

    cts: balanced: SRAMs         12 sinks,  403.6 to  465.2 ps, mean  425.1 ps, spread   61.7 ps
    cts: balanced: flops      22460 sinks,  363.5 to  430.7 ps, mean  383.2 ps, spread   67.2 ps
    cts: hold buffers 4916
    cts:   ending at SRAM     1639

The gate adds about 40 ps, and the balancing delays only early leaves, so
every SRAM stayed late: the codebook 43 ps after its neighbours and the
overlap SRAM 82 ps after the flop median. Hold at the SRAM inputs then took
1,639 buffers, and the repair ended at -1.9 ps of hold at FF. The second tree
takes each gated SRAM from the net one level higher, so that it comes about
20 ps early and the leaf passes bring it to the median:

.. list-table::
   :header-rows: 1

   * - tree stage
     - first tree
     - second tree
   * - SRAM clock pins (no derates)
     - 403.6 to 465.2 ps
     - 379.6 to 408.5 ps
   * - flops
     - 363.5 to 430.7 ps
     - 365.9 to 430.7 ps
   * - port registers, farthest from the mean
     - 16.9 ps
     - 16.5 ps
   * - hold misses at FF before repair (at scan inputs)
     - 908 (54)
     - 748 (59)
   * - hold buffers
     - 4,916
     - 3,360
   * - of them ending at SRAM inputs, scan inputs only, logic
     - 1,639, 437, 2,668
     - 748, 450, 2,021
   * - worst setup at SS after repair
     - +18.3 ps
     - +39.7 ps
   * - worst hold at FF after repair
     - -1.9 ps
     - +6.0 ps
   * - worst clock slew at a sink (SS)
     - 37.5 ps
     - 37.5 ps

Most remaining misses before the repair are SRAM inputs (the codebook 187,
the frame buffer 128, the coefficient store 114, the lane banks' write ports
176), which need about 50 ps of hold at every corner in their models. Run 20's
tree stage had 562 hold buffers ending at SRAM inputs, and run 21's scan
order took the tree stage from 8,514 to 2,878 hold buffers on run 20's
placement. The latest flop sits 430.7 ps after the clock pin in both trees,
10.7 ps over the tree stage's aim of 420 ps (run 20: 422.9 ps), on the core
gate's branch.
