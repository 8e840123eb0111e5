Third layout pass
=================

Run 10 is ``make signoff FLOW_THREADS=8`` from a clean checkout, with every
fix of this pass in one rebuild from synthesis: the registered exponent read
offset, synthesis without FSM recoding and with the flops renamed after
flattening, the outline held at its freeze size, port buffers in placement,
the clock tree built from the floorplan, and the routed ECO with margins.
It ran on commit ``81a23a7`` up to the extraction of the routed design, and
from ``3273a2d`` on for the ECO (only the ECO script, the ``make signoff``
sign-off arguments and documents changed in between). Figures come from the
stage logs. The SRAM figures rest on typical-only models and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 9
     - run 10
   * - synthesis, cells (logic)
     - 171,047 (160,080)
     - 171,135 (160,066)
   * - floorplan, utilization of the L
     - 53.0%
     - 52.9%, die held at 327.51 x 252.18 um
   * - placement, setup WNS at SS
     - -15.1 ps
     - -0.6 ps, with 150 port buffers at their pins
   * - clock tree, setup at SS after repair
     - +0.8 ps
     - +0.8 ps
   * - clock tree, hold at SS and FF after repair
     - +16.0 and -3.4 ps
     - +16.5 and +3.1 ps
   * - clock tree, arrival at flops and SRAMs (estimate, no derate)
     - 428.9 to 554.2 ps, skew 125.3 ps (the same tree rebuilt as a trial)
     - 359.9 to 424.3 ps, skew 64.4 ps
   * - global route, overflow and setup at SS
     - 0, -11.8 ps
     - 0, -9.2 ps (TNS -71.2 ps, ``side_info.cplco``)
   * - detailed route, violations
     - 0
     - 0
   * - routed tree, own check at SS (extracted, before the ECO)
     - 558 ps, skew 130.3 ps (final)
     - 340.8 to 404.2 ps, skew 63.4 ps
   * - routed, before the ECO, setup at SS
     - -57.6 ps
     - -33.0 ps (TNS -375.8 ps)
   * - routed, before the ECO, hold at FF
     - not kept
     - -5.0 ps (TNS -12.1 ps)
   * - routed, before the ECO, slew misses
     - not kept
     - 45 pins, worst 379.5 ps
   * - ECO round 1, repaired estimate
     - not kept
     - setup +25.4 ps at SS, hold +19.4 ps at SS and +10.0 ps at FF

The exponent read no longer appears among the worst paths. The worst path
after global routing ends at ``side_info.cplco``, launched from
``sweep.si_read_buffer``, as one of run 9's three misses did.

ECO routing
-----------

The first ECO round of run 10 repaired 511 cells and rerouted 1,038 nets.
Detailed routing stopped ten minutes in with

::

   [ERROR DRT-1231] Pin dequant.codebook_write_data\[133\]$_DFF_P_/SE does not have access point

on a flop that the ECO had not touched. The ECO script was changed to drop
the wires of every cell in the same row within 1 um of a changed cell (4,898
nets in all) and, when the router still stops on a pin without an access
point, to drop that pin's net and route again, up to three times. The second
form stopped twice more on other scan pins of untouched flops
(``transform.window.item1_tag[4]/SI`` after two iterations and 719
violations, then ``sweep.coupling.lanes[0].couple_mul.saved_carry[17]/SI``
after two iterations and 1,432 violations). Each attempt restarts the
router from the first iteration and takes about 20 minutes. The third
attempt ran to the end but stayed at 1,432 violations from its fourth
iteration on (794 of them ``Recheck`` markers, 200 end-of-line keep-outs, 186
shorts and 148 spacing violations, spread over the die), so the script kept
the result as ``5_4_eco-drc.odb`` and stopped. A router that restarts in the
session where it stopped does not converge, so the in-session retry is no
fix.

What was not run
----------------

The second ECO round, the final stage, GDS, the views, sign-off and the own
checks on the final database did not run in this pass. Run 9 remains the last run with a full sign-off. The next step is to
split the ECO into a repair session that writes the database with the
touched wires dropped and a routing session of its own, so that a pin
without access can be met by a fresh session with that net dropped too, or
to drop every signal wire and route along the kept guides.
