Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and who worked concrete cases through it.
The first round found the cases R1 to R16, the second S1 to S6, and a review
after the RTL changes for setup found T1 to T4, and a review after the side
information read moved a cycle ahead found U1 to U5. The power recovery
work added P1 to P5. Each row gives
the failing case, its severity, the fix that the specification now carries (or
the reason for none), and the test or run that covers it. Bench runs are named
by their plusargs (``test=coupling``); cases are the files in ``tests/cases``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - All side information ahead of the channel sections: a 5.1 frame stalls
       on C's coordinates while the store holds two channels (deadlock); five
       coupled channels at 18 bands need about 4,600 bits of coordinates.
     - serious
     - Each channel section carries its own side information; the header keeps
       only frame-level fields; two side-information buffers.
     - ``test=coupling`` (5.1, five coupled channels, new coordinates in every
       block); cell counts of the first synthesis in ``runs/``
   * - R2
     - The coupling channel advanced the slot base without being read, so the
       next frame's first channel overwrote LFE blocks 2 to 5, and in 2/0 the
       next coupling channel overwrote blocks that R still needed.
     - serious
     - The base advances only for lane-read channels; the coupling channel
       takes its first coupled channel's slots; writes wait for the blocks they
       overwrite; frames never overlap in the store (S1).
     - slot-ownership assertion of the C model on every case;
       ``test=coupling`` (back-to-back 5.1 and 2/0 with coupling)
   * - R3
     - Delay forwarding from lane 0 to lane 1 assumed equal step positions; a
       short block gives its delay half from its second 64-point transform.
     - serious
     - Step order defined for each of the four pair types, with a skew
       register where the types differ.
     - ``test=blksw`` (long/long, long/short, short/long, short/short)
   * - R4
     - Annex E block-ordered frames cannot be parsed channel by channel; with
       AHT a one-pass decode needs 36 channel-blocks against room for ten.
     - serious
     - No fix inside the memory plan. The block takes the channel-ordered
       frame (``chanord`` 1) that the demux delivers; block order is listed as
       unsupported.
     - ``test=errors`` (frame with ``chanord`` 0 and its status)
   * - R5
     - Annex E's VQ tables hold 956 vectors; the codebook SRAM holds 512.
     - serious
     - No fix inside the macro. The loadable tables have 4 to 256 vectors (508
       in all); ``vqfull`` 1 is unsupported.
     - ``test=config`` (every table loaded, a VQ frame on each hebap)
   * - R6
     - Recounted cells are about 60,000 with two lanes and 50,000 with one; a
       nearest-size rule would pick one lane and miss 16,000 cycles.
     - serious
     - Two lanes are kept unless they exceed the 330,000-cell ceiling (Size
       section of the specification) or cannot be placed (S2); the counts for
       one, two and three lanes are recorded.
     - first-synthesis record in ``runs/``
   * - R7
     - With lanes waiting for a whole section and the writer waiting for a
       whole first sweep, the unpacker had 1,152 cycles for mantissas.
     - moderate
     - A channel's sweeps start once it is written; the next writer follows
       the current channel's first sweep bin by bin, so a section has the whole
       1,728-cycle channel period.
     - ``test=workload`` (``FIGURE frame_cycles``)
   * - R8
     - Read-merge-write costs two store accesses a bin, so VQ runs sustain
       about 0.3 fields a cycle and grouped runs 0.55 to 0.8.
     - moderate
     - Rates stated per mantissa kind; the one-field-per-cycle demonstration
       uses a GAQ or ungrouped run. The two accesses fit the port only if the
       store may use any free port cycle: a bin waiting for the store now
       takes the port ahead of the next lane read, the dequantizer queues
       four bins, and a run's first field waits for the queue to empty
       (specification, Field rate).
     - ``tests/unit/unpacker_rate_tb.v`` (fields and cycles); ``make
       field-rate`` and ``make field-rate-netlist`` on the whole block
   * - R9
     - SPX noise needs each band's RMS before any SPX bin can leave.
     - moderate
     - RMS pre-pass over the source words of all six blocks before the
       channel's first sweep; its reads are counted in the port budget.
     - ``test=spx`` (sources inside the coupling range too)
   * - R10
     - A configuration packet right behind a frame changed the map and the
       codebook under it; a load into an idle block met a stopped clock.
     - moderate
     - A packet waits at its first beat until every frame ahead has sent its
       last sample; the stream input and configuration run on the ungated
       clock.
     - ``test=config`` (packets between frames and into an idle block)
   * - R11
     - A VQ frame before any codebook load gave PCM from SRAM contents before
       reset.
     - moderate
     - A loaded flag for each table, cleared by reset; a missing table gives
       zero and event 5.
     - ``test=config``; gate-level runs from random starts
   * - R12
     - With the reset registered once, ``s_axis_tready`` stayed high one cycle
       into reset; a registered ``m_axis_tready`` is a cycle late.
     - moderate
     - ``rst_n`` is ANDed into the D inputs of the ``s_axis_tready`` and
       ``m_axis_tvalid`` registers; ``m_axis_tready`` loads the output
       register; after reset beats are dropped to the next first-beat mark
       (S4).
     - ``test=reset_mid``, ``test=reset_random``
   * - R13
     - A frame whose input stalled and then failed its check had already sent
       channel 0 and rewritten its overlap line.
     - moderate
     - A frame's first sweep waits for its size and CRC check.
     - ``test=errors`` and ``test=stalls``
   * - R14
     - Turned, the overlap SRAM's M4 supply stripes run parallel to M5, so an
       M5 macro grid crosses none of them.
     - moderate
     - The power grid script still lays straps over the stripes of any turned
       macro, but the overlap SRAM now stands upright (L2), so its stripes
       cross the M5 macro grid like those of the other SRAMs.
     - sign-off ``grid`` and ``ir``; layout picture in ``runs/``
   * - R15
     - The empty mark of an overlap line cleared at the first write while lane
       0 still read the line.
     - moderate
     - The mark clears at the end of the first block set that writes the line.
     - ``test=reset_mid`` (first frame after reset); gate-level runs
   * - R16
     - An uncoupled channel after two coupled ones waited for the whole
       coupling range, holding the lanes about 720 cycles.
     - moderate
     - In the coupling range the first uncoupled channel takes the coupling
       base plus 6 and overwrites only dead coupling blocks 0 and 1.
     - ``test=coupling`` (3/0 with L and R coupled, C uncoupled)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - Frame N (3/0, L and R coupled from base 0, C uncoupled) is followed at
       once by frame N+1 without coupling, whose first channel overwrites C's
       coupling-range blocks 2 to 5 before C's last sweeps; the lanes also
       still need N's ranges and band structure.
     - serious
     - The unpacker starts a frame only after every sweep of the frame before
       it has ended, so header registers, slot map and side information are
       never shared between frames, and both bases restart at 0.
     - ``test=coupling``, case ``coupling_off`` (four 3/0 frames with L and
       R coupled and C uncoupled across the whole coupling range, each
       followed at once by a 2/0, 5.1, 3/0 or 1/0 frame without coupling);
       C-model slot ownership; ``make fault-s1``, whose planted fault
       (``hdr_cplinu`` kept into the next frame) passes case ``coupling``
       and fails ``coupling_off``
   * - S2
     - The nearest-size rule for ``LANES`` selects one lane, which misses the
       16,000-cycle frame time and drops two SRAMs.
     - serious
     - ``LANES`` stays 2 unless two lanes exceed the cell ceiling or cannot be
       placed; no target is restated.
     - first-synthesis record in ``runs/``
   * - S3
     - Coupling-channel dither was added before the coupled channels' dither
       flags were known, and scaled the same noise into every coupled channel.
     - serious
     - The coupling channel stores zero with a zero-bap flag and its exponent
       in the side bits; the coupling unit adds independent noise for each
       coupled channel under its own flag.
     - ``test=coupling`` (coupled channels with differing dither flags)
   * - S4
     - A reset in mid-packet left the demux's rest of a codebook load to be
       read as a new packet.
     - serious
     - TUSER marks every packet's first beat; after reset beats are dropped
       until one carries the mark.
     - ``test=reset_mid`` (reset at beat 300 of a 768-beat load)
   * - S5
     - A CRC failure that changed ``acmod`` sent silence on the corrupt
       header's lines and left the old overlap in place.
     - serious
     - TUSER carries the substream; a failed frame gives silence on the lines
       of that substream's last good frame, which are then marked empty.
     - ``test=errors``
   * - S6
     - PCM leaves out of time order, and the tag was undefined.
     - serious
     - The tag is line, block and position in ``m_axis_tuser``; the interface
       document states that the mixer stores samples by tag.
     - every bench run compares samples by tag

Review of the RTL changes for setup
-----------------------------------

After the three RTL changes for setup (lane twiddles as Booth digits, the
exponent read register moved into the exponent unit as one-hot row and column
selects, the unpacker's one-hot pointer pick), the specification was reviewed
again and the cases T1 to T4 were found. In each of them the RTL already did
the right thing, and only the specification's text was unclear. Each fix is
text, and each case now has a test that was seen to fail on a copy of the RTL
with the fault planted (not kept). The exponent read check is built by ``make
sim`` only (Own checks, Exponent read check).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - Bin 0 is offered as ``8'hff`` and shifted by the group size. If its
       flag were decoded after the shift, bin 0 of a D45 or D25 channel would
       read entry 63 or 127, which a D15 channel before it filled with the
       exponents of bins 64 and 128.
     - medium
     - Text only. The RTL decodes the flag from the unshifted offset
       (``read_first``), and the flag overrides the entry. The specification
       now states that bin 0 reads ``absexp`` under every strategy and that
       the flag is decoded before the shift.
     - case ``exponents`` in ``test=plain`` (D15 channel with 11 and 10 at
       bins 64 and 128, then D45 and D25 channels with ``absexp`` 3 and 4);
       exponent read check; ``tests/unit/adec_exponent_tb.v`` (``make
       unit``). With the flag taken after the shift, all three fail, as do
       ``test=plain``, ``aht``, ``workload`` and ``directed``.
   * - T2
     - The moved read registers have no stated enable, so a full bap FIFO
       might seem to stall a read between issue and use, and the exponent
       would then belong to another bin.
     - medium
     - Text only. Both units' read registers and the bit allocator's read,
       wait and data stages have no enable, and an issue needs room for its
       result (``psd_count + psd_pending`` below 4, ``bap_reserved`` below
       4), so no read is in flight across a stall. The specification now
       states this credit rule.
     - exponent read check on ``make sim TEST=stalls``: 17,198 reads, 6,718
       issued after the full FIFO held allocation, 4,442 ending while it was
       full. An enable on ``read_exponent`` under a full FIFO, and a wait
       stage held there, each fail it at once.
   * - T3
     - The group size of the read shift was not defined for ``chexpstr`` 0
       (A/52's reuse) or for the LFE, which could keep the size of the D45
       section before it.
     - low
     - Text only. The parser substitutes D15 for ``chexpstr`` 0 and for an
       LFE ``chexpstr`` other than 1, with a format error, and the exponent
       unit takes the size with each section's ``absexp``. The specification
       now says so, and the interface document that nothing is reused.
     - case ``exponents`` (5.1 with D45 Rs and an LFE with six different
       exponents; 3/0 with D45 L, ``chexpstr`` 0 on C and an LFE with
       ``chexpstr`` 3). An LFE that keeps the size fails the case, the
       exponent read check and ``test=plain``, ``aht``, ``workload``;
       ``chexpstr`` 0 that keeps the strategy fails the case and
       ``test=errors``.
   * - T4
     - The GAQ gain was described as a field of its own, yet a GAQ bin is
       claimed every six cycles.
     - low
     - Text only. The unpacker takes the gain with the bin's first mantissa
       as one field (``length0`` to ``length2_escape`` include it). The
       specification now says so and lists the candidate lengths for each
       ``gaqmod``.
     - ``tests/unit/unpacker_rate_tb.v`` (``make unit``), now with
       ``gaqmod`` 0 to 3: 438 fields of 73 bins in 438 cycles each; ``make
       field-rate`` (``aht``). Gain 2 in place of 4 under ``gaqmod`` 2 fails
       the bench (``make unit-selftest``).

Review of the side information read
-----------------------------------

After the side information read moved a cycle ahead (the sweep gives the
address at stage 2, and the side information registers each lane's source
blocks and the masters beside its coordinate rows), the specification was
reviewed again and the cases U1 to U5 were found. In four of them the RTL
does the right thing and the fix is text. U5 also leaves one case open for a
one-lane build. The side information read check is built by ``make sim``
only (Own checks, Side information read check). In every cycle after the
first reset it compares the bands, the three buffer copies, each lane's
``cpl_from`` and ``spx_from``, both masters, ``cplco`` and ``spxco`` with a
lookup by the rule that held before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - U1
     - One coupling master and one SPX master for each buffer, shared by both
       lanes, where A/52 sends the masters with each block's coordinates. A
       channel whose blocks used different masters would be scaled wrongly.
     - reported high, text only
     - The frame format sends ``mstrcplco`` once for each coupled channel
       section and ``mstrspxco`` and ``spxblnd`` once for each SPX channel
       section, ahead of the blocks' ``cplcoe`` and ``spxcoe``. The parser
       writes each once into the section's buffer (``S_MSTRCPL``,
       ``S_SPXHEAD``), and a buffer holds one section, so one master for each
       buffer is exactly what the format carries. The specification now says
       so.
     - case ``coupling`` in ``test=coupling``: ``mstrcplco`` 0, 1, 1, 0, 0
       across the five coupled channels of the first frame, and mixed in two
       more frames. Case ``spx``: ``mstrspxco`` and ``spxblnd`` differ between
       channels in four of its six frames. Cases ``workload`` and
       ``directed`` mix masters as well. Every run compares PCM with the C
       model, which scales by each section's own masters.
   * - U2
     - The flags (``blksw``, ``dithflag``, ``spxblnd``) are read through the
       side information's own copy of the buffer select, and nothing said
       when the sweep latches them relative to a change of buffer.
     - medium, text only
     - The three copies take at every edge what the sweep's stage 3 buffer
       register took before (the slot's buffer, ``latch_buffer`` between
       slots, 0 after an abort or reset), so the flags change at the same
       edges as before. The specification now states this and the latch
       timing: no slot is issued in the request cycle or the four after it,
       the flag copy holds the channel's buffer from the third cycle after
       the request at the latest, and the flags are taken at the end of the
       fourth. The two-cycle margin comes from reading the RTL, and no check
       measures it.
     - side information read check on all twelve runs, which compares the
       flag copy (``flag_buffer``) with the old rule in every cycle. The flags
       are read from that copy alone. Planted, ``si_next_buffer`` taking
       ``latch_buffer`` a cycle late fails it at cycle 4,858 of ``coupling``.
   * - U3
     - The claim that ``cplco`` and ``spxco`` are unchanged assumes that no
       slot holds between stages 2 and 4. A hold there would leave the
       registered source blocks one slot off.
     - medium, text only
     - The slot pipeline has no hold. ``stage_valid`` and every stage
       register move on every cycle, and the sweep holds work back only at
       issue (flag latch, store port, lane credit, pass burst), so a gap is
       a cycle without a valid slot. ``si_next_set`` and the bands load only
       with a valid slot and hold otherwise, and ``si_next_buffer`` takes the
       slot's buffer or what ``latch_buffer`` takes. The specification now
       states the rule.
     - side information read check on ``make sim TEST=stalls`` (input gaps
       and the PCM ready low 30% of the time, with long holds): 213,549
       cycles compared, 46,848 with a slot read. The check compares the gap
       cycles too.
   * - U4
     - The specification did not say what was run after the change.
     - low, text only
     - RTL freeze now gives the bench (15 of 15), mutants (30 of 30 and 18 of
       20), coverage (94.8% of lines and 91.3% of branches), the check on
       the twelve runs and the synthesis figures of the run record on the
       side information read. The layout of this RTL is judged in run 18
       (placement to global route), and its placed slack is not yet
       recorded.
     - run record on the side information read
   * - U5
     - After an abort or reset the source blocks might be looked up at the
       stage 2 address from before the abort while the band and buffer are
       cleared. The set was not defined, nor its range for each ``LANES``, nor
       what set 3 reads with two lanes.
     - low, text only for two lanes, open for one lane
     - The side information clears set, buffer and bands together
       (``address_clear``), and the lane lookup and the masters use the
       cleared address, so all of them read set 0, buffer 0 and band 0 after
       an abort or reset. No slot is valid then, and the lanes ignore the
       coordinates of a cycle without one: a value lands only with a valid
       slot at stage 13, and the SPX pre-pass sums only valid slots at stage
       8. The specification now defines the set (lane ``l`` reads block
       ``LANES * s + l``, 0 to 2 with two lanes), says that set 3 reads zero
       and is never issued, and that reads outside valid slots are don't-care.
       Open: the set travels in two bits (``si_next_set``, as
       ``si_read_set`` did before the change). One lane needs sets 0 to 5, so
       its sets 4 and 5 would read the source blocks of blocks 0 and 1. The
       frozen RTL has two lanes, and the RTL was not changed.
     - side information read check, which compares the source blocks and
       masters in the cycle after every abort and reset. ``errors`` and
       ``directed`` abort in 20 and 13 cycles, 4 and 3 of them with a nonzero
       address from the sweep (counted once with a probe added to a copy of
       the check, not kept). ``reset_mid`` and ``reset_random`` cover resets.
       The set 3 bound of the lookup is the side information's two uncovered
       branches. Nothing covers one lane, and the check is written for two.

Found in verification and layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L1
     - A frame whose slots are all disabled ends its sweeps before its CRC
       check. It left the core as good, so a CRC failure reported event 0 and
       the corrupt frame's dialnorm and compression in place of event 1.
     - serious
     - The frame control holds the end of the sweeps until the frame's checks
       have passed; a failure in the meantime aborts the frame.
     - ``test=directed``
   * - L2
     - The overlap SRAM, turned along the south edge, has its M4 pins on a
       horizontal edge under an M4 obstruction. The pin access step found no
       access point (DRT-0073), so detailed routing could not start.
     - serious
     - The SRAM stands upright at the inner corner with its pins facing the
       south arm; the coefficient store moves west of it.
     - ``flow/check_floorplan.tcl``; detailed route in ``runs/``
   * - L3
     - The SRAM pins are M4 squares one track apart. Snapped to the rows
       only, each sat 18 nm off its track and blocked its neighbour's way out,
       so the router found no path (DRT-0255) at the frame buffer and a lane
       bank.
     - serious
     - Each SRAM's origin is chosen so that its pins sit on M4 tracks: a
       row that is also a multiple of the M4 pitch (0.048 um) for a mirrored
       SRAM, and an origin off the row grid for the overlap SRAM, which is
       turned by 180 degrees. The floorplan check measures every signal pin
       against the track grid.
     - ``flow/check_floorplan.tcl``; detailed route in ``runs/``

Power recovery
--------------

The SRAM and bank clock gates (Clocking and reset in the specification) and
the flow in one piece brought the cases P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - A bank gate whose bank has a synchronous clear. A gate that opens only
       on the bank's load leaves the clear to act in load cycles alone, so a
       register keeps a stale value through reset or a frame start.
     - serious
     - Every gate's enable carries ``reset`` as well as the load, and every
       register keeps its own load and clear terms in its D logic. The only
       gated bank with a clear is ``side_info.gate_flags`` (flags, masters
       and source blocks), which the reset clears. No gated bank is cleared
       at ``frame_start``.
     - Sign-off's gate-level check on the synthesized netlist of ``c228a1b``
       (twelve runs from three random starts and from all ones, 48 runs,
       all passed); the reset-X own check on that netlist; an assertion
       beside each gate in the RTL (``make sim``), each seen to fire on a
       wrong enable in a scratch copy (run record "Bank clock gates").
   * - P2
     - A gate enable inside the unpacker's one-cycle pointer loop would put
       the gate's early clock arrival into the loop's 55.6 ps aim.
     - serious
     - No gate has an enable from the pointer loop: ``window``, ``offset``,
       ``offset_select`` and every bank whose enable comes from the pointer
       sum stay on the core gate.
     - The gate list (Clocking and reset). The pointer loop read +130.0 ps
       at placement in run 27 (aim 55.6 ps).
   * - P3
     - A flop two gates deep: run 6's synthesis gates under the unit gates
       spread late arrivals from 600 to 850 ps and left 13,172 hold misses.
       The insertion budget at the tree stage is 420 ps.
     - serious
     - Bank gates hang on ``clk`` beside the unit gates, with the unit's
       enable in their own. The tree stage stops when a register lies below
       two gates (seen to stop on run 26's tree with the bit allocator's gate
       moved below the core gate). Late leaves are fed from higher up their
       branch.
     - Tree stage of run 27 (``every register at most 1 clock gate deep``);
       latest sink and spread in run record "Clock gating in layout".
   * - P4
     - The hold buffers that gated branches add at FF and in shift mode, since
       each gated branch parts from the rest above the leaves.
     - moderate
     - Scan chains are stitched in tree order at the tree stage, so a scan hop
       crosses a branch only where its band must. The tree stage and global
       route repair hold with the scan ports released, so shift paths are
       repaired too, with a margin of 6 ps.
     - Hold misses by branch pair and hold buffers by end pin in run record
       "Clock gating in layout" (run 31: 717 misses at FF before the tree
       stage's repair, 53 of them at scan inputs and 43 between a bank
       gate's branch and the core's; 2,353 hold buffers at the tree stage
       and 2,638 after global route). Not yet shown on a routed run.
   * - P5
     - The run of record must go from an empty build folder to the last own
       check in one piece within six hours and 32 GB, where run 20 took
       about nine hours in pieces.
     - moderate
     - Stage budgets, full reroute as the designed ECO mode, routed rounds
       only where cells changed, and the own checks that need no sign-off
       parasitics run beside sign-off (run record "Flow budget").
     - Not yet shown: no run of record has used the flow in one piece. Run
       32 took detailed route, both routed rounds and the final stage in 90
       minutes at 10 threads with a peak of 28.6 GB (run record "Clock
       gating in layout").

Surviving mutants
-----------------

Sign-off's mutant check catches 27 of 30 mutants and 17 of 20 in control
logic on the current RTL (``signoff run --only mutants,coverage`` at commit
``d1dc43c``, and the same in run 13's full sign-off), and proves three more
equivalent (8, 91 and 109). The six survivors were read against the RTL,
and no test within the interface could catch any of them. The reasons below
come from reading the RTL, not from a proof. Run 11, on the earlier RTL,
caught 16 of 20 in control logic; its seventh survivor (109, the reset of
``dithflage``) is now among those proved equivalent.

.. list-table::
   :header-rows: 1

   * - mutant
     - location
     - reason it survives
   * - 13
     - ``adec_exponent.v:202``, ``d_low3[3]`` stuck at 0
     - ``low3`` is at most 7 (``low2`` at most 2, ``delta2`` at most 5), so
       bit 3 is never 1.
   * - 16
     - ``adec_frame_ctrl.v:121``, ``parse_format_error`` stuck at 0 in
       ``frame_ok & parse_format_error``
     - The parser raises ``parse_format_error`` only in header states, and
       ``frame_ok`` rises only after the header is done, so the term is dead.
   * - 18
     - ``adec_config.v:50``, ``~beat_first`` stuck at 1 in ``data_beat``
     - On a first beat the counter reload wins, and the extra loads of the map
       and codebook word are overwritten by the packet's own data beats
       before use.
   * - 95
     - ``adec_lane_sequencer.v:528``, ``result_valid`` reset to 1
     - An 8-cycle reset, the shortest the interface allows, flushes the
       stage, so the window writes only a value that the next result
       overwrites. A reset of 7 cycles or fewer would show it.
   * - 106
     - ``adec_bit_alloc_mask.v:103``, ``go`` stuck at 1 for ``slow_margin``
     - Its inputs change only while a header is parsed, and the next header
       is parsed only after every sweep of the frame before it.
   * - 111
     - ``adec_sweep.v:461``, ``sec_start`` inverted for ``cpl_base``
     - ``cpl_base`` is always 0, because the coupling section is a frame's
       first section.

On the RTL of ``ba62c2d`` the draw is a different one: 30 of 30 and 18 of
20 in control logic are caught (``make ci`` of that commit, and the mutant
check of its side information change), 2 and 1 are proved equivalent, and
two survive. Mutant 95 is the one above. Mutant 108 is the change that the
check proved equivalent as 109 on the earlier RTL; this time it was left
unproved. The reason below comes from reading the RTL, not from a proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - location
     - reason it survives
   * - 108
     - ``adec_parser.v:309``, ``reset`` stuck at 0 in the logic of
       ``dithflage``
     - ``dithflage`` has no reset, and its only load is in state
       ``H_FLAGS``. With the mutant it can also load in a reset cycle that
       finds the parser in ``H_FLAGS``. Reset sends the parser to ``IDLE``.
       The flag's only reader is state ``S_BLKSW`` (the dither enable of a
       block), and from ``IDLE`` the parser reaches it only through
       ``H_SYNC`` and ``H_FLAGS`` of a new frame, which loads the flag again
       before it is read.

On the RTL of ``df6cc2a``, with the stream input's cut packets and the
parser's header overrun check, sign-off's mutant check (``signoff run --only
lock,design,bench,mutants,coverage``) catches 29 of 30 and 19 of 20 in control
logic, proves 1 and 2 equivalent, and leaves two survivors. Survivor 16 is
mutant 16 above: the parser now fails a header field that runs past the
frame as it is taken, but still only in the header states, so the term stays
dead. Survivor 96 is mutant 95 above, the reset of ``result_valid`` in the
lane sequencer, under a new number.
