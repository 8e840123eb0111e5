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

``opt -purge -keepdc`` would clear the 32 unmatched points but none of the
differs, because the record bits are folded inside ``synth`` before the
flattening, so it is not used.

Stand-in
--------

A two-step Yosys equivalence of each unit against the flow's synthesis of the
same unit stands in for the check (``make rtl-units``). Its results are in
the run records and in ``signoff/pending``. The check is seen to fail on a
unit whose synthesized copy was broken on purpose.

Not done
--------

The bench and gate-level runs of the new netlist come with run 10's sign-off.
The share of the extra cells that comes from ``-nofsm`` and the share from the
rename were not measured.
