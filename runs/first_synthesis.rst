First synthesis
===============

The full RTL was synthesized at 1,111 ps (Yosys, ABC with a 820 ps delay
target, LVT, RVT and SLVT at SS) with ``LANES`` 2. It gave 189,767 cells and
23,087 um2 of standard cells, against the plan's estimate of about 60,000
cells and 7,800 um2.

The multipliers were the cause. One ``adec_mul`` (24 x 16, two cycles) mapped
to about 4,000 cells with the delay-driven script, where the plan had counted
900, and the design has 36 of them. A unit synthesis of the multiplier alone
showed the byte-split form at 3,200 cells with the same ABC script::

   ref:  3200 cells, wns -15.33 ps
   csa:  2218 cells, wns 0.00 ps

The multiplier was rebuilt as radix-4 Booth rows reduced by five carry-save
layers into a registered carry-save pair, with the sign extension and the
rounding bit folded into one constant row, and later with the carry of the 15
discarded low bits resolved in the first stage (2,134 cells). Both forms were
run against the old multiplier on 200,000 random and extreme operands with no
difference.

Lane count
----------

``make lanes`` synthesized the RTL of that time with one, two and three lanes:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area um2 (with macros)
   * - 1
     - 136,751
     - 27,363
   * - 2
     - 168,107
     - 31,886
   * - 3
     - 208,462
     - 37,100

``LANES`` stays 2. Two lanes are below the 156,000-cell size bar only just
(logic cells, see the first placement), one lane misses the 16,000-cycle
frame limit by the plan's own figures, and the nearest-size rule would not
restate that limit. The design is about three times the 52,000-cell estimate
at every lane count; the estimate assumed 900-cell multipliers and fewer
registers than the units hold (20,872 flip-flops).

RTL as Yosys reads it
---------------------

The first mutant run stopped before drawing any mutant: with no mutant on,
every bench run failed on the RTL as Yosys reads it (``read_slang``), while all
passed in Verilator on the sources::

   error run: with no mutant on, run test=config of adec_tb does not pass on
   the RTL as Yosys reads it: ... frame 0 tag 0x1800 ... got 0x000004,
   expected 0x00006a

Each unit's Yosys reading was run beside its source under the bench, one unit
at a time. Three units failed, the parser, the bit allocator and the sweep, and
in each the lost writes were to a part-select whose index is a register (for
example ``bap_queue[18*bap_write +: 18] <= entry``). Those writes now loop over
constant slots. The mutant checks simulate this reading. The flow's
synthesis reads the sources with Yosys's own Verilog frontend instead; whether
runs 1 to 3 carry the same fault was not checked, and the gate-level
simulation of the synthesized netlist, which has not run yet, is the check for
it.
