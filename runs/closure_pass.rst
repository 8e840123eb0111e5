Second layout pass
==================

Run 9 is the first that ``make signoff`` built from a clean checkout, with a
denser upper grid, a routed ECO stage of two rounds and the hand-off views.
Its RTL and synthesis are those of run 8. Figures come from the flow's logs
and from sign-off on the run's layout (``build/signoff/adec``). Every figure
that involves an SRAM rests on the kit's typical-only SRAM models and is an
estimate.

Static IR drop
--------------

Run 8 dropped 3.82% on ``VDD`` and 3.48% on ``VSS``, against 2%. Sign-off's
voltage map put the worst point on the SRAM of the east lane bank
(``transform.lanes[1].transform_lane.bank1``, x 316 to 325 um), whose
specified 1 mW is drawn at one point. The nearest M7 ``VDD`` strap was at
x 307 um and the nearest M9 strap at 309.6 um, so the current crossed about
10 um of M6. The worst standard cell dropped only 1.8%.

The grid was rebuilt on run 8's routed database with the M7, M8 and M9 straps
at 10.8 um in place of 21.6 um, and sign-off's ``ir`` check alone read 0.87%
on ``VDD`` and 1.56% on ``VSS``. That grid is now the flow's. Global routing
of run 9 still ended with no overflow, and detailed routing with no violation.

Routed ECO
----------

The ECO stage reads the routed database with parasitics that a separate
session extracted, because extraction in the same session drops the router's
patches. It buffers every port, gives a clock buffer to any register more
than 100 um from its clock driver, repairs slew and capacitance, repairs setup
with a 10 ps margin, repairs hold in functional mode with the shift paths
included, then in shift mode on the scan paths only, and repairs setup again.
New and resized cells are legalized with the rest locked, and only the
touched nets are routed again. A second round repeats this on the first
round's result.

Two trials on run 8's routed database set its shape:

- A first trial put hold buffers from the shift-mode repair on the
  ``m_axis_tready`` input path, which has 4 ns of slack at the shift clock but
  missed functional setup by 34.7 ps. The shift-mode step now leaves the
  functional ports out. It had also hung clock buffers in front of three
  clock gates, which delays a whole branch, so clock gates are left alone.
- One round took setup from -31.2 to -12.3 ps and hold from -28.3 to
  +1.3 ps, with 0 routing violations. The rerouted nets lose about 20 ps
  against the estimate that the repair used, hence the second round.

.. list-table:: Run 9, slack at SS (setup) and FF (hold), flow reports
   :header-rows: 1

   * - stage
     - setup worst ps
     - setup TNS ps
     - hold worst ps
   * - global route, after repair
     - -11.8
     - -46.6
     - +2.5
   * - detailed route (ECO input)
     - -57.6
     - -331.7
     - -8.1 (SS)
   * - ECO round 1, routed
     - -15.9
     - -61.2
     - +2.5
   * - ECO round 2, routed and filled
     - -5.6
     - -11.0
     - +3.1

Round 1 buffered 12 inputs and 91 outputs and two distant clock sinks, and
routed 1,242 nets again; round 2 routed 109. Both ended with 0 routing
violations. Three endpoints still miss setup after round 2: two exponent read
registers (``exponent.read_data[3]``, -5.6 ps, from
``bit_alloc.exp_read_address``) and one coupling coordinate
(``side_info.cplco[18]``, -0.2 ps).

Hand-off views
--------------

``make views`` writes the LEF abstract, and a Liberty model and SPEF for SS
and FF, each corner in a session of its own. The model is written from
constraints without the driving cell, which would otherwise count into every
arc. The abstract's obstructions are cut back to the L and left off M8 and M9.
Weaknesses: clock-to-output carries only the late delay, which on run 8's
layout was 12 to 27 ps above the early one, so the SoC's hold check on the
outputs is that much optimistic; ``VDD`` and ``VSS`` are plain pins in the
model; and the model holds no derates or clock uncertainty.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/adec.toml`` in full, both modes at
SS, TT and FF, on run 9's layout (``build/signoff/adec``, 47 minutes):

::

   SIGNOFF FAIL adec (not signed off): 22 passed; failed: ir, record;
   open: size, rtl, slack, clocks, electrical

   FAIL  ir        fail pending/*: nothing fails under the pending row adec:ir: remove the row
   OPEN  slack     fail setup/func/SS: -0.005621 ns (at least 0),
                   bit_alloc.exp_read_address[2]$_SDFFE_PP0P_/QN to exponent.read_data[3]$_DFF_P_/D;
                   3 of 44588 endpoints miss, by 0.01098 ns in all
   OPEN  electrical fail slew/func/SS: 4 pins over; worst output16661/A 0.365 ns (at most 0.32)
   OPEN  clocks    fail port_skew/func/SS/clk: 0.064839 ns (at most 0.05555),
                   reset$_DFF_P_/CLK at 0.4221, mean 0.4869; 22 of 146 port registers over
   ERROR record    runs/signoff.csv has no row for adec: run once with --record, and commit it

The static drop passed (0.87% on ``VDD``, 1.44% on ``VSS``), so its pending
row was removed. Hold passed in every mode and corner (worst +2.7 ps), and
the clock slew and port buffer misses of run 8 are gone. The port skew miss
is new: the tree of run 9 spreads the register arrivals over 191 ps at SS,
against 156 ps in run 8, and 22 port registers, the reset register among
them (422 ps against a mean of 487 ps), lie beyond the port skew limit. The ``rtl`` differences are unchanged, since synthesis is; their
causes are in ``signoff/pending``. Passed: lock, design, bench, coverage,
mutants (27 of 30, 16 of 20), gatesim (24 of 24), structure, crossings,
equiv, goals, placement, macros, grid, routing, power (97.1 mW, estimate),
parasitics, corners, sdc, constrained, exceptions, drc and lvs.

The ``ir`` failure was the stale pending row, and ``record`` had no figures
yet. A second full run on the same layout, with the row removed and
``--record``, wrote ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN adec (not signed off): 23 passed; open: size, rtl, slack,
   clocks, electrical

Own checks (``make own-checks`` on sign-off's SPEF): the scan flush passes
(16 chains of 1,365 and 1,366 flops), the reset X run passes (no output X or
Z in 264 cycles), the floorplan figures pass (59.0% of the L, SLVT 5.8%),
the unpacker loop passes (setup +137.3 ps and hold +128.9 ps at SS, +590.2 ps
and +59.7 ps at FF), and the clock tree check fails at SS on insertion
(558 ps against 444 ps) and skew (130.3 ps against 111 ps); at FF it passes
(356 ps, 98.8 ps).

``make signoff`` took four hours on 15 cores from the clean checkout, with
trials on run 8's database running beside it for the first two.
