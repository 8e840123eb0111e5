Bank clock gates
================

Release 1.1 had five clock gates in the RTL: the decoding core's root gate,
the bit allocator, the window stage and the two lanes. Every register of an
open unit took every edge, whether it loaded or not, and the core was open in
91% of the workload's cycles. The large register banks of the core load in
far fewer cycles than that, so each of the eight banks below now has a gate
of its own, fed from ``clk`` beside the unit gates (Clocking and reset in the
plan). The commits sit on the SRAM clock gates.

Load shares
-----------

A scratch harness around the unchanged bench counted, on ``+test=workload``,
each candidate's load cycles within the open cycles of its unit. It read the
load conditions by hierarchical reference from a top of its own and was not
kept. The run has 83,157 cycles. The core was open in 75,649 of them (91.0%),
the window stage in 74,038 (89.0%) and the bit allocator in 20,693.

The saving of a gate is estimated as 2.0 uW at TT for each flop in each open
cycle in which the bank does not load (1.1 uW for the flop and its clock pin,
0.9 uW for its share of the clock tree), times the unit's open share. No power
analysis has been run on these gates yet.

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - flops
     - enable
     - enable cone
     - load share
     - saving at TT
   * - ``side_info.gate_coords.gate``
     - ``side_info.coord_buffers[*].coord_blocks[*].cpl_rows[*].coord``,
       ``spx_rows[*].coord``
     - 2,952
     - ``enable_core & write & (write_kind == CPLCO | write_kind == SPXCO) | reset``
     - 7 cells, 345 ps
     - 0.74%
     - 5.33 mW
   * - ``sweep.rms.gate_nscale_store.gate``
     - ``sweep.rms.nscale_store``
     - 1,800
     - ``enable_core & store_enable | reset``
     - 5 cells, 324 ps
     - 0 (no SPX in the workload)
     - 3.28 mW
   * - ``exponent.gate_exponent_file.gate``
     - ``exponent.exponent_file``
     - 1,260
     - ``enable_core & write_group | reset``
     - 5 cells, 324 ps
     - 0.91%
     - 2.27 mW
   * - ``dequant.gate_queue_data.gate``
     - ``dequant.queue_data``
     - 576
     - ``enable_core & s4_valid & |s4_write_mask | reset``
     - 4 cells, 281 ps
     - 21.2%
     - 0.83 mW
   * - ``sweep.gate_lane_in_data.gate``
     - ``sweep.lane_in_data``
     - 384
     - ``enable_core & move | reset``
     - 5 cells, 324 ps
     - 4.57%
     - 0.67 mW
   * - ``transform.window.gate_values.gate``
     - ``transform.window.first_value``, ``second_value``
     - 384
     - ``enable_window & result_valid | reset``
     - 7 cells, 302 ps
     - 18.7%
     - 0.56 mW
   * - ``dequant.gate_output_data.gate``
     - ``dequant.output_data``
     - 288
     - ``enable_core & (copy_valid | result_valid) | reset``
     - 5 cells, 324 ps
     - 5.30%
     - 0.50 mW
   * - ``side_info.gate_flags.gate``
     - ``side_info`` flags, masters and source blocks of both buffers
     - 144
     - ``enable_core & write | reset``
     - 5 cells, 324 ps
     - 0.95%
     - 0.26 mW

The eight gates together are estimated at 13.7 mW at TT, and they hold 7,788
flops. The flop counts are those of the synthesized netlist below. The enable
cone is the longest path into the gate's enable pin in OpenSTA on that
netlist at SS with an ideal clock, counted in cells from the launching
register. For six of the gates it starts in ``enable_core`` (from
``unpacker.parser.state[2]``), which reaches ``gate_core`` itself in 4 cells
and 287 ps. The worst, ``gate_coords``, starts at ``si_write_kind`` and keeps
673 ps of gating slack, so an arrival at the gate 250 ps ahead of the flops
leaves about 420 ps before wires.

These candidates were measured and left ungated. The first two load too
often, and each of the others would save less than 0.45 mW on the workload:

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - load share
   * - ``transform.window.fifo_entry``
     - 320
     - 74.7% (``fifo_push``)
   * - ``stream_in.fb_write_data``
     - 96
     - 99.99% (``write_slot_free``)
   * - ``sweep.assembly``
     - 384
     - 36.5% (``land``)
   * - ``sweep.store.merged``
     - 246
     - 5.30%
   * - ``sweep.store.blocks``
     - 144
     - 5.30% (``accept``)
   * - ``configuration.cb_write_data``
     - 192
     - 1.83% of all cycles (free clock)
   * - ``dequant.idct.sums``
     - 162
     - 8.95% (``product_valid``)
   * - ``sweep.rms.total``, ``sweep.rms.snapshot``
     - 186, 144
     - 0 (no SPX in the workload)
   * - ``sweep.coupling.hold_blocks``
     - 144
     - 0 (no pre-pass read in the workload)
   * - ``stream_in.skid_data``, ``stream_in.word_buffer``
     - 128, 96
     - 4.95% of all cycles (free clock)
   * - ``bit_alloc.bap_queue``
     - 72
     - 19.4% of the bit allocator's open cycles

The unpacker's pointer loop (``window``, ``offset``, ``offset_select``) and
the parser's header fields, whose load comes from the pointer sum, stay
ungated.

Gate checks
-----------

Every gate has an immediate assertion on ``clk`` that fails when the unit's
enable is high, the gate's enable is low and a load condition of the bank is
true. ``make sim`` builds with ``--assert``, and the sign-off bench does not,
so sign-off does not run these assertions. A copy of the RTL with a plusarg
that spoils one enable at a time (not kept) was built with ``--assert``, and
every assertion fired on its own fault:

.. list-table::
   :header-rows: 1

   * - wrong enable
     - run
     - assertion failed in
   * - ``gate_flags`` without the reset
     - ``plain``
     - ``side_info``, beside ``gate_flags``
   * - ``gate_coords`` without the SPX write
     - ``spx``
     - ``side_info``, beside ``gate_coords``
   * - ``gate_exponent_file`` without ``write_group``
     - ``plain``
     - ``exponent``
   * - ``gate_nscale_store`` without ``store_enable``
     - ``spx``
     - ``sweep.rms``
   * - ``gate_lane_in_data`` without ``move``
     - ``plain``
     - ``sweep``
   * - ``gate_queue_data`` without the stage 4 write
     - ``plain``
     - ``dequant``, beside ``gate_queue_data``
   * - ``gate_output_data`` without the IDCT result
     - ``aht``
     - ``dequant``, beside ``gate_output_data``
   * - ``gate_values`` without ``result_valid``
     - ``plain``
     - ``transform.window``
   * - none
     - ``workload``
     - none, 13,708 cycles

Only ``gate_flags`` has a bank with a synchronous clear, the registered
reset. No gated bank is cleared at ``frame_start``. An Icarus bench (not
kept) held ``rst_n`` low for 8 cycles on the synthesized netlist from an
all-X start and read the 144 flops of the bank three cycles after reset: all
held their reset values (flags 0, dither flags 6'h3F, masters 0, source blocks
7). The same bench read all 144 as wrong before the first edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - SRAM and bank gates
   * - synthesized cells
     - 173,697
     - 173,010
   * - registers
     - 22,463
     - 22,463
   * - ICG cells
     - 5
     - 25 (5 unit, 12 SRAM, 8 bank)
   * - flops below ``gate_core``
     - 15,841
     - 8,437
   * - flops below ``gate_window``
     - 1,224
     - 840
   * - workload frame
     - 13,708 cycles
     - 13,708 cycles

``make synth`` (flow/synth.tcl, which now drops the RTL's assertions before
elaboration) wrote the netlist of the second column. The flop counts of the
first column are those of the same netlist with the bank gates' flops put
back below their unit gates. Sign-off's gate-level check ran the twelve bench runs on it from three random starts and from all
ones, 48 runs, and all passed, with the workload at 13,708 cycles in each
start. The final netlist does not exist yet, so that half of the check failed
for want of ``6_final.odb``. The reset X check passed on the RTL and on the
synthesized netlist (with cell models written from the TT Liberty files), with
no output X or Z in 264 cycles. ``make rtl-units``, whose reader now drops
the assertions too, passed on its default units (``adec_config`` with 504 equivalences,
``adec_bit_alloc`` with 1,179), neither of which holds a bank gate.

``make lint`` is clean. Sign-off's function checks on the RTL of ``c228a1b``
(``--only lock,design,bench,coverage,mutants -j 4``) passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 591 s
   figures: bench_frame_cycles=13708

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload frame
     - 13,708 cycles
   * - line coverage
     - 94.8%
   * - branch coverage
     - 91.3%
   * - mutants over all modules
     - 29 of 30 (limit 26)
   * - mutants in control logic
     - 18 of 20 (limit 14)

The survivors are 95 (a constant of the lane sequencer's reset of
``result_valid``) and 108 (the parser's reset of ``dithflage`` stuck at 0),
as in release 1.1, and 16, ``parse_format_error`` stuck at 0 in
``frame_ok & parse_format_error`` of ``frame_ctrl.section_format_next``. The
proof that 16 changes no output stopped at its CPU limit here, and no mutant
was drawn in the gates' code. The bench is locked, so no test was added for
16.

``make sim`` with ``--assert`` and the exponent and side information read
checks passed all twelve runs, with no assertion failed.

Not run
-------

No floorplan, clock tree or layout has been built with these gates, so their
placement, the hold buffers and the balancing of the new branches, and the
power figure are open. Placing each bank gate at the centroid of its bank
is left to the flow. The saving above is an estimate from flop counts and
load shares, not a power analysis.

With a gate that opens only on a load or reset, the else arm of
``else if (write)`` in the side information flags is never reached, and it is
now listed in the coverage report's uncovered points.
