Blanco-ADEC own checks
======================

Blanco-ADEC is signed off by the machine's ``signoff`` command. Seven checks of
the project's own cover what it does not measure: the scan chains of the final
netlist, X on the outputs after reset, the final utilization and Vt mix, the
clock tree's skew and insertion, the routed slack of the unpacker's bit
pointer loop, the equivalence of the units whose registers sign-off's
``rtl`` check cannot pair, and the unpacker's field rate in plain and GAQ
runs. Each prints its progress, ends with a line that says PASS or
FAIL, and exits non-zero on a failure. A check that cannot run (a missing
database, Liberty file or tool, a crash, a report it cannot read) fails too.

Running the checks
------------------

``make own-checks`` runs all seven on the final database of the build and names
those that failed. Each also has a target of its own. ``make own-checks-early``
runs the five that read no parasitics of sign-off (scan flush, reset, floorplan
figures, unit proofs and both field-rate runs) one after another, and ``make
own-checks-late`` runs the clock check and the pointer loop check at once.
``make signoff`` runs the first group beside sign-off and the second after it. The checks read the build
folder from ``CHECK_BUILD``, so ``make own-checks
CHECK_BUILD=/path/to/build CHECK_OUT=/path/to/scratch`` checks another build
and keeps its files apart.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - variable
     - default
     - use
   * - ``CHECK_BUILD``
     - ``$(FLOW_BUILD)``
     - build folder, with its ``lib`` folder of unpacked Liberty files
   * - ``CHECK_OUT``
     - ``$(CHECK_BUILD)/checks``
     - logs, netlists, traces and reports of the checks
   * - ``CHECK_DB``
     - ``$(CHECK_BUILD)/6_final.odb``
     - database for every check but the reset check, which runs on the RTL,
       and the field rate, which reads ``6_final.v`` beside it
   * - ``CHECK_CLOCK_DB``
     - ``$(CHECK_DB)``
     - database for the clock check, ``4_cts.odb`` before routing
   * - ``CHECK_FLOORPLAN_DB``
     - ``$(CHECK_BUILD)/2_floorplan.odb``
     - floorplan for ``flow/check_floorplan.tcl``
   * - ``CHECK_NETLIST``
     - empty
     - netlist for the scan flush in place of one written from ``CHECK_DB``
   * - ``CHECK_SPEF_DIR``
     - empty
     - folder of sign-off SPEF files, one for each corner

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - measures
     - fails when
   * - ``scan-flush``
     - length and polarity of each of the 16 scan chains
     - a chain is broken, has the wrong length or polarity, or the chains
       differ by more than one flop or miss a scan flop
   * - ``reset-x``
     - control outputs after the shortest reset
     - an output is X or Z
   * - ``floorplan-figures``
     - floorplan targets, row fill and SLVT share of the final database
     - a floorplan target misses, the row fill is above 62% or SLVT is above
       25% of the cells
   * - ``clock-tree``
     - insertion and skew at the flop and SRAM clock pins, SS and FF
     - insertion is above 444 ps or skew above 111 ps
   * - ``unpacker-loop``
     - setup and hold slack of ``unpacker.offset`` to itself, SS and FF
     - either slack is negative
   * - ``rtl-units``
     - equivalence of ``adec_config`` and ``adec_bit_alloc`` with the flow's
       synthesis of each
     - a cell stays unproven, or a proof times out or cannot be read
   * - ``field-rate``, ``field-rate-netlist``
     - fields a cycle in plain and GAQ runs of ``test=workload``, ``plain``
       and ``aht`` on the RTL, and of the workload on the final netlist
     - a cycle inside such a run passes without a field, other than a wait
       for input that the frame buffer does not hold yet

Scan flush
----------

The check writes the netlist from the database with ``write_verilog``, makes
functional cell models from the kit's typical Liberty files with Yosys, and
builds the netlist with Verilator. ``read_liberty`` leaves out the clock gate,
so the model in ``tb/cells`` stands for it, and ``rtl/macros`` models the
SRAMs. Taps, fill and decaps get empty models. The build takes about three
minutes on four threads and the run under a second.

The bench holds ``scan_en`` and ``scan_mode`` at 1 and shifts a 31-bit LFSR
sequence of its own into each ``scan_in`` for twice the longest chain plus 64
cycles. For each chain the judge finds the delay at which ``scan_out`` repeats
``scan_in`` bit for bit. That delay is the chain's length. SDFH flops have only
QN, so every flop inverts, and a chain of odd length must return the
complement and one of even length the sequence itself.

With ``F`` scan flops in the netlist, each chain must hold ``floor(F/16)`` or
``ceil(F/16)`` flops and all 16 together ``F``. A chain that never repeats its
input is reported as broken, with the number of unknown bits at its output.

Reset X
-------

An Icarus simulation of the RTL, in four states, holds ``rst_n`` low for the
8 cycles that the interface document requires, with every input idle,
``m_axis_tready`` high and scan off. SRAM contents start as X. From the first
edge of reset, ``s_axis_tready`` and ``m_axis_tvalid`` must be known. For 256
cycles after reset, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
every ``status_*`` output and ``irq`` must be known, and so must
``m_axis_tdata`` and ``m_axis_tuser`` in any cycle with ``m_axis_tvalid`` high.
Each X or Z is reported with its cycle.

Floorplan figures
-----------------

The target first runs ``flow/check_floorplan.tcl`` on the final database,
which judges the utilization of the L at the floorplan, the outline, notch,
macros, pins, scan chains and routing layers. It then measures the final
database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - definition and limit
   * - utilization of the L
     - cell and macro area over the L's core area, reported beside the 53%
       of the floorplan
   * - cells over the L
     - standard-cell area over the L's core area, reported only
   * - row fill
     - standard-cell area over the area of the rows, at most the global
       placement density of 62%
   * - SLVT share
     - SLVT cells over all standard cells, at most 25%

Taps, fill and decaps count in none of these. Cells are counted by the
flavour that ends their master's name, and a cell of no known flavour fails
the check.

Clock tree
----------

Each corner runs in its own OpenROAD session, because latencies mix when
several corners are loaded. The session reads the corner's Liberty files, the
database and ``constraints/func.sdc`` with the tree built, so the clock is
propagated. Parasitics come from the sign-off SPEF of the corner when there is
one (below). Without it they are estimated from the global routes when the
session has them, extracted with the kit's rules from a routed database, or
estimated from placement with clock wires on M4 and M5, as the clock tree
stage builds them, and the log says which.

The clock check takes the SDC's derates off, so that its figures are the
tree's own. The figure at a pin is the late arrival of the rising edge. The
check reports the least and greatest insertion at the flops and at the SRAM
clock pins (a lane bank's read and write clocks both count) and the skew over
all of them. The timer's own setup and hold skew go to the log.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - limit
     - value
     - reason
   * - skew, flops and SRAMs
     - 111 ps
     - 10% of the 1,111 ps period
   * - greatest insertion
     - 444 ps
     - the 5% derates charge up to a tenth of the insertion to a path whose
       launch and capture branches part at the root, and 40% of the period
       caps that at 4%

A clock pin that gets no clock fails the check. The SDC sets no clock slew
limit, so the worst slew at a clock pin is reported and not judged.

Unpacker loop
-------------

The bit pointer ``unpacker.offset`` and its one-hot copy
``unpacker.offset_select`` feed themselves every field and form the tightest
loop of the design. Loaded as for the clock check, the check finds the worst setup and
hold path from these 37 flops to their D pins with the SDC's uncertainty and
derates, and fails on a negative slack at either corner. The paths go to ``unpacker_loop_SS.txt`` and
``unpacker_loop_FF.txt``.

Without ``CHECK_SPEF_DIR``, the clock and loop checks take the newest
``build/signoff/*/parasitics`` folder whose SPEF for the corner is younger than
the database. An older SPEF belongs to another layout and is never read. A
SPEF is matched to its corner by ``SS`` or ``FF`` in its name.

RTL units
---------

Sign-off's ``rtl`` check cannot pair registers without reset that synthesis
makes constant or merges (see the run record on the RTL against the netlist).
For the units that hold them, the check synthesizes the unit alone with the
steps of ``flow/synth.tcl``, cuts the SRAM read data to shared inputs on both
sides, and proves the RTL and the synthesized unit equal with Yosys
(``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over two cycles,
``equiv_status -assert``). Two cycles suffice because every such register is
loaded from defined logic by then. ``RTL_UNITS`` names the units and depths.

``equiv_make`` pairs the wires of both sides by name, and only wires of equal
width. Synthesis drops the unread top bits of some wires, so each such wire of
the synthesized unit is rebuilt at its RTL width from the bits it kept before
the pairing. The dropped bits stay undriven, and ``equiv_make`` skips undriven
bits. A bit that synthesis tied to x after removing its flop is left undriven
as well, because under ``-undef`` an x on the synthesized side never equals a
defined RTL bit and would make the base case of the induction fail. The proof
prints the number of rebuilt wires and names every bit left unpaired. A wire to
rebuild that is a port, has an offset or is wider than in the RTL stops the
proof.

The sweep is not part of the default set. ``make rtl-units
RTL_UNITS=adec_sweep:3`` runs it, which takes about 24 minutes on one thread
and up to 7 GB, and it fails with 23 cells unproven. None of them comes from a
narrowed wire. They are wires that synthesis gave another function where their
value is not used, and two flops that read x from out-of-range selects in the
RTL (see the run record on the RTL against the netlist).

Field rate
----------

The unpacker takes one field a cycle, and it must keep that rate through
every run of plain fields (bap 3, 5 and 6 to 15) and
gain-adaptive fields (hebap 8 to 19). A run is a sequence of such bins in one
section. It ends at a field of another kind and with its section, so grouped,
VQ and zero bins and the pauses around them lie outside every run.

``tb/field_rate.sh`` builds the bench with ``ADEC_FIELD_PROBE`` and a probe
module that reads unpacker, fetch, dequantizer and stream input registers.
On the RTL the probe is ``tb/adec_field_probe.v``. For a netlist,
``tb/field_probe.py`` writes one that finds the same flops by name. The
sign-off bench is built without the probe and reaches nothing inside the
block.

A cycle inside a run without a field fails the run, whatever holds the take
back. The one exception is a refill for a dry input. When the fetch has a
free slot for the word the window lacks and the frame buffer does not hold
that word yet, the cycles without a field until the word arrives are allowed,
because the interface document lets ``s_axis_tvalid`` fall inside a frame.
Every other cycle without a field is a stall. The bench sorts stalls by what
held them (``field_ready`` low the cycle before, a missing chunk whose word
was in the frame buffer, or anything else), prints the first cycle and the
count of each kind, and counts one error when the run ends.

``make field-rate`` runs ``test=workload``, ``plain`` and ``aht`` on the RTL
into ``CHECK_OUT/field_rate``, in about half a minute on three threads.
``make field-rate-netlist`` runs the workload on ``CHECK_BUILD/6_final.v``
into ``CHECK_OUT/field_rate_netlist``, with cell models from the typical
Liberty files in ``CHECK_BUILD/lib``. On run 9's final netlist it took 10.6
minutes on three threads and 3.4 GB. The workload prints these figures ahead
of its verdict:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - meaning
   * - ``field_run_cycles``
     - longest streak of cycles with a field, of any kind
   * - ``mantissa_fields_per_cycle``
     - fields a cycle of the slowest channel, over its mantissa sections
   * - ``plain_gaq_fields_per_cycle``
     - fields over cycles of all plain and GAQ runs
   * - ``plain_gaq_held_cycles``
     - cycles of those runs without a field while ``field_ready`` was low
       the cycle before

On the RTL of the current design the runs give (``make field-rate``):

.. list-table::
   :header-rows: 1

   * - run
     - runs
     - fields
     - cycles
     - fields a cycle
     - stalled cycles
   * - ``test=workload``
     - 116
     - 12,324
     - 12,324
     - 1.000
     - 0
   * - ``test=plain`` (cases ``plain`` and ``exponents``)
     - 225
     - 20,340
     - 20,340
     - 1.000
     - 0
   * - ``test=aht``
     - 86
     - 7,674
     - 7,674
     - 1.000
     - 0

The workload also gives ``frame_cycles`` 13,708, ``field_run_cycles`` 654,
``mantissa_fields_per_cycle`` 0.262 and ``plain_gaq_held_cycles`` 0. No cycle
waited for a dry input.

The earlier design, up to commit 0602d39, failed both targets: 0.761 fields
a cycle in the workload's runs, 3,862 cycles held by ``field_ready`` in 101
of 116 runs, the same on the RTL and on run 11's final netlist. Its
coefficient store held one bin at a time for its read, merge and write (four
cycles of its own), and the lanes' reads, which come in bursts of eight and
took 40% of the workload's cycles, won its port. The store then spent 7.0
cycles a bin on average against a run's six, and the dequantizer's two
output entries and two queue entries filled. A temporary probe (not part of
the bench) charged 2,121 held cycles to store waits behind lane reads, 1,422
to the store's own read, merge and next-bin steps, 162 to queue entries held
by shorter bins ahead of a run and 157 to the six-point IDCT; 911 fell in a
run's first bin. Trials on copies of the RTL gave 0.968 with the store ahead
of the lanes, 0.986 with four queue entries as well, and 1.000 with the
run-start rule added. The specification's Field rate section states the three
rules.

Planted fault for review finding S1
-----------------------------------

Review finding S1 of the design review is covered by case ``coupling_off``
of ``test=coupling``. ``make fault-s1`` shows that the case catches a broken
rule. It copies ``rtl/`` to ``FAULT_S1_OUT/fault`` (``build/fault_s1`` by
default), applies ``tests/cases/faults/s1_coupling_flag.patch``, builds the
bench on the copy and on ``rtl/`` as it is, the way ``make sim`` does but without the exponent read check, and
runs ``test=coupling`` with seed 1 on both. The check passes only when the
RTL as it is passes, and the faulted copy finishes case ``coupling`` without
an error and then fails in ``coupling_off``, first with a sample or status
mismatch. The bench names a case only when it loads it, so each error is
charged to the case loaded last before it. A patch that does not apply or
changes nothing, a failed build, a run past 600 s or a log without a verdict
fails the check. ``FAULT_THREADS`` sets Verilator's threads (3), and
``scripts/fault_s1.sh --patch FILE`` plants another fault.

The planted fault takes the per-frame clear off ``hdr_cplinu`` in the parser
and lets the coupling flag only set it, so a frame with coupling leaves the
flag set in the frames after it. The header register is then shared between
frames, against the rule of S1. The frame after a coupled one reads a
coupling channel section that its stream does not hold, and its channel
sections from the wrong bits. Only ``coupling_off`` follows a frame with
coupling by one without, so case ``coupling`` passes.

Each trial below ran ``test=coupling`` with seed 1 on a copy of the RTL of
commit ``ac76d6c``. A bench build took about 50 s on three threads and each
run under 2 s. ``make fault-s1`` took 91 to 102 s in all.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - fault
     - outcome
   * - ``hdr_cplinu`` kept into the next frame (the planted fault)
     - ``coupling`` passes, and ``coupling_off`` fails in frame 1, the 2/0
       after the first 3/0, at cycle 64,466 with ``tag 0x0 (line 0 block 0
       position 0): got 0xf56dda, expected 0xf56daa``. Seeds 2 to 4 give
       the same first mismatch.
   * - the sweep ends a frame one channel early
     - case ``coupling`` fails in frame 0 at cycle 14,498 on line 5 (LFE),
       the frame's last channel
   * - a channel counts as swept at its last read, not when the lanes take
       its last group
     - case ``coupling`` fails in frame 5, its last, at cycle 52,335 on
       line 1, blocks 4 and 5. With the core's clock gate held open the
       same fault passes both cases, so the core clock stopped with the
       last group still in the sweep's pipeline.
   * - slot bases kept from frame to frame
     - passes. A frame starts only after the last sweep of the one before,
       so its writes and reads use the same bases wherever they begin, and
       the bench cannot see the restart at 0.
   * - writes of an uncoupled channel in a coupled frame no longer wait for
       the channel before
     - passes

A fault that lets frames overlap cuts off the sweeps of the frame before,
because a frame start clears the sweep, so it fails case ``coupling``
before ``coupling_off`` runs. The second row shows this, and so did an
earlier trial in which a frame left the core when its parsing ended, which
the watchdog stopped in case ``coupling``. The last row is a weakness of
the bench: ``test=coupling`` does not show that the write wait of review
finding R2 is needed for such a channel. No other test was run on that
fault.

Exponent read check
-------------------

``make sim`` builds the bench with ``tb/adec_exponent_check.v`` and
``ADEC_EXPONENT_CHECK``. The check reads registers of the bit allocator and
the exponent unit, so the sign-off bench is built without it. For every
exponent read that the bit allocator issues, the check takes the store entry
by the specification's rule (``absexp`` for bin 0, entry ``(b - 1) >> s``
otherwise, with ``s`` from the strategy that the exponent unit receives with
the section's ``absexp``). Three cycles later the bit allocator's first stage
must hold that value and its data flag must be set, and the flag must be
clear in every cycle that follows no issue. Each miss is a bench error. The
run ends with a line of figures, and a run that checked no read fails. All
twelve runs of the sign-off bench pass with the check, between 4,370 reads
(``aht``) and 17,198 (``stalls``).

.. list-table::
   :header-rows: 1

   * - ``make sim TEST=``
     - reads
     - bin 0 under D25 or D45
     - cycles with a full bap FIFO holding allocation
     - issues after such a hold
     - reads ending while it was full
   * - ``stalls``
     - 17,198
     - 80
     - 18,847
     - 6,718
     - 4,442
   * - ``plain`` (cases ``plain`` and ``exponents``)
     - 17,076
     - 60
     - 11,434
     - 6,640
     - 4,472
   * - ``exponents``
     - 4,686
     - 14
     - 3,305
     - 1,869
     - 1,258

Each fault below was planted in a copy of the RTL, which was then built the
way ``make sim`` builds and run with ``TEST=exponents`` and ``TEST=stalls``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - outcome
   * - bin-0 flag decoded after the shift
     - both fail on the check, first with ``bin 0 with shift 2 captured 11,
       store entry 3`` in ``exponents`` (the D15 exponent of bin 64)
   * - ``read_exponent`` loads only while the bap FIFO has room
     - both fail on the check at once
   * - the wait stage of allocation holds while the bap FIFO is full
     - both fail with a data flag missing three cycles after an issue
   * - the LFE keeps the group size of the section before
     - both fail on the check at the LFE's bin 2
   * - ``chexpstr`` 0 keeps the strategy of the section before
     - ``exponents`` fails on PCM in frame 1, line 1 (C). ``stalls`` passes,
       since the check reads the strategy that the parser hands on.

The unit bench ``tests/unit/adec_exponent_tb.v`` drives the exponent unit
alone through 400 random sections and reads every bin back through the
registered selects. ``make unit`` runs it (see Unit benches). It fails on the
first and fourth faults above, which ``make unit-selftest`` plants in a copy
of the RTL.

Side information read check
---------------------------

``make sim`` also builds ``tb/adec_side_info_check.v`` with
``ADEC_SIDE_INFO_CHECK``. The side information looks up each lane's source
blocks and the masters a cycle ahead of its coordinate read, and the check
shows that it reads what a lookup at the read would give. It rebuilds the
read address (set, buffer, coupling band and SPX band) from the sweep's stage
2 registers and ``latch_buffer`` by the old rule, and in every cycle after
the first reset it compares the band, buffer copies, ``cpl_from``,
``spx_from`` and both masters with a lookup in the current source blocks and
masters. It also registers ``cplco`` and ``spxco`` from the coordinate rows by
the specification's formula and compares them with the outputs. Each miss is a
bench error, and a run that compared no cycle fails. The check is written for
``LANES`` = 2.

All twelve runs of the sign-off bench pass with it on the RTL and bench of
``2b61c7c``. The last
column counts lane lookups whose source entry a write of the cycle before
changed, which the lookup must see.

.. list-table::
   :header-rows: 1

   * - ``make sim TEST=``
     - cycles compared
     - cycles with a slot read
     - lookups changed by a write
   * - ``config`` (cases ``config`` and ``cut_packet``)
     - 113,457
     - 36,096
     - 0
   * - ``plain``
     - 99,229
     - 36,864
     - 0
   * - ``aht``
     - 29,509
     - 9,984
     - 0
   * - ``coupling``
     - 107,951
     - 38,400
     - 13
   * - ``spx``
     - 48,441
     - 20,736
     - 13
   * - ``blksw``
     - 32,936
     - 12,288
     - 0
   * - ``errors`` (cases ``errors``, ``header_end`` and ``silence_acmod4``)
     - 194,594
     - 36,936
     - 4
   * - ``stalls``
     - 213,549
     - 46,848
     - 6
   * - ``reset_mid``
     - 76,931
     - 22,320
     - 0
   * - ``reset_random SEED=2``
     - 49,732
     - 16,133
     - 0
   * - ``workload``
     - 75,640
     - 27,648
     - 16
   * - ``directed`` (cases ``directed`` and ``silence_hold``)
     - 153,486
     - 48,216
     - 28

Each fault below was planted in a copy of the RTL, which was then built the
way ``make sim`` builds and run with ``TEST=coupling``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - outcome
   * - the lane lookup reads the source blocks before the cycle's write
     - fails at cycle 2,913 (lane 0 source 7 where the lookup gives 0), and
       ``cplco`` differs in the next cycle
   * - between slots ``si_next_buffer`` takes ``latch_buffer`` a cycle late
     - fails at cycle 4,858 on the buffer copies and the masters, and on
       ``cplco`` in the next cycle

Unit benches
------------

``make unit`` builds each bench in ``tests/unit`` with Icarus (``iverilog
-g2012 -Wportbind``) on ``rtl/*.v``, ``rtl/macros/*.v`` and ``tb/cells/*.v``,
runs it with ``vvp`` in ``build/unit`` and prints each verdict as it comes.
``make ci`` runs it as the part ``unit``, and ``make unit
UNIT_BENCHES=adec_exponent_tb`` runs only the benches named. A bench fails on
any of these:

- a build error, or an input port left open
- a build or a run longer than 600 s (``UNIT_SECONDS``)
- a line that begins with ERROR or FAIL (Icarus prints a failed assertion as
  ERROR), a non-zero exit, or a log without PASS

An open input is an error because Icarus floats it at z, and a clock gate
whose enable or ``test_enable`` is z clocks on every x edge, so the bench
cannot tell it from a working gate. The exponent and transform benches gate
their unit's clocks as frame control does, and the others run their units on
a clock that never stops. Every bench holds ``test_enable`` low, so scan mode
is not covered here.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - bench
     - unit and cases
     - run (s)
     - planted fault and the failure it gives
   * - ``adec_config_tb``
     - configuration: reset state, channel maps, codebooks of every size,
       bad codebooks, interrupt enables and clears, unknown types, packets
       back to back and without gaps, reset to the defaults
     - under 1
     - channel map taken from the second data beat: ``ERROR map``, 5 errors
   * - ``adec_exponent_tb``
     - exponent unit: 400 random sections and the extremes read back bin by
       bin, then 100 random sections with the unit clock stopped at random,
       during which every entry of the exponent file and the read register
       must hold (2,374 stops, 199 with a group write pending)
     - 63
     - the first and fourth faults under Exponent read check: bin 0 of a
       D25 section and bin 2 of the LFE read wrong; ``file_enable`` without
       ``unit_enable``: ``entry 3 written while the unit clock was stopped``
   * - ``adec_frame_ctrl_tb``
     - frame control: silence for failed frames and its order behind PCM,
       events, status and interrupts, the clock enables in reset and when
       idle, and the window enable in every cycle that silence is offered
     - 1
     - ``enable_window`` without ``silence_waiting``: ``window gate closed
       with silence offered``
   * - ``adec_stream_in_tb``
     - stream input and frame buffer: random frames and configuration
       packets with CRC, size and substream faults, full rate, a full
       buffer, reset inside a frame, and no packet dropped, since none is
       cut (the top-level bench sends cut packets in its case ``cut_packet``)
     - 3
     - the frame buffer's ``write_ready`` tied to 1: ``ERROR word 0 of
       packet 1``; a cut taken at each last beat: ``packet dropped without
       a cut``
   * - ``adec_transform_tb``
     - transform lanes and window behind their gates: four frames with
       ``m_axis_tready`` low 25% of cycles, against the ROM tables
     - 53
     - the window value gate enabled by ``~unit_enable``: the window's gate
       assertion, then 9,216 errors
   * - ``unpacker_rate_tb``
     - unpacker: one field a cycle in a plain run and GAQ runs with
       ``gaqmod`` 0 to 3
     - 1
     - the gain map of ``gaqmod`` 2 set to that of ``gaqmod`` 1 (gain 2 in
       place of 4): ``FAIL field 1``

The run times are from ``make unit`` on ``34753c5`` (121 s in all, one
thread, beside a layout run). ``make unit-selftest`` plants each fault of
the table in a copy of ``rtl/`` under ``build/unit/selftest``, runs the
bench on it and passes only if the bench fails with the expected message.
It also removes the frame buffer's ``test_enable`` from a copy of
``unpacker_rate_tb``, which must fail as an input left open. It took 199 s
on the same commit, and ``make own-checks-selftest`` does not run it.

The benches for the stream input and frame control connect one port a line
in the module's order. An input added to either unit fails its bench as left
open, and a port removed or renamed stops the build.

Self tests
----------

Each check has a target that builds a broken input in a scratch folder under
``CHECK_OUT``, runs the check on it and passes only when the check fails for
the expected reason. ``make own-checks-selftest`` runs all seven.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - target
     - broken input
     - expected failure
   * - ``scan-flush-selftest``
     - the netlist with chain 3 stuck at 0 at its 100th flop, three flops of
       chain 5 skipped and an inverter put into chain 7
     - chain 3 broken, chain 5 too short and the chains unbalanced, chain 7
       of the wrong polarity
   * - ``reset-x-selftest``
     - ``adec_frame_ctrl.v`` without the reset of ``status_dialnorm``
     - ``status_dialnorm`` X after reset
   * - ``floorplan-figures-selftest``
     - the database with every RVT cell made SLVT and every third row removed
     - row fill and SLVT share over their limits
   * - ``clock-tree-selftest``
     - the database with 12 hold buffers in front of the clock pin of one
       pointer flop
     - that flop the latest sink, and the check failing
   * - ``unpacker-loop-selftest``
     - the database with 40 hold buffers in front of the D pin of one pointer
       flop
     - negative setup slack at that flop
   * - ``rtl-units-selftest``
     - ``adec_config`` with ``table_base`` computed with ``- 1`` in place of
       ``- 2``, and ``adec_bit_alloc`` with bit 0 of the masking unit's
       ``quantized`` set, each on the synthesized side only
     - ``table_base`` and the rebuilt ``masking.quantized`` unproven
   * - ``field-rate-selftest``
     - the workload on the RTL with the unpacker's take held low for one
       cycle after 1,000 plain and GAQ fields, in a cycle with both chunks in
       the window and ``field_ready`` high the cycle before
     - the stall error as the run's only error, and that cycle as the one
       stall with chunks and ``field_ready``
   * - ``fault-s1-selftest``
     - an empty patch, and a patch that changes only the title comment of
       ``adec_parser.v``
     - the patch refused as planting nothing, and the faulted bench passing
       ``test=coupling``

``make own-checks-selftest`` does not run ``fault-s1-selftest``, which
takes about 100 s for its two builds.

The held cycle delays the unpacker by one cycle and changes no sample. The
self test also requires the monitor to sort the held cycle apart from any
stall of the design's own, since the earlier design had many. Holding the take needs the
RTL, so the netlist probe cannot run the self test.

Hand-off views
--------------

Beside the seven checks above, ``make views`` reads back the views that it
writes for the SoC integrator in ``build/adec/views``, and stops if they do
not read or do not agree with the final database. ``make views-check`` runs
the readback alone. It reads the folder from ``VIEWS_DIR``, writes its logs
and figures to ``VIEWS_OUT`` (``build/adec/views_check``), and
``VIEWS_CORNERS`` and ``VIEWS_MODES`` narrow it to some corners or modes.
The figures of a passing run are copied to ``views/readback.txt``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - view
     - what the readback requires
   * - ``adec.gds``
     - a stream that opens with a header, ends with ENDLIB and holds the
       structure ``adec``
   * - ``adec.lef``
     - reads after the kit's technology LEF as a block, has one signal pin
       for each port bit of the netlist, ``VDD`` and ``VSS`` on M8 and M9
       only, obstructions on M1 to M7 that cover the L and leave one
       rectangle open at the northeast corner, and none on M8 or M9
   * - ``adec_SS.lib``, ``adec_FF.lib`` (late) and ``adec_SS_early.lib``,
       ``adec_FF_early.lib`` (early)
     - read into OpenSTA with ``read_liberty -max`` and ``-min``, have one
       pin for each port bit, the abstract's supplies as ``pg_pin`` groups,
       and ``related_power_pin`` and ``related_ground_pin`` on every pin
   * - ``adec.v``
     - links against the kit's Liberty files and the SRAM models, where
       only cells without pins (fill, decaps, taps) may lack a Liberty cell
   * - ``adec_SS.spef``, ``adec_FF.spef``
     - read onto the netlist, where only drivers without a load may go
       without parasitics
   * - ``adec_func_*.sdc``, ``adec_shift_*.sdc``
     - read on a wrapper that holds one instance of the model, and leave
       untimed only the ports under case analysis

The timing comparison runs in functional mode at SS and FF, each session in
OpenSTA on its own. The wrapper is timed through the late and early models
with ``adec_func_<corner>.sdc``, and the netlist with its SPEF under
``constraints/func.sdc``, both without derates, since the models hold none.
The netlist's copy of the constraints names the reference register of the
model's SDC (its ``Reference clock pin`` comment) in place of
``at_mean_arrival``: in OpenSTA without the database, sign-off's helper
counts the SRAM clock pins in the mean, which OpenROAD leaves out, and it
picked a register about 1 ps off the model's on run 20.
For every input the check takes the worst setup and hold slack of the paths
from it, for every output the worst late and early slack of the paths to it,
and it reports the model's slack minus the netlist's. Differences go to
``differences_func_<corner>.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - limit
     - value
     - reason
   * - model better than netlist
     - 3 ps
     - the model's tables are scalars at one clock edge; the port pins
       carry their nets' least and most capacitance, so the budget's
       driving cell at ``clk`` sees what it sees on the netlist
   * - model worse than netlist
     - 20 ps
     - setup arcs are taken with the driven edge at each input and hold
       arcs with an ideal edge, which on the longest input wires reads up
       to 17 ps worse than the netlist at SS

A port timed on one side only fails the check. Shift mode is read on the
wrapper at both corners but not compared: with ``scan_mode`` held high,
OpenSTA carries no clock through the kit's integrated clock gates, and the
netlist leaves the flops behind them, ``scan_in`` and ``scan_out``
unclocked (39,061 unconstrained endpoints at SS on run 9).

On run 9's final database the readback passed in about 3 minutes on two
threads, with these ranges of the model's slack minus the netlist's:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output late
     - output early
   * - SS
     - -8.91 to +2.21 ps
     - -17.09 to -2.60 ps
     - -0.11 to +0.83 ps
     - +1.24 to +2.11 ps
   * - FF
     - -7.20 to +0.81 ps
     - -4.72 to +1.11 ps
     - +0.07 to +0.94 ps
     - +0.27 to +1.02 ps

On run 20's final database the readback first failed at SS: every input's
setup slack read 3.06 to 3.08 ps better on the model than on the netlist.
The models then gave ``clk`` one capacitance, 2.43 fF, where the kit's
clock root buffer has a rise range of 1.80 to 2.35 fF, so the budget's
driving cell reached the model 1.9 ps later on the early edge than on the
netlist; the other 1.0 ps was the reference register, which the flat
session picked afresh. With both fixed the readback passes (``make views``
on run 20, four threads, about 4 minutes a corner):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output late
     - output early
   * - SS
     - -0.08 to -0.05 ps
     - -3.20 to -2.81 ps
     - +0.04 to +0.93 ps
     - -0.98 to -0.06 ps
   * - FF
     - +0.00 to +0.03 ps
     - -1.46 to -1.28 ps
     - +0.03 to +0.86 ps
     - -0.82 to -0.07 ps

``make views-check-selftest`` runs the readback twice on broken copies of the
views in ``VIEWS_OUT/selftest`` and passes only if both fail for the
expected reason. A copy of ``adec_SS.lib`` cut to half its length must fail
to read. An ``adec_FF_early.lib`` that holds the late tables must make the
outputs' early slack read better than the netlist's, by 9.9 to 15.9 ps on
run 9.
