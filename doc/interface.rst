Blanco-ADEC interface
=====================

Blanco-ADEC takes frames and configuration packets on one AXI4-Stream from the
transport demux and sends PCM on another to the audio mixer. Every port is
synchronous to ``clk`` and every output comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - media clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - frame or packet bytes, first byte in bits 31:24
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a frame or packet
   * - ``s_axis_tuser``
     - in
     - 5
     - bit 0: 1 for a configuration packet, 0 for a frame; bit 1: first beat
       of a packet; bits 4:2: substream number
   * - ``m_axis_tdata``
     - out
     - 32
     - PCM sample, 24 bits sign-extended
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - last sample of a frame
   * - ``m_axis_tuser``
     - out
     - 15
     - tag: bits 7:0 sample position, 10:8 block, 13:11 output line, 14
       silence of a failed frame
   * - ``status_busy``
     - out
     - 1
     - a frame or packet is in the block
   * - ``status_events``
     - out
     - 7
     - sticky events (below)
   * - ``status_substream``
     - out
     - 3
     - substream of the last frame that ended
   * - ``status_dialnorm``
     - out
     - 5
     - ``dialnorm`` of the last good frame
   * - ``status_compr``
     - out
     - 8
     - ``compr`` of the last good frame, 0 when absent
   * - ``irq``
     - out
     - 1
     - any event whose enable is set
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

PCM stream
----------

Each enabled channel of a frame gives 1,536 samples on its output line, 256
for each of six blocks. The tag says where each sample belongs. Samples
leave out of time order, because the two lanes finish two blocks together and
each post-twiddle step gives two positions, so the mixer must store each
sample at the place its tag gives. Every tag of the frame appears exactly once,
and ``m_axis_tlast`` marks the last sample of the frame. Samples of one frame
never mix with those of the next.

``m_axis_tready`` loads the output register directly. With it low, the block
stalls back through the window stage, the lanes and the coefficient store to
the unpacker, and the frame buffer keeps filling until it is full.

Frames
------

A frame is one packet with ``s_axis_tuser[0]`` at 0, ``s_axis_tuser[1]`` set
on its first beat, and its substream in ``s_axis_tuser[4:2]`` on every beat.
It is the channel-ordered form of an Annex E frame, with the same syntax
elements and widths, except that GAQ fields and values and the SPX blend follow
the specification (sections Mantissas and Spectral extension) and not Annex E.
The header below comes first, then one section a channel, then zero padding
and the 16-bit ``crc2`` in the last two bytes. Fields are packed most
significant bit first.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - field
     - bits
     - use
   * - ``syncword``
     - 16
     - 0x0B77
   * - ``strmtyp``
     - 2
     - 0; others are unsupported
   * - ``substreamid``
     - 3
     - must equal the TUSER substream, else a size error
   * - ``frmsiz``
     - 11
     - 16-bit words in the frame minus 1; the word count must be even
   * - ``fscod``
     - 2
     - 0, 1, 2; 3 is unsupported
   * - ``numblkscod``
     - 2
     - 3 (six blocks); others are unsupported
   * - ``acmod``, ``lfeon``
     - 3, 1
     - channel mode as A/52
   * - ``bsid``
     - 5
     - 16; others are unsupported
   * - ``dialnorm``
     - 5
     - reported in ``status_dialnorm``
   * - ``compre``, ``compr``
     - 1, 8
     - ``compr`` present when ``compre`` is 1; reported, not applied
   * - ``chanord``
     - 1
     - 1; 0 (Annex E block order) is unsupported
   * - ``rematflg``
     - 1
     - 0; rematrixing is unsupported
   * - ``transproce``
     - 1
     - 0; transient pre-noise processing is unsupported
   * - ``ecplinu``
     - 1
     - 0; enhanced coupling is unsupported
   * - ``vqfull``
     - 1
     - 0; Annex E's full-size VQ tables are unsupported
   * - ``ahte``, ``blkswe``, ``dithflage``
     - 1 each
     - AHT, block switch flags, dither flags present
   * - ``sdcycod``, ``fdcycod``, ``sgaincod``, ``dbpbcod``, ``floorcod``
     - 2, 2, 2, 2, 3
     - bit allocation parameters
   * - ``csnroffst``
     - 6
     - coarse SNR offset
   * - ``cplinu``
     - 1
     - coupling in use in all six blocks
   * - ``cplbegf``, ``cplendf``
     - 4, 4
     - when ``cplinu``; ``cplbegf`` at most ``cplendf + 2``
   * - ``cplbndstrc``
     - 1 each
     - for subbands 1 to ``cplendf + 2 - cplbegf``
   * - ``cplfleak``, ``cplsleak``
     - 3, 3
     - coupling leak initialization
   * - ``chincpl``
     - 1 each
     - for each full-bandwidth channel; at least one set
   * - ``spxinu``
     - 1
     - spectral extension in use
   * - ``spxstrtf``, ``spxbegf``, ``spxendf``
     - 2, 3, 3
     - when ``spxinu``
   * - ``spxbndstrc``
     - 1 each
     - for subbands ``spxbegsub + 1`` to ``spxendsub - 1``
   * - ``chinspx``
     - 1 each
     - for each full-bandwidth channel
   * - ``cplahtinu``, ``chahtinu``, ``lfeahtinu``
     - 1 each
     - when ``ahte``: AHT in the coupling channel (when ``cplinu``), each
       full-bandwidth channel, the LFE (when ``lfeon``)

With coupling and SPX both in use, ``cplend`` must not exceed ``spxstrt``.
``spxbegsub`` must be below ``spxendsub`` and ``spxsrc`` below ``spxstrt``.
Any break of a rule in this document that is not marked unsupported is a
format error.

Channel section
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - field
     - bits
     - present
   * - ``blksw[6]``
     - 1 each
     - full-bandwidth channels, when ``blkswe``; otherwise long blocks
   * - ``dithflag[6]``
     - 1 each
     - full-bandwidth channels, when ``dithflage``; otherwise set
   * - ``mstrcplco``, then for each block ``cplcoe`` and, when set, for each
       coupling band ``cplcoexp`` and ``cplcomant``
     - 2, 1, 4, 4
     - coupled channels; ``cplcoe`` is 1 in block 0, and 0 repeats the last
       block's coordinates
   * - ``mstrspxco``, ``spxblnd``, then for each block ``spxcoe`` and, when
       set, for each SPX band ``spxcoexp`` and ``spxcomant``
     - 2, 5, 1, 4, 2
     - SPX channels; ``spxcoe`` is 1 in block 0
   * - ``chexpstr``
     - 2
     - 1, 2, 3; the LFE takes 1 only
   * - ``chbwcod``
     - 6
     - full-bandwidth channels that are neither coupled nor in SPX
   * - ``absexp``, exponent groups
     - 4, 7 each
     - see the specification
   * - ``fsnroffst``, ``fgaincod``
     - 4, 3
     - every channel
   * - ``deltbae``, then ``deltnseg`` and for each of ``deltnseg + 1``
       segments ``deltoffst``, ``deltlen``, ``deltba``
     - 1, 3, 5, 4, 3
     - every channel but the LFE
   * - ``gaqmod``
     - 2
     - AHT channels
   * - mantissas
     - 
     - bin by bin, the six blocks of one bin together

The LFE and the coupling channel have no block switch or dither flags; the
LFE's dither flags count as set.

Size and CRC
~~~~~~~~~~~~

The stream input compares the packet's beat count with ``(frmsiz + 1) / 2``,
and the header's ``substreamid`` with TUSER. Either difference, or an odd word
count, is a size error. It runs CRC-16 (polynomial 0x8005, initial value 0,
most significant bit first) over every byte after the syncword, ``crc2``
included; a remainder other than zero is a CRC error. A size error is
reported alone (event 2), a CRC error next (event 1), and only a frame that
passes both has its header judged. There the first broken rule in bit order
decides between event 3 and event 4, and a syncword other than 0x0B77 is a
format error.

A first-beat mark inside an open packet starts a new packet, and the open one
is dropped.

``s_axis_tready`` falls for at least two cycles after every beat with
``s_axis_tlast``. At a packet boundary it stays low until the demux offers the
next beat, because the block reads that beat's TUSER at the pins to decide
whether the packet may enter (a configuration packet waits as described
below). This costs two or three cycles a packet.

Configuration packets
---------------------

A packet has ``s_axis_tuser[0]`` at 1. Its first beat holds the type in bits
31:24.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - type
     - beats
     - content
   * - 0x01
     - 2
     - channel map of substream ``beat0[2:0]``: ``beat1[4c+3:4c]`` is slot
       ``c`` (enable, line[2:0]); slots 0 to 4 are the full-bandwidth
       channels in ``acmod`` order, slot 5 the LFE
   * - 0x02
     - ``1 + 3 * 2^(t+1)``
     - codebook ``t = beat0[2:0]`` (1 to 7), ``2^(t+1)`` vectors of six 16-bit
       values, two values a beat, lower one in bits 15:0
   * - 0x03
     - 1
     - interrupt enables ``beat0[6:0]``
   * - 0x04
     - 1
     - clears the events set in ``beat0[6:0]``

After reset, substream 0 maps slot ``c`` to line ``c``, and every other slot
is disabled. A map that puts two enabled slots on one line, a packet of wrong
length, an unknown type or a codebook number of 0 is a configuration error and
changes nothing. A codebook's loaded flag clears at the packet's first beat
and sets when the packet ends correctly. Reset clears all loaded flags.

Status and interrupt
--------------------

.. list-table::
   :header-rows: 1

   * - event bit
     - set when
   * - 0
     - a frame ended after a good decode
   * - 1
     - a frame failed its CRC
   * - 2
     - a frame failed its size or substream check
   * - 3
     - a frame used an unsupported feature
   * - 4
     - a frame broke the format
   * - 5
     - a VQ bin used a codebook that is not loaded
   * - 6
     - a configuration packet was rejected

Events stay set until a type 0x04 packet clears them. ``irq`` follows
``status_events`` AND the enables one cycle later.

A frame ends once it has been checked and its last sample, silence included,
has left (the handshake of its ``m_axis_tlast`` beat), and a good frame only
once its last channel is decoded as well. A channel whose slot is disabled is
still unpacked, which took about 400 to 1,400 cycles for a full-bandwidth
channel and 90 for the LFE in the bench's ``directed`` run, so disabled
channels last in decode order end the frame that much after its last sample.
Frames end in stream order. A frame's events and status are set at most
16 cycles after it ends, and a configuration packet changes the events at most
16 cycles after its last beat, or after the frames ahead of it have ended if
that is later.

Failed frames
-------------

A frame with a CRC or size error, a format error in its header, or an
unsupported feature is not decoded. Its output lines are those of the last good frame of the same
substream, with that frame's length: each gets 1,536 zero samples with tag bit
14 set, and is then marked empty, so the next good frame overlaps with zero.
A substream with no good frame yet gives no samples.

A format error inside a channel section does not stop the frame, because its
first channels may already have been sent. It sets event 4, and the broken
field is read with a fixed substitute: an exponent group above 124 counts as
62 (three zero deltas), a mantissa code or group out of range gives mantissa 0
for each of its values, and a GAQ gain code of 3 counts as gain 1. A section
that runs past the end of the frame reads zero bits there, without an event,
while a header that runs past it is a header format error. Further
substitutes: ``chexpstr`` 0, or an LFE ``chexpstr`` other than 1, decodes as
D15 with its own groups (exponents are never reused from another section); ``chbwcod`` above 60 as 60; ``cplcoe`` or ``spxcoe`` 0 in block 0 gives
coordinates of exponent 0 and mantissa 0 until a block sends new ones. Delta
bit-allocation bands past 49 are dropped without an event.

Event 0 is set for every frame decoded to PCM, including one that also sets
event 4 or 5, and such a frame counts as its substream's last good frame. A
channel whose map slot is disabled is decoded but sends no samples and leaves
its line's overlap alone. A bin that uses a
codebook that is not loaded decodes as zero and sets event 5; the frame is
otherwise good.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration packet behind a frame
     - held at its first beat, ``s_axis_tready`` low, until every frame ahead
       has sent its last sample, so no map or codebook changes under a frame.
       A configuration packet that cuts into an open packet has its first
       beat taken, because ``s_axis_tready`` is already high, and is then
       held at its second beat in the same way
   * - codebook load and VQ reads
     - cannot meet, by the rule above
   * - ``m_axis_tready`` low
     - the decode stalls; no sample is lost or repeated
   * - ``s_axis_tvalid`` low inside a frame
     - the unpacker waits for the words; the frame's first sweep waits for
       its check
   * - frame buffer full, or four frames in it
     - ``s_axis_tready`` low until the unpacker releases the oldest frame at
       the end of its parse. The buffer holds at most four frames, the one
       being unpacked and three behind it, so a fifth stops a few beats in
       however much of the 1,024 beats is free
   * - silence of a failed frame and PCM of the frame before it
     - the silence waits until that PCM has ended; its last beat carries
       ``m_axis_tlast`` and ends the failed frame
   * - frames of two substreams on one line
     - stream order: each frame overlaps with what the frame before it on
       that line left

Reset
-----

``rst_n`` must stay low for at least 8 cycles. Reset empties the frame buffer,
drops every frame and packet in flight, marks all output lines empty, forgets
the last good frame of every substream, clears events, enables and loaded
flags, sets ``status_substream``, ``status_dialnorm`` and ``status_compr`` to
0, and restores the default channel map. It does not clear SRAM contents,
which nothing reads before writing. While ``rst_n`` is low, ``s_axis_tready``
and ``m_axis_tvalid`` are low from the first edge on. A beat offered in the
cycle in which ``rst_n`` falls may be taken and is then dropped.

Reset leaves the input at a packet boundary. The stream input then drops beats
until one carries the first-beat mark, so the rest of a packet cut by reset is
never taken as a new one. Beats dropped for want of a first-beat mark count as
one packet up to their ``s_axis_tlast``, after which ``s_axis_tready`` falls as
after any packet.
