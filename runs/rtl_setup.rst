RTL changes for setup after run 15
==================================

Three structures lost setup at SS at every stage of the flow up to release
1.0, and the RTL was changed at their cause without a new pipeline stage.
The figures below come from synthesis only. ``make synth FLOW_THREADS=4``
ran on the release commit ``fefad01`` and on ``9f3144d``, which holds all
three changes, and OpenSTA timed each synthesized netlist at SS with an
ideal clock, no wires, 33 ps of setup uncertainty and the 5% derates. The
units were also synthesized alone with the steps of the flow's synthesis
script. The layout has not been rebuilt on this RTL, so no placed or routed
figure exists for it yet.

Lane twiddle registers
----------------------

At global route the path from lane 0's post-twiddle operands to
``post_multiply`` ``saved_carry[14]`` read -158 ps before repair, and run 12
ended the stage at -53.4 ps after repair on the same multiplier. The lane's 32-bit ``post_twiddle`` register fed the Booth encoders
of two multipliers for each half, and the negate bit of a Booth digit is a
twiddle bit that also drives the 26 inverting gates of its row. On the
release netlist the 30 kept ``post_twiddle`` flops of lane 0 reach 35 loads
on average and up to 83 through as many as four buffer and inverter levels,
before the encoders fan out again to their rows.

Commit ``f61c2c6`` encodes both twiddles into Booth digits ahead of the
operand registers and gives each of the four multipliers of a complex
multiplier its own register copy of its digits. The butterfly multiplier is
built the same way. ``adec_mul`` is now ``adec_mul_encode`` followed by
``adec_mul_booth``, with its ports unchanged, and the lanes instantiate
``adec_mul_booth`` alone. Each lane has 128 more flops, and the 92 digit
flops that synthesis keeps for lane 0's post-twiddle multiplier reach 25
loads on average and 28 at most.

The copies hold the same value in every cycle, and synthesis merges equal
flops unless their ``always`` block carries ``(* keep *)``. The attribute
on the ``reg`` declarations does not stop the merge, and in a trial where
only one flop of each pair carried it, synthesis merged the pair.

Exponent read
-------------

``bit_alloc.exp_read_offset`` to ``exponent.read_data`` was the worst setup
path of run 15 (+6.8 ps routed) and missed by 5.6 ps in run 9's sign-off. Behind the offset register came the shift by the group size and the
decoder and multiplexer of the 252-entry flop store.

Commit ``1522a53`` moves the register into the exponent unit in decoded
form. The bit allocator offers bin - 1 of the slot's owner in its issue
cycle, and the exponent unit registers the shifted index as a one-hot row
(bits 7:4), a one-hot column (bits 3:0) and a bin-0 flag, 33 flops in place
of 8. The group size is fixed while a section's bit allocation reads, so
taking it one cycle earlier changes no exponent. ``make rtl-units`` proves
the bit allocator equal to its synthesis (1,149 of 1,149).

Pointer loop
------------

The pointer loop read +48.5 ps at placement in run 12, under 5% of the
period (55.6 ps). In run 15's routed worst path the one-hot pointer
``offset_select`` drove the gain code and escape compare, then the gain and
escape selects, the pick of the end position and a 32-way decoder with
three buffer levels, which took about 216 ps.

Commit ``9f3144d`` decodes each of the five end positions beside the escape
compare and picks the one-hot pointer with the same selects as the binary
pointer. The loop is still one cycle. A Yosys proof (``equiv_simple`` and
``equiv_induct`` over two cycles) shows the unpacker with its parser, fetch
and mantissa units equal to the one of ``fefad01``, 3,402 of 3,402 cells.
``make field-rate`` passes with 1.000 fields a cycle in the workload,
``plain`` and ``aht`` runs. On ``9f3144d``'s netlist the loop's worst path
runs through the gain code and escape reduction, the selects, two loads of
ten and the five-way pick (the report with the wire-free clock, cut after
the arrival)::

   Fanout    Cap   Slew  Delay   Time   Description
        3    2.7   45.9   67.8   67.8 ^ unpacker.offset_select[17]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_L)
        5    3.6   44.2   39.2  106.9 v _306159_/Y (INVx1_ASAP7_75t_R)
        1    0.5   13.9   39.6  146.5 v _306161_/Y (AO21x1_ASAP7_75t_R)
        1    0.5   13.2   36.3  182.9 v _306165_/Y (OR2x2_ASAP7_75t_R)
        1    0.5   16.9   42.2  225.1 v _306171_/Y (OR3x1_ASAP7_75t_R)
        2    1.5   13.6   24.5  249.5 v _306172_/Y (OR2x2_ASAP7_75t_SL)
        2    1.5   18.0   40.4  290.0 v _306198_/Y (OA21x2_ASAP7_75t_R)
        2    1.5   33.1   24.5  314.5 ^ _306751_/Y (AOI21x1_ASAP7_75t_R)
        1    1.0   18.2   18.9  333.4 v _307137_/Y (INVx1_ASAP7_75t_R)
        5    3.4   55.3   35.4  368.7 ^ _307138_/Y (NOR2x1_ASAP7_75t_R)
        2    2.2   48.7   36.3  405.0 v _307139_/Y (NOR2x1_ASAP7_75t_R)
        3    2.4   47.7   29.1  434.1 ^ _307140_/Y (OAI21x1_ASAP7_75t_R)
       10    9.5   51.9   43.0  477.1 ^ _307159_/Y (BUFx2_ASAP7_75t_SL)
        5    2.4   35.7   36.1  513.2 v _307251_/Y (NOR2x1_ASAP7_75t_R)
       10    9.6  100.0   55.4  568.6 ^ _307318_/Y (INVx1_ASAP7_75t_SL)
        1    0.4   27.4   28.9  597.5 v _307749_/Y (NOR2x1_ASAP7_75t_R)
        1    0.5   17.3   50.4  647.8 v _307750_/Y (AO221x1_ASAP7_75t_R)
        1    0.5   13.4   37.8  685.6 v _307754_/Y (OA21x2_ASAP7_75t_R)
                  13.4    0.0  685.6 v unpacker.offset_select[29]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)
                               384.2   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - item (synthesized netlist, SS, no wires)
     - ``fefad01``
     - ``9f3144d``
   * - cells
     - 177,887
     - 173,266
   * - flops
     - 22,175
     - 22,452
   * - ``post_multiply`` partial products, worst setup
     - +231.1 ps
     - +352.3 ps
   * - ``butterfly_multiply`` partial products, worst setup
     - +221.0 ps
     - +349.1 ps
   * - ``exponent.read_data``
     - +316.0 ps
     - +661.5 ps
   * - exponent row, column and bin-0 registers
     -
     - +366.9 ps
   * - pointer loop, 37 flops to themselves
     - +235.7 ps
     - +384.2 ps
   * - unpacker window
     - +235.4 ps
     - +253.6 ps

Synthesis maps for 820 ps, so paths that meet that target come out with
slack that varies by tens of picoseconds from run to run. The worst path of
both netlists lies in ``side_info.spxco`` (+209.3 and +160.6 ps), which
none of these commits touches. The cell count varies the same way. With the
undivided ``adec_mul`` kept for the 28 multipliers outside the lanes, a
trial synthesis gave 175,776 cells, and one ``adec_mul`` synthesized alone
now maps to 2,681 cells at the same slack (2,023 before).

Alone, with the flow's steps, the units gave:

.. list-table::
   :header-rows: 1

   * - unit, worst setup into
     - ``fefad01``
     - ``9f3144d``
   * - ``adec_lane``, ``post_multiply``
     - +203.4 ps
     - +369.5 ps
   * - ``adec_lane``, ``butterfly_multiply``
     - +212.8 ps
     - +333.3 ps
   * - ``adec_exponent``, ``read_data``
     - +263.8 ps
     - +667.8 ps
   * - ``adec_unpacker``, pointer loop
     - +256.6 ps
     - +423.7 ps

The bench passes 15 of 15 after each commit, with 13,708 cycles for the
workload frame. On ``9f3144d`` mutants catch 28 of 30 and 17 of 20 (each
draw has one equivalent mutant), and coverage is 94.7% of lines and 91.3% of
branches. Survivors 16, 18, 95, 106 and 109 lie outside the changed files.
Gate-level simulation, equivalence and the ``rtl`` comparison have not been
run on the new netlist, since they need the layout.

In the butterfly multiplier the data operand (``operand_real`` and
``operand_imag``, 32 loads a bit over two multipliers) now limits as often
as the digits. In a trial that gave each multiplier a kept copy of it,
``adec_lane`` synthesized alone reached +375.6 ps for ``butterfly_multiply``
(against +333.3 ps) for 96 more flops a lane. Those copies were left out.
