RTL against netlist
===================

Sign-off's ``rtl`` check pairs the registers of the RTL and of the final
netlist by name and proves each register's next state by one-step induction,
guessing constants, classes of equal registers and recoded state machines by
simulation from reset. Run 9 failed it with 551 of 22,426 registers (413
differs, 138 unmatched, 96 undecided). The ``equiv`` check, which compares the
final netlist with the synthesized one, passed, so every difference came from
synthesis.

Causes in synthesis
-------------------

Yosys's ``fsm`` pass recoded three registers without reset to one-hot:
``dequant.s4_source``, ``bit_alloc.masking.s1_mode`` and
``unpacker.parser.phase``. The check handles a recoded register only when a
reset sets all its bits, so it paired the one-hot bits by name with the binary
ones. That gave 413 differs, 288 of them on ``dequant.queue_data``, which
reads ``s4_source``. After flattening, ``opt`` rebuilt one flop of the
coupling unit's blend table decode under a private name, which left the blend
multipliers' carry-save registers unmatched.

Synthesis now runs with ``-nofsm`` and renames the flops a second time after
``opt -purge``. With the netlist after the scan swap (``2_scan.odb``, the
cheapest database the check accepts), the check read 95 differs, 32
unmatched and 99 undecided, for 127 of 22,436 registers. The netlist has 3%
more cells after ABC (176,208 against 171,047 in the trial synthesis) and 9
fewer flops.

Remaining points
----------------

No remaining point is a fault of the design. Each reads storage that has no
reset and that synthesis made constant or merged.

.. list-table::
   :header-rows: 1

   * - registers
     - points
     - cause
   * - ``sweep.coupling`` ``hold_blocks[72:95]``, ``[120:143]``, lane 1
       ``coefficient4`` and ``nscale8``
     - 87 differs
     - bit 0 of the unreset two-entry records ``record_main`` and
       ``record_bank`` is always written 0, and lane 1's ``block_select[0]``
       is always 1, so synthesis makes them constants and merges the
       ``slot3[0]`` copies. The check starts unreset RTL registers at
       arbitrary values and splits registers that are equal after the first
       record write
   * - ``configuration.cb_write_address``
     - 8 differs
     - ``table_base[0]`` and ``table_words[0]`` are both ``packet_index == 0``
       and are merged. The check guesses one into a class and the other into a
       recoded state register, and nothing ties the two
   * - ``bit_alloc.masking`` ``fastleak`` and ``slowleak``, margin bit 0
     - 32 unmatched, 4 RTL only
     - bit 0 of the unreset fast and slow margins is 1 for every code, so it
       becomes a constant after flattening

The RTL no longer holds any of these bits (Constant storage, below).

``opt -purge -keepdc`` would clear the 32 unmatched points but none of the
differs, because the record bits are folded inside ``synth`` before the
flattening, so it is not used.

Stand-in
--------

A two-step Yosys equivalence of each unit against the flow's synthesis of the
same unit stands in for the check (``make rtl-units``). Its results are in
the run records and in ``signoff/pending``. The check is seen to fail on a
unit whose synthesized copy was broken on purpose.

Sweep unit
----------

The stand-in left the sweep out because ``equiv_make`` pairs only wires of
equal width. Synthesis drops the unread top bits of 139 of the sweep's wires,
among them the carry-save rows of the multipliers and the pipeline copies
``stage_set[4]`` and ``stage_set[5]``. Their bits went unpaired, so
``stage6_block[2:1]``, which reads ``stage_set[5]``, could not be proven.

The proof now rebuilds each narrowed wire of the synthesized unit at its RTL
width from the bits it kept and leaves the dropped bits undriven, which
``equiv_make`` skips. A first try paired every kept bit and stopped at once::

    Proving existence of base case for step 1. (7201315 clauses over 2682614 variables)
    Proof for base case failed. Circuit inherently diverges!

The cause was ``rms.square_high10[15]``. Nothing reads it, synthesis removed its
flop and tied the bit to x, and under ``-undef`` that x never equals the
defined RTL bit. Bits tied to x are now left unpaired and named in the output::

    rtl units: adec_sweep: 139 gate wires rebuilt at their RTL width
    rtl units: adec_sweep: 1 gate bits tied to x left unpaired: rms.square_high10[15]

The figures below come from ``scripts/rtl_units.sh`` on one thread, before and
after the change, on the RTL of this commit. The earlier count of 18,601 of
18,624 was taken before the sweep's queue and group slots were rewritten.

.. list-table::
   :header-rows: 1

   * - unit (depth)
     - proven before
     - proven after
     - time after
     - peak memory after
   * - ``adec_config`` (2)
     - 499 of 499
     - 499 of 499
     - 9 s
     - 161 MB
   * - ``adec_bit_alloc`` (2)
     - 1,136 of 1,136
     - 1,149 of 1,149
     - 51 s
     - 688 MB
   * - ``adec_sweep`` (3)
     - 18,633 of 18,658
     - 23,150 of 23,173
     - 1,419 s
     - 6.9 GB

The sweep took 1,182 s before the change. All 4,515 rebuilt bits and
``stage6_block`` are proven, and 23 cells stay open. None comes from a narrowed
wire. Their causes were found on the open part of the proof alone, with every
other cell kept as proven.

.. list-table::
   :header-rows: 1

   * - cells
     - cause
   * - ``next_set[2:0]``, ``next_offset_group[7:0]``
     - ``opt_dff`` moves the hold multiplexers of ``sweep_set`` and
       ``sweep_offset_group`` into the flop enables, and the names stay on
       the other input. In the netlist ``next_set`` is ``sweep_set + 1`` and
       ``next_offset_group`` lacks the ``group_end`` hold, so both differ from
       the RTL whenever the flop holds. The flops themselves are proven
   * - ``wrap_back_four`` result bits 1 and 0
     - the netlist selects x for both bits in some states where the RTL
       gives a defined value
   * - ``previous_read``
     - the netlist takes ``sweep_set > 0`` from the inverter it also names
       ``next_set[0]``, and ``equiv_make`` hands that reader the RTL's
       ``next_set[0]``
   * - ``sweep_offset_high[7:0]``, ``band_in_flight``
     - x from out-of-range selects in the RTL, ``map_slots[4*sec_chan+3]``
       for ``sec_chan`` 7 and ``spx_starts[pass_sub + 1]`` outside 1 to 17.
       In the free states of the induction the x reaches RTL flops, the
       netlist reads it through the paired wires, and its gates pass on x
       where the RTL's logic gives a defined bit

Without ``-undef``, ``sweep_offset_high`` and ``band_in_flight`` are proven at
three cycles and the other 14 stay open. With ``-undef`` and ``sec_chan`` held
below 7, a search over three cycles finds no counterexample for
``sweep_offset_high[0]``. None of the 23 points to a difference in the design's
behavior, but the sweep's proof is not closed. At 24 minutes it would also be
too slow for the default set, so it stays optional and ``make rtl-units
RTL_UNITS=adec_sweep:3`` fails.

With every select of the sweep bounded (Constant storage, below), no x from
a select reaches the proof any more. ``sweep_offset_high`` and
``band_in_flight`` are proven, and the 14 cells left open are
``next_set[2:0]``, ``next_offset_group[7:0]``, ``previous_read`` and the two
result bits of ``wrap_back_four``, with the causes given in the table above.
The figures come from ``make rtl-units RTL_UNITS="adec_config:2
adec_bit_alloc:2 adec_sweep:3"`` on one thread:

.. list-table::
   :header-rows: 1

   * - unit (depth)
     - ``060175a``
     - ``698a870``
   * - ``adec_config`` (2)
     - 504 of 504, 8 s
     - 504 of 504, 12 s
   * - ``adec_bit_alloc`` (2)
     - 1,172 of 1,172, 55 s
     - 1,179 of 1,179, 66 s
   * - ``adec_sweep`` (3)
     - 23,434 of 23,448, 1,943 s, 6.9 GB
     - 23,421 of 23,435, 1,599 s, 6.9 GB

The check's draw
----------------

Run 13's full sign-off read the final netlist of the current RTL as far
worse than run 11's: 259 RTL registers without a partner, 3,587 registers,
3 outputs and 4 lane SRAM address bits different. To find whether the
netlist or the check caused it, ``signoff run signoff/adec.toml --only rtl
-j 2`` was run alone on run 13's database from its own checkout
(``9f3ed59``), once with the default draw and once with ``--seed 7``, and
with ``--seed 7`` on run 14's database (``7e72f3e``, the same RTL):

.. list-table::
   :header-rows: 1

   * - netlist, draw
     - RTL registers without partner
     - registers read as different
     - outputs, SRAM inputs
   * - run 13, default
     - 259 (``status_substream[1]``, ``status_substream[0]``,
       ``frame_ctrl.core_substream[1]`` ...)
     - 3,587 of 22,507
     - 3 of 75, 4 of 1,310
   * - run 13, ``--seed 7``
     - 4 (the masking margins' bit 0 and ``s3_mask[1:0]``)
     - 127 of 22,765
     - 0, 0
   * - run 14, ``--seed 7``
     - 4, the same
     - 127 of 22,765, the same
     - 0, 0

The 127 are the unreset storage points above. The same netlist read under
another draw loses its pairing for hundreds of registers, so the jump comes
from the check's draw, not from the netlist, and the ``rtl`` row in
``signoff/pending`` keeps its ``tool:`` reason with these figures. From the
default draw's report::

    note: 259 registers of the RTL have no partner: status_substream[1], status_substream[0], frame_ctrl.core_substream[1], frame_ctrl.core_substream[0], transform.sequencer.fft_short[0] and 254 more
    note: 50 registers of the final netlist have no partner: _329086_, _329087_, _329088_, _329089_, _329090_ and 45 more

and from ``--seed 7``::

    fail registers: 127 of 22765 registers' next states differ from the RTL: configuration.cb_write_address[0], ...
    note: 4 registers of the RTL have no partner: bit_alloc.masking.slow_margin[0], bit_alloc.masking.fast_margin[0], bit_alloc.masking.s3_mask[1], bit_alloc.masking.s3_mask[0]

Constant storage
----------------

Every point of the ``--seed 7`` draw came from a register bit that keeps one
value from its first load on, which synthesis folded into a constant or
merged with another flop. The check left unpaired the bits that are loaded
with 1 some cycles after reset (lane 1's block, the odd slots, the margins)
and the two merged bits of the configuration, and read the logic behind them
as different. The RTL now keeps none of these bits as storage. Function and
latency are unchanged, and the bench passes all 15 runs with 13,708 cycles
for the slowest frame.

.. list-table::
   :header-rows: 1

   * - bits
     - value after the first load
     - now
   * - slot bases, ``queue_main``, ``queue_cpl``, ``record_main``,
       ``record_cpl``, ``stage2_base`` and the store's ``base``, bit 0
     - 0, because bases step by 6 from 0 in a ring of 10
     - bits 3:1 are kept
   * - nscale bank of each record and its stage copies, bit 0
     - 0, because the 8 banks are taken 6 at a time from 0
     - bits 3:1 are kept when the bank count is even
   * - ``coupling.rotation[p].slot3[0]``, ``store.slots[s].slot_block[0]``
     - bit 0 of ``p`` or ``s``
     - a constant of the position or slot
   * - ``coupling`` lane ``block_select[0]``, lane bank bit 0
     - bit 0 of the lane number
     - a constant of the lane when the lane count is even
   * - ``configuration.table_words[0]``, ``[8]``
     - ``table_base[0]``, and 0
     - bit 0 read from ``table_base``, bit 8 dropped
   * - ``masking`` fast margin bits 1:0, slow margin bit 0
     - 01 and 1 for every code of the tables
     - constants
   * - ``masking.s3_mask[1:0]``
     - read by no quantized bit, because delta, floor and SNR offset have
       no bits 1:0
     - not stored

The same change bounds every select of the sweep, the coupling unit and the
side information whose index can leave its vector. The tables read with a
3-bit channel or a 5-bit subband (slot map, ``chincpl``, ``chinspx``, band
structures, ``spx_starts``, dither and block switch flags, coupling slots and
blocks, band coordinates) are padded with zeros, so an index past the end
reads 0 and never x. Every index within range reads what it read before.

The check was run on the synthesized netlist after the scan swap: a folder
holding ``6_final.odb`` as a link to the build's ``2_scan.odb`` is named with
``-D build=``, and each run has its own ``--out`` folder.

.. list-table::
   :header-rows: 1

   * - netlist, draw
     - RTL registers without partner
     - registers read as different
     - outputs, SRAM inputs
   * - run 13, ``--seed 7`` (before)
     - 4
     - 127 of 22,765
     - 0, 0
   * - ``060175a`` synthesized, default
     - 7 (``store.slots[s].slot_block[0]`` for odd ``s``, ``s3_mask[1:0]``)
     - 120 of 22,727, all of them ``store.merged[239:120]`` behind the
       odd slots
     - 0 of 75, 0 of 1,310
   * - ``698a870`` synthesized, default
     - 0
     - 0 of 22,719, 36 undecided
     - 0 of 75, 0 of 1,310
   * - ``698a870`` synthesized, ``--seed 7``
     - 0
     - 0 of 22,718, 35 undecided
     - 0 of 75, 0 of 1,310

Both draws pass the check on the netlist of ``698a870``, in 899 s and 970 s.
From the default draw's report::

    PASS  rtl          7 of 7 items passed, 899 s
            note: not a full proof: 36 of 68878 compare points rest on 20000 random cycles (stream_in.crc_state[0], stream_in.crc_state[15], stream_in.crc_state[1] and 33 more)

The undecided points rest on 64 random runs of 20,000 cycles, which find no
difference. They are the squares of the RMS unit that ABC rebuilt
(``rms.square_middle10``, 16 bits), three bits of the stream CRC, and single
bits whose logic synthesis restructured. For fast margin bits 12:10 (every
fast margin is below 1,024) and bit 3 of the nscale bank copies,
``rms.finish_bank_base`` and ``rms.store_bank`` (no base is above 6), synthesis
used values that are never reached, which one step of induction from a free
state cannot see. The others are bit 2 of both ``record_bank`` entries,
``lowcomp[4]``, ``record_index[0][0]``, ``total_channels[3]`` and
``parser.spx_last_band[3]``, whose causes were not looked into. The
``--seed 7`` draw leaves the same points but ``spx_last_band[3]``.

The synthesized netlist, not the final one, was checked here, so the
``rtl`` row in ``signoff/pending`` stands until a layout of this RTL is
read.

Side information select copies
------------------------------

``si_read_buffer`` selected the buffer for the side information's flags,
both coordinate tables and the source blocks, and drove them all through one
flop and a buffer tree ahead of twelve levels of logic. The sweep now loads
the same value into four flops, one each for the flags, the coupling rows,
the extension rows and the source blocks and masters. The always block
carries ``(* keep *)``, which Yosys copies onto its flops, so ``opt_merge``
leaves the four apart. The synthesized netlist of ``698a870`` holds
``sweep.si_read_buffer[0]`` to ``[3]``, which feed 12, 32, 50 and 15 gates
through 1, 4, 5 and 1 buffers that ABC added. The check pairs the four as
clones of one RTL value. The top level only widens the wire to four bits.
Timing after placement was not run.

Not done
--------

The 14 open cells of the sweep were not removed. Leaving the renamed wires
out of the pairing or proving without ``-undef`` would each need a rule of
its own in the check, and none was adopted.

Bits that synthesis folds to 0, such as the low entry of ``cpl_bands`` and
``spx_bands`` or bit 15 of the coordinates and their copies, are still
stored. The check pairs them, so they were left.

The bench and gate-level runs of the new netlist come with run 10's sign-off.
The share of the extra cells that comes from ``-nofsm`` and the share from the
rename were not measured.
