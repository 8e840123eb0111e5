Blanco-ADEC specification
=========================

Blanco-ADEC decodes enhanced AC-3 (ATSC A/52 Annex E) frames into 24-bit PCM
for the audio mixer of a broadcast TV SoC. It is one flat ASAP7 block on the
media clock ``clk`` at 900 MHz (1,111 ps at SS, 0.63 V, 100 C), with eight
SRAMs and an L-shaped outline. A frame arrives as a burst on a 32-bit
AXI4-Stream, is decoded in at most 16,000 cycles with two transform lanes, and
leaves as tagged PCM on a second 32-bit AXI4-Stream. The clock of the decoding
core is gated off between frames.

The ports, the input format, the configuration packets, status and reset are
given in the interface document (Blanco-ADEC interface). This document gives
the decode order, the arithmetic that makes PCM bit-exact against the C model
in ``model/``, the units, the memory map, the cycle budget, the floorplan and
the clocking.

Decode order
------------

The block decodes a frame channel by channel. The coefficient SRAM holds one
channel's six blocks plus the next channel behind it, so the input frame is
the channel-ordered form of an Annex E frame that the interface document
defines. The frame header holds the frame-level fields. The channel sections
follow in the order coupling channel, coupled channels, other full-bandwidth
channels, LFE. Each section holds the channel's side information for six
blocks, its exponents, its bit-allocation parameters and its mantissas bin by
bin, with the six blocks of one bin next to each other.

For every section the unpacker parses the side information into the side
information buffer, sends the exponent groups to the exponent decoder, and
sends the bit-allocation parameters to the bit allocator. The bit allocator
then produces one bap (or hebap) a bin into a FIFO, and the unpacker parses
the bin's mantissa fields with that bap. The dequantizer turns fields into
coefficients, the six-point IDCT undoes AHT, and the coefficient store writes
the bin's six blocks into one SRAM word by read, merge and write.

Once a channel's section is completely written, the sweep unit reads it three
times (one sweep for each block pair) through the coupling and SPX unit into
the two transform lanes. Lane 0 transforms the even block and lane 1 the odd
block of each pair. The window stage windows both lanes' outputs, adds the
overlap, and sends PCM.

Frames do not overlap in the decoding core. The unpacker starts a frame only
when the sweep unit has finished every sweep of the frame before it, so the
header registers, the slot map and the side information of one frame are never
changed under another. The frame buffer still accepts the next frame while the
current one decodes, and the window stage may still be sending the last PCM of
the earlier frame.

A frame's first sweep waits until the stream input has checked the frame's
size and CRC. No PCM and no overlap write of a frame can therefore happen
before the check. A frame that fails its check, uses an unsupported feature or
breaks the format in its header is aborted: the decode units behind the unpacker are
flushed, and the silence generator sends zero PCM (see the interface document).

Arithmetic
----------

Coefficients and PCM are 24-bit two's-complement fractions (Q23). Twiddles,
window values, IDCT weights, coupling and SPX coordinates and blend factors
are 16-bit (Q15). The operators below define every bit of PCM.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - operator
     - definition
   * - ``sat24(v)``
     - ``v`` clamped to -2^23 .. 2^23-1
   * - ``mul(a, c)``
     - ``a`` (24 bits) times ``c`` (16 bits), as a 40-bit product ``p``;
       result ``sat24((p + 2^14) >>> 15)``, rounded half-up
   * - ``add(a, b)``, ``sub(a, b)``
     - ``sat24(a + b)``, ``sat24(a - b)``
   * - ``shr(a, e)``
     - arithmetic right shift (rounds toward minus infinity)
   * - ``q15(v)``
     - ``clamp(round(v * 32768), -32768, 32767)``, for generated tables

A minus between two terms subtracts them after rounding, as
``sub(mul(a, c1), mul(b, c2))`` (``Zr``, ``yr`` and the FFT's ``tr``), and
``E_m - O_m`` is formed in full width. Only a product that stands alone takes
its sign into the constant (for example ``mul(y, -w)``).
Sums of more than two terms are formed in full width and saturated once at the
end, in the order written.

Every table (twiddles, window, IDCT weights, quantizer levels, bit allocation
tables, blend and reciprocal tables) is written by ``scripts/gen_tables.py``
into both ``model/tables.h`` and the ROM modules ``rtl/adec_rom_*.v``, so the
model and the RTL read the same numbers.

Exponents
~~~~~~~~~

A section carries one exponent set for all six blocks. Strategy ``chexpstr``
1, 2 and 3 is D15, D25 and D45 (group size 1, 2, 4). The first exponent is
``absexp`` (4 bits; the coupling channel uses ``absexp << 1``). Each 7-bit
group ``g`` holds three deltas ``g / 25``, ``(g / 5) % 5`` and ``g % 5``, each
minus 2. A group value above 124 is a format error. The decoded exponent runs
from the previous one plus the delta, saturated to 0 .. 24, and each decoded
exponent covers ``group size`` bins. The channel's range and the number of
groups are:

.. list-table::
   :header-rows: 1

   * - channel
     - first bin
     - end bin (exclusive)
     - groups
   * - coupling channel
     - ``cplstrt = 37 + 12 * cplbegf``
     - ``cplend = 37 + 12 * (cplendf + 3)``
     - ``(cplend - cplstrt) / (3 * size)``
   * - coupled full-bandwidth channel
     - 0
     - ``cplstrt``
     - ``(end - 1 + 3 * size - 3) / (3 * size)``
   * - SPX channel (not coupled)
     - 0
     - ``spxstrt`` (the SPX begin bin)
     - as above
   * - other full-bandwidth channel
     - 0
     - ``37 + 3 * (chbwcod + 12)``, with ``chbwcod`` at most 60
     - as above
   * - LFE
     - 0
     - 7
     - 2 (D15 only)

For a full-bandwidth or LFE channel the first exponent applies to bin 0 and
the groups to bins 1 onward. For the coupling channel the absolute exponent is
only the reference, and the groups cover ``cplstrt`` onward.

The group size is that of the strategy the section is decoded with, taken
together with its ``absexp``, and it serves both the decode and every read of
the section. ``chexpstr`` 0, and an LFE ``chexpstr`` other than 1, are format
errors that decode as D15 with the D15 number of groups (see the interface
document), so the LFE always has group size 1 and no section reuses the
exponents or the group size of the section before it.

The exponent unit stores one entry for each decoded exponent (252 entries).
Bin ``b`` from 1 up reads entry ``(b - 1) >> s``, with ``s`` = 0, 1 and 2 for
D15, D25 and D45. Bin 0 reads ``absexp`` under every strategy, and never an
entry. The store is not cleared between sections, so a bin-0 read that went
through the shift would find entry 127 (D25) or 63 (D45), which hold the
exponents of bins 128 and 64 of an earlier D15 channel.

Bit allocation
~~~~~~~~~~~~~~

The bit allocator is the parametric allocation of A/52 (section 7.2.2), run
once a section with the frame's ``sdcycod``, ``fdcycod``, ``sgaincod``,
``dbpbcod``, ``floorcod`` and ``csnroffst`` and the channel's ``fsnroffst``,
``fgaincod`` and delta bit allocation, over the channel's first to end bin.
The SNR offset is ``(((csnroffst - 15) << 4) + fsnroffst) << 2``. The
coupling channel's leak values start from ``cplfleak`` and ``cplsleak``.
Delta bit-allocation segments count bands from 0 in every channel, as A/52's
text reads, and the LFE has no delta allocation.
Its tables (band table, band sizes, mask table, log-addition table, hearing
threshold, bap table, decay, gain, knee and floor tables) are A/52's, typed
into the table generator. A channel with AHT takes ``hebap`` from the
Annex E hebap table at the same address as the bap table.

Mantissas
~~~~~~~~~

A bin's bap applies to all six blocks, so grouped mantissas group within one
bin. Fields of one bin:

.. list-table::
   :header-rows: 1

   * - bap
     - fields, bits
     - levels and value
   * - 0
     - none
     - dither or zero (below)
   * - 1
     - 2 groups of 5 bits, ``9a + 3b + c``
     - ``{-2/3, 0, 2/3}``, a group above 26 is a format error
   * - 2
     - 2 groups of 7 bits, ``25a + 5b + c``
     - ``(2k - 4) / 5``, a group above 124 is a format error
   * - 3
     - 6 fields of 3 bits
     - ``(2k - 6) / 7``, code 7 is a format error
   * - 4
     - 3 groups of 7 bits, ``11a + b``
     - ``(2k - 10) / 11``, a group above 120 is a format error
   * - 5
     - 6 fields of 4 bits
     - ``(2k - 14) / 15``, code 15 is a format error
   * - 6 .. 15
     - 6 fields of 5, 6, 7, 8, 9, 10, 11, 12, 14, 16 bits
     - two's complement ``q << (24 - bits)``

Symmetric levels are ``sat24(round(level * 2^23))``. The coefficient is
``shr(mantissa, exponent)``.

AHT mantissas (channels with ``chahtinu``) use hebap:

.. list-table::
   :header-rows: 1

   * - hebap
     - fields
     - value
   * - 0
     - none
     - dither or zero, in each of the six blocks
   * - 1 .. 7
     - one index of ``hebap + 1`` bits
     - vector of table ``hebap``: six 16-bit values, mantissa ``value << 8``
   * - 8 .. 19
     - optional gain, then six mantissas of ``m`` = 3, 4, 5, 6, 7, 8, 9, 10,
       11, 12, 14, 16 bits
     - gain-adaptive (below)

With ``gaqmod`` 0, a GAQ bin has no gain field and its mantissas are plain
``m``-bit fields. With ``gaqmod`` 1 or 2 each GAQ bin starts with a 1-bit gain
field (0 gives gain 1; 1 gives gain 2 for ``gaqmod`` 1 and 4 for ``gaqmod``
2). With ``gaqmod`` 3 it is a 2-bit field (0, 1, 2 give gains 1, 2, 4; 3 is a
format error). For gain ``G`` = 2^g, each mantissa is first an ``m - g``-bit
field. If ``g`` is above 0 and the field equals the escape code (the most
negative value, ``1`` followed by zeros), an ``m``-bit large mantissa follows
at once and gives the value. Otherwise the small field, sign-extended to
``m`` bits, gives it. Either way the mantissa is ``q << (24 - m)``.

The unpacker takes an escaped mantissa, small and large part, as one field,
and it takes a bin's gain field together with the bin's first mantissa as one
field as well. A GAQ bin is therefore six fields with or without a gain. The
gain of the first field holds for the five after it. The unpacker forms the
candidate lengths of a field ahead of the gain and escape decode and picks one
of them:

.. list-table::
   :header-rows: 1

   * - ``gaqmod``
     - first field of a bin, bits
     - each later field, bits
   * - 0
     - ``m``
     - ``m``
   * - 1
     - ``1 + m``, ``1 + (m - 1)``, ``1 + (m - 1) + m``
     - ``m``, or ``m - 1`` and ``(m - 1) + m`` after gain 2
   * - 2
     - ``1 + m``, ``1 + (m - 2)``, ``1 + (m - 2) + m``
     - ``m``, or ``m - 2`` and ``(m - 2) + m`` after gain 4
   * - 3
     - ``2 + m``, ``2 + (m - 1)``, ``2 + (m - 1) + m``, ``2 + (m - 2)``,
       ``2 + (m - 2) + m``
     - ``m``, or as for ``gaqmod`` 1 after gain 2 and as for ``gaqmod`` 2
       after gain 4

A gain code of 3 under ``gaqmod`` 3 takes ``2 + m`` bits, as gain 1.

Dither
~~~~~~

Noise is a pure function of position, so that the order of work never
changes it. For a 22-bit key ``{domain[1:0], frame[5:0], channel[2:0],
block[2:0], bin[7:0]}``, ``x = key ^ 0x2545F491``, then twice ``x ^= x << 13;
x ^= x >> 17; x ^= x << 5`` on 32 bits, and ``noise = x[23:0]`` read as a
signed value. ``frame`` is the number of frame packets taken before this one
since reset, modulo 64 (0 for the first). Failed frames count. Packets
dropped by a first-beat mark or by reset do not. ``channel`` is the
section's channel number (full-bandwidth channels 0 to 4 in ``acmod`` order,
LFE 5, coupling channel 6). Domain 0 is the dequantizer's dither, 1 the
coupling unit's dither, 2 the SPX noise.

A bap-0 bin of a channel whose dither flag is set for that block gets
``shr(mul(noise, 23170), exponent)``; with the flag clear it gets zero. The
coupling channel stores zero for its bap-0 bins, with the zero-bap flag and
the exponent in the word's side bits. The coupling unit then adds domain-1
dither for each coupled channel under that channel's own dither flag, because
A/52 applies dither after the channels are taken apart.

Six-point IDCT
~~~~~~~~~~~~~~

An AHT channel's six values ``v[0..5]`` of one bin (after ``shr`` by the
exponent, and with a hebap-0 bin's dither already in) give the block
coefficients ``X[0..5]``. With ``C[m][j] =
q15(s_j * cos(pi * (2m + 1) * j / 12))``, ``s_0 = sqrt(1/6)`` and ``s_j =
sqrt(2/6)`` otherwise, for ``m`` = 0, 1, 2:

- ``E_m = mul(v0, C[m][0]) + mul(v2, C[m][2]) + mul(v4, C[m][4])``
- ``O_m = mul(v1, C[m][1]) + mul(v3, C[m][3]) + mul(v5, C[m][5])``
- ``X[m] = sat24(E_m + O_m)`` and ``X[5 - m] = sat24(E_m - O_m)``

Coupling
~~~~~~~~

A coupling coordinate is ``cplco = shr(exp == 15 ? mant << 11 : (mant + 16)
<< 10, exp + 3 * mstrcplco)``, as a Q15 value from the 4-bit ``cplcoexp`` and
``cplcomant``. A coupled channel's coefficient in the coupling range is
``sat24(8 * mul(cplcoef, cplco))`` for the block and band of that bin. For a
coupling-channel bin with the zero-bap flag it is ``sat24(8 * mul(d, cplco))``
with ``d = shr(mul(noise1, 23170), cplexp)`` when the channel's dither flag is
set for the block, and zero otherwise. A coupling band is one or more 12-bin
subbands as ``cplbndstrc`` joins them.

Spectral extension
~~~~~~~~~~~~~~~~~~

SPX covers the bins from ``spxstrt = 25 + 12 * spxbegsub`` to ``spxend = 25 +
12 * spxendsub``, with ``spxbegsub = spxbegf < 6 ? spxbegf + 2 : 2 * spxbegf
- 3`` and ``spxendsub = spxendf < 3 ? spxendf + 5 : 2 * spxendf + 3``. The
source region starts at ``spxsrc = 25 + 12 * spxstrtf`` and must end below
``spxstrt``. Bin ``b`` of the SPX range copies bin ``spxsrc + (b - spxstrt) mod
(spxstrt - spxsrc)`` of the same channel and block. SPX bands join 12-bin
subbands as ``spxbndstrc`` says.

For each band and block the pre-pass forms the mean square of the band's
copied source values ``x``: ``h = x >>> 8`` (16 bits), ``acc = sum(h * h)``
(exact), ``ms = ((acc >> 14) * recip[nsub]) >> 16`` with ``recip[n] =
round(65536 / (12 n))``, and ``rms = min(isqrt(ms << 14), 32767)`` with
``isqrt`` the floor of the square root. For a band with middle bin ``mid`` (its first bin plus 6 for each of its
subbands),
``r = clamp((mid >> 3) - spxblnd, 0, 31)``, ``nblend = q15(sqrt(r / 32))``
and ``sblend = q15(sqrt(1 - r / 32))``, and ``nscale = (rms * nblend + 2^14)
>> 15``. The SPX coefficient is ``sat24(8 * mul(add(mul(x, sblend), mul(noise2,
nscale)), spxco))`` with ``spxco = shr(exp == 15 ? mant << 13 : (mant + 4) <<
12, exp + 3 * mstrspxco)`` from the 4-bit ``spxcoexp`` and 2-bit
``spxcomant``.

Inverse transform
~~~~~~~~~~~~~~~~~

Each block is transformed by the A/52 algorithm (section 7.9.4) with ``N =
512``: a 512-point IMDCT as a 128-point complex inverse FFT, or two 256-point
IMDCTs (block switch flag set) as two 64-point ones, with pre- and
post-twiddle. With ``xcos1[k] = q15(-cos(2 pi (8k + 1) / 4096))``,
``xsin1[k] = q15(-sin(2 pi (8k + 1) / 4096))`` and ``xcos2``, ``xsin2`` alike
with 2048, a long block is:

1. ``Zr[k] = mul(X[255 - 2k], xcos1[k]) - mul(X[2k], xsin1[k])`` and ``Zi[k] =
   mul(X[2k], xcos1[k]) + mul(X[255 - 2k], xsin1[k])``, each saturated, for
   ``k`` = 0 .. 127.
2. ``z = IFFT128(Z)`` as below.
3. ``yr[n] = mul(zr[n], xcos1[n]) - mul(zi[n], xsin1[n])``, ``yi[n] =
   mul(zi[n], xcos1[n]) + mul(zr[n], xsin1[n])``, each saturated.

A short block forms ``X1[k] = X[2k]`` and ``X2[k] = X[2k + 1]``, runs steps 1
to 3 on each with 64 points, ``xcos2`` and ``xsin2`` (``X1[127 - 2k]`` in place
of ``X[255 - 2k]``), and gives ``y1`` and ``y2``.

The FFT is radix-2 decimation in time, with the input in bit-reversed order.
In stage ``s`` (1 .. log2 M) with span ``h = 2^(s-1)``, for each group start
``g`` (a multiple of ``2h``) and ``j`` = 0 .. h-1, ``a = v[g + j]``, ``b = v[g
+ j + h]`` and ``W = tw[j * M / (2h) * 128 / M]`` from the table ``tw[i] =
q15(cos(2 pi i / 128)) + j q15(sin(2 pi i / 128))``, ``i`` = 0 .. 63:
``tr = mul(br, Wr) - mul(bi, Wi)``, ``ti = mul(br, Wi) + mul(bi, Wr)`` (each
saturated), ``v[g + j] = add(a, t)`` and ``v[g + j + h] = sub(a, t)``.

Window and overlap
~~~~~~~~~~~~~~~~~~

``w[n]``, ``n`` = 0 .. 255, is ``q15`` of the first half of the 512-point KBD
window (alpha 5), computed from its definition and not from A/52's printed
table. For ``n`` = 0 .. 63, a long block gives

.. code-block:: text

   x[2n]         = mul(yi[64+n],  -w[2n])
   x[2n+1]       = mul(yr[63-n],   w[2n+1])
   x[128+2n]     = mul(yr[n],     -w[128+2n])
   x[128+2n+1]   = mul(yi[127-n],  w[128+2n+1])
   x[256+2n]     = mul(yr[64+n],  -w[255-2n])
   x[256+2n+1]   = mul(yi[63-n],   w[254-2n])
   x[384+2n]     = mul(yi[n],      w[127-2n])
   x[384+2n+1]   = mul(yr[127-n], -w[126-2n])

and a short block

.. code-block:: text

   x[2n]         = mul(yi1[n],     -w[2n])
   x[2n+1]       = mul(yr1[63-n],   w[2n+1])
   x[128+2n]     = mul(yr1[n],     -w[128+2n])
   x[128+2n+1]   = mul(yi1[63-n],   w[128+2n+1])
   x[256+2n]     = mul(yr2[n],     -w[255-2n])
   x[256+2n+1]   = mul(yi2[63-n],   w[254-2n])
   x[384+2n]     = mul(yi2[n],      w[127-2n])
   x[384+2n+1]   = mul(yr2[63-n],  -w[126-2n])

For ``p`` = 0 .. 255, ``pcm[p] = sat24(2 * (x[p] + delay[p]))`` with the sum in
full width, and the new ``delay[p]`` is ``x[256 + p]``. An output line that is
marked empty reads ``delay`` as zero.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - job
   * - stream input
     - ``adec_stream_in``
     - splits frames from configuration packets, packs four beats into a
       frame-buffer word, checks size, substream and CRC
   * - frame buffer
     - ``adec_frame_buffer``
     - circular 256 x 128 SRAM wrapper, write and read arbitration
   * - configuration
     - ``adec_config``
     - channel maps, codebook loader and loaded flags, interrupt enables
   * - unpacker
     - ``adec_unpacker``, ``adec_parser``
     - bit pointer and its one-hot copy, two-word window, shifter,
       field-length decision, pointer add; the parser state machine of header
       and sections
   * - side information
     - ``adec_side_info``
     - block switch and dither flags, coupling and SPX coordinates, two
       buffers
   * - exponent decode
     - ``adec_exponent``
     - exponent groups into a 252 x 5-bit flop store, read through one-hot
       row and column selects
   * - bit allocation
     - ``adec_bit_alloc``
     - bap or hebap for each bin, through a FIFO to the unpacker
   * - dequantizer
     - ``adec_dequant``
     - plain, VQ and GAQ mantissas, dither
   * - six-point IDCT
     - ``adec_idct6``
     - AHT inverse across six blocks, bypassed otherwise
   * - coefficient store
     - ``adec_coef_store``
     - 256 x 256 SRAM wrapper, slot map, read-merge-write, arbitration
   * - sweep and coupling
     - ``adec_sweep``, ``adec_coupling``
     - channel and block-pair scheduling of the lanes, coupling, SPX with its
       RMS pre-pass
   * - transform lane
     - ``adec_lane`` (``LANES`` copies)
     - pre-twiddle, FFT, post-twiddle in two 128 x 64 banks, twiddles
       registered as Booth digits
   * - window
     - ``adec_window``
     - window, overlap SRAM, PCM output register
   * - frame control
     - ``adec_frame_ctrl``
     - frame start and abort, silence, status and interrupt, clock-gate
       enables

Shared primitives are ``adec_mul`` (the ``mul`` operator, two cycles, built
from ``adec_mul_encode`` and ``adec_mul_booth``),
``adec_clock_gate`` (the only place that instantiates the kit's ICG cell) and
the SRAM wrappers ``adec_sram_*``.

Four groups of registers are shaped for the 1,111 ps period. Each lane
encodes its twiddles into radix-4 Booth digits (``times_one``, ``times_two``
and ``negate`` for each of eight digits) ahead of its operand registers, and
each of the eight multipliers of its two complex multipliers has a register
copy of its own digits. A register bit then drives one row of partial
products. The copies carry the ``keep`` attribute, because synthesis merges
flops that have the same input.

The bit allocator offers an exponent read (bin - 1, with bin 0 as ``8'hff``)
in its issue cycle. The exponent unit registers it, shifted by the group
size, as a one-hot row of index bits 7:4, a one-hot column of bits 3:0 and a
bin-0 flag, and reads the entry whose row and column are both set. The flag is
decoded from the offset before the shift, and with it set the read returns
``absexp`` whatever the row and column select. The exponent reaches the bit
allocator's first stage three cycles after the issue.

These read registers, and the read, wait and data stages of the bit
allocator, have no enable. A read is issued only when its result has room
ahead of it, so it never has to wait once issued. Integration and allocation
issue in alternate cycles. Integration issues while ``psd_count +
psd_pending`` is below 4 (band sums in the four-entry queue, and bands whose
last bin is issued but whose sum is not yet queued). Allocation issues while
``bap_reserved`` is below 4 (bins issued and not yet taken from the
four-entry bap FIFO). A full bap FIFO therefore holds the next issue, never a
read in flight. The bit allocator's clock gate stays open while a read is in
flight or a bap waits in the FIFO.

The unpacker decodes each of its five candidate end positions to one-hot
beside the escape compare, and picks the one-hot pointer among them with the
same selects as the binary pointer, so no decoder lies behind the pick.

Each of the two side information buffers holds one channel section: its
block switch and dither flags, ``spxblnd``, the coordinates of its six blocks
with each block's source block, one coupling master and one SPX master. A
section sends ``mstrcplco`` once for a coupled channel, and ``mstrspxco`` and
``spxblnd`` once for an SPX channel, ahead of the blocks' ``cplcoe`` and
``spxcoe`` (interface document, Channel section). The parser writes each of
them once into the section's buffer, so every block of the channel and both
lanes scale by the same master. In A/52 the masters and ``spxblnd`` come
again with each block's new coordinates, while the channel-ordered frame sends
one of each a section.

The sweep reads a channel in sets. Set ``s`` holds the blocks that the lanes
read together, and lane ``l`` reads block ``LANES * s + l``, so with two lanes
``s`` runs from 0 to 2 (blocks 0 and 1, 2 and 3, 4 and 5). A block number of 6
or more names no block and reads as zero coordinates. With two lanes only set
3 gives one, and the sweep never issues it. The address carries ``s`` in two
bits, which is enough for two, three or six lanes. One lane has sets 0 to 5,
so a one-lane build needs a three-bit set (Design review, U5).

The sweep addresses the side information at stage 3 of its slot pipeline,
and each lane's ``cplco`` and ``spxco`` are registered for stage 4. The
sweep registers the address (set, buffer, coupling band and SPX band) at
stage 2, and the side information registers it for stage 3 beside its
coordinate rows, with the buffer select in three kept copies for the flags,
the coupling rows and the SPX rows. At the same edge the side information
registers each lane's source blocks (``cpl_from`` and ``spx_from``) and both
masters of the buffer. It looks them up in the values that the source blocks
and masters take at that edge, so that a write in the cycle before the read is
seen exactly as a lookup at stage 3 would see it. Only the band select, the
coordinate decode and the shift are left for stage 3.

This holds because the slot pipeline never stalls. Every stage register of
the sweep moves on every cycle, and the sweep holds work back only at issue
(for a flag latch, the store's port, a lane credit or a pass burst), so a slot
at stage 2 is at stage 3 and stage 4 in the next two cycles, and a gap
between slots is a cycle without a valid slot. The set and band registers
load only with a valid slot and hold between slots. The buffer register loads
the slot's buffer with a valid slot, and otherwise the buffer that
``latch_buffer`` takes at the same edge, which is the buffer of the channel
whose flags the sweep latches next. In a cycle with an abort or reset the side
information takes set 0, buffer 0 and band 0 in place of the sweep's address,
for the bands, the buffer copies, the source blocks and the masters alike.

The three buffer copies take at every edge what the sweep's stage 3 buffer
register took before the lookup moved ahead, so ``blksw``, ``dithflag`` and
``spxblnd`` change at the same edges as before. The sweep asks for a
channel's flags in the setup cycle of a sweep or an SPX pass, issues no slot
in that cycle or the four after it, and takes the flags at the end of the
fourth. The flag copy selects the channel's buffer from the third cycle
after the request at the latest, so the flags are steady for at least two
cycles before they are taken.

The coordinates of a cycle without a valid slot, such as those read after an
abort or reset, are don't-care. The coupling unit carries them, but a value
reaches the lanes only with a valid slot at stage 13, and the SPX pre-pass
sums only valid slots at stage 8.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - content
     - kit macro
     - word
   * - compressed frame, circular
     - ``fakeram_256x128``
     - 16 bytes of the input, first byte in bits 127:120
   * - VQ codebooks
     - ``fakeram7_256x256``
     - vector ``2i`` in bits 95:0, vector ``2i+1`` in bits 191:96, block 0 in
       the low 16 bits of a vector; table ``t`` starts at word ``2^t - 2``
   * - coefficients
     - ``fakeram7_256x256``
     - one bin: slot ``s`` in bits ``24s+23 .. 24s`` (``s`` = 0 .. 9), side
       bits 255:240 (zero-bap flag in 245, coupling exponent in 244:240)
   * - overlap lines
     - ``fakeram7_2048x39``
     - word ``256 * line + p``: ``delay[p]`` in bits 23:0
   * - lane banks
     - ``fakeregfile_128x64`` (two a lane)
     - one complex value, real in 23:0 and imaginary in 47:24

A channel's block ``b`` at bin ``k`` lives in slot ``(base + b) mod 10``. At
the start of every frame both the main base and the coupling-range base are
0. The coupling channel takes the slots of its first coupled channel. Each
channel that the lanes read then advances the main base by 6. In the coupling
range the first uncoupled channel takes the coupling base plus 6, and each
later one advances it by 6 again. A write of channel ``n`` at bin ``k`` waits
until channel ``n - 1`` has been read at bin ``k`` by its first sweep, and a
section ``n`` starts only after channel ``n - 2`` has been swept three times.
The C model asserts slot ownership on every access.

Lanes and cycle budget
----------------------

The sweep unit reads the channel in 32 groups. Group ``m`` holds bins ``4m``
.. ``4m+3`` and ``252-4m`` .. ``255-4m``, which serve long pairs ``2m`` and
``2m+1`` and short pairs ``m`` and ``63-m`` of both halves, so one read order
serves both lanes whatever their block types. A lane takes 448 butterfly
cycles and 128 twiddle cycles for a long block.

.. list-table::
   :header-rows: 1

   * - step, six-block 5.1 frame, two lanes
     - cycles
   * - header, side information, coupling channel and first channel unpacked
     - about 3,000
   * - six channels, three block pairs of 576 cycles each
     - 10,368
   * - last post-twiddle, window and output
     - about 700
   * - frame, first input beat to last PCM beat
     - about 14,100, limit 16,000

The bench's workload run measures 13,708 cycles for its slowest six-block 5.1
frame (``FIGURE frame_cycles``).

Field rate
~~~~~~~~~~

The unpacker takes one field per cycle through a run of ungrouped plain or
GAQ bins (bap 3, 5 and 6 to 15, hebap 8 to 19), which brings a bin every six
cycles, because a GAQ bin's gain travels with its first mantissa
(Mantissas). Three rules keep the path behind it at that pace:

* The coefficient store's read-merge-write takes two SRAM accesses a bin.
  While a bin waits for its read or its write, the store takes the port ahead
  of the next lane read, so a run leaves the lanes at least four cycles in
  six. A write that waits for the lanes to read the bin's previous channel
  (``write_allowed``) does not hold the port.
* The dequantizer's bin queue has four entries. An entry is reserved when a
  bin's first field is taken and freed when the bin leaves for the store or
  the IDCT.
* A plain or GAQ bin that follows a bin of another kind, or opens a section,
  starts a run. Its first field waits until the unpacker's output FIFO is
  empty and no bin is open or queued in the dequantizer. Grouped, VQ and
  zero bins can fill the queue faster than the store empties it, and a run
  that started on that backlog would stall inside it.

Grouped, VQ and zero bins go at the rate that the store and the dequantizer
allow, which is below one field a cycle. A run still waits when the
store holds a write for the lanes, that is when the unpacker is a full
channel section ahead of the transform. With the field probe, the
``workload``, ``plain`` and ``aht`` runs have no such wait (``make
field-rate``). Built with the same probe, ``spx``, ``directed`` and
``stalls`` (whose PCM stream stalls) hold 1,145, 3,133 and 7,363 cycles inside
5, 6 and 4 of their 102, 114 and 231 runs. In ``spx``, a one-off count on a
copy of the RTL with a counter added (not kept) gave 10 waits of the store
for ``write_allowed`` longer than 20 cycles, 1,752 cycles in all, which covers
those held cycles; the other two were not counted.

Clocking and reset
------------------

``clk`` is the only functional clock. The stream input, the configuration,
the frame control and the output register run on it directly. A root clock
gate feeds the decoding core, and is open while a frame or a configuration
packet is in the block, because codebook writes reach the dequantizer's SRAM
on the core clock. The lanes, the bit allocator and the window stage have
gates of their own. ``rst_n`` and ``scan_mode`` force every
gate open.

Every SRAM clock pin has a gate of its own in the SRAM's wrapper, enabled by
the access enable of its port (``ce_in``, or ``ren_in`` and ``wen_in`` for
the two clocks of a lane bank) or by ``reset``, with ``scan_mode`` on its
test input. An SRAM takes its clock-pin energy on every edge whether it is
enabled or not (1.345 pJ an edge in the register file's model), and the
SRAMs' clock pins drew 26.2 mW of release 1.1's 97.5 mW at TT, while the
codebook was accessed in 0.7% of its open cycles and the frame buffer in
1.6% (run record "Power breakdown of release 1.1"). The SRAM gate sits below
its unit's gate, since it gates no flop and stands in the place of the SRAM's
clock buffer (see below). The models hold ``rd_out`` in a cycle without an
access, so the function is the same with the clock stopped.

Eight register banks that load in few of their unit's open cycles have a
gate of their own as well. A bank gate is fed from ``clk`` beside the unit
gates, so that no register lies below two gates, and its enable is the unit's
enable ANDed with the bank's load, ORed with the registered reset. Its test
enable is ``scan_mode``. The registers keep their own load conditions, so a
bank holds the same values with its gate forced open. An assertion on
``clk`` beside each gate fails when the unit is enabled, the gate is closed
and a load condition of the bank is true.

.. list-table::
   :header-rows: 1

   * - gate
     - bank
     - flops
     - enable, before the unit's enable and the reset
   * - ``side_info.gate_coords``
     - coupling and SPX coordinate rows
     - 2,952
     - ``write`` of a ``cplco`` or ``spxco`` field
   * - ``sweep.rms.gate_nscale_store``
     - ``nscale_store``
     - 1,800
     - ``store_enable``
   * - ``exponent.gate_exponent_file``
     - ``exponent_file``
     - 1,260
     - ``write_group``
   * - ``dequant.gate_queue_data``
     - ``queue_data``
     - 576
     - ``s4_valid`` with a bit of ``s4_write_mask``
   * - ``sweep.gate_lane_in_data``
     - ``lane_in_data``
     - 384
     - ``move``
   * - ``transform.window.gate_values``
     - ``first_value`` and ``second_value``
     - 384
     - ``result_valid``
   * - ``dequant.gate_output_data``
     - ``output_data``
     - 288
     - ``copy_valid`` or ``result_valid``
   * - ``side_info.gate_flags``
     - flags, masters and source blocks of both buffers
     - 144
     - ``write`` (the reset clears these registers)

The unit's enable is ``enable_core`` for the core's banks and
``enable_window`` for the window values. Every enable is a register or a
decode of a few registers ANDed with that enable, because the gate takes its
clock about 200 to 250 ps ahead of the flops below it.

The block has 25 clock gates on one level each. The five unit gates and the
eight bank gates hang on the root tree, and no register lies below two of
them (the tree stage stops if one does). The twelve SRAM gates stand at
their SRAM's clock pin below the gate of the SRAM's unit, or on the free
registers' tree for the frame buffer. A gate's enable must meet setup at the
gate's own clock pin, which the tree reaches well ahead of the flops. The
arrival budget below is run 30's tree stage at SS without derates (run
record "Clock gating in layout").

.. list-table::
   :header-rows: 1

   * - clock pins
     - arrival at SS
   * - unit gates (core first at 154.6 ps)
     - 154.6 to 225.7 ps
   * - bank gates, after the delay buffers that balance their small branches
     - 199.1 to 260.4 ps
   * - SRAM gates
     - 278.6 to 346.7 ps
   * - flops, aim 420 ps at most
     - 351.3 to 423.9 ps
   * - SRAM clock pins
     - 354.2 to 423.7 ps

The clock tree is built from the floorplan. ``clk`` enters on the west edge
at y = 122 um, where an x24 SLVT buffer drives the trunk. The trunk runs east
to the clock hub, the centroid of the core gate's registers near the inner
corner of the L (about x 135 um, y 117 um). Each unit gate stands at the
centroid of its own registers: the core gate at the hub, the bit allocator's
gate in the west arm north of the hub, the window gate in the southwest
corner and the two lane gates in the south arm. The tree builder carries the
root net to the five gates and to two buffers at the hub that drive the
registers outside every gate, one for the stream input and configuration in
the northwest and one for the output stage and frame control in the
southwest.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tree buffers
     - BUFx16f SLVT, x24 SLVT at the clock pin and at each SRAM clock pin
   * - leaf nets
     - up to 24 sinks, each within 30 um of its leaf buffer
   * - tree builder's clusters
     - 24 sinks within 50 um, a buffer at least every 70 um
   * - slew target of the tree
     - 55 ps at SS on every clock net, at most 45 fF on each buffer
   * - levels below the core gate
     - 5 to 6
   * - levels below the other gates and the free-register buffers
     - 2 to 4
   * - clock routing layers
     - M4 to M7, default width and spacing (see Routing rule)
   * - wire model while the tree is built
     - M4 for horizontal and M5 for vertical wires

The SRAM clock pins and their gates are taken off before the tree is built,
because the tree builder would give them a tree of their own that clocks them
ahead of their flops. Each SRAM clock then gets its gate and an x24 buffer at
the pin, fed from the net one level above the parent net of the leaf buffer
nearest the pin. The gate adds about 40 ps and a level takes about 60, so
the SRAM comes about 20 ps early and the leaf passes (Balancing) delay it to
the median like any early leaf. Fed from the leaf's parent net, as the
buffer alone was, the gated SRAMs came 20 to 85 ps after their flops in
run 26. An SRAM clock pin takes 25 fF, so the buffer stands at the pin: from
halfway along a 33 um wire an x16 gave a lane bank, whose two clock pins then
shared a net, 72 ps of slew at SS. The gate alone (ICGx2) would give a pin
about 60 ps at SS. Where that leaf is more than 90 um from the
pin, the SRAM gets a chain of buffers at most 45 um apart instead, the last
at the pin, fed from the ancestor net of the leaf whose estimated arrival at
the pin is nearest the leaf's (about 60 ps a tree level, 22 ps a chain
stage, 40 ps for the gate), where an early estimate is preferred to a late
one because only an early SRAM can be balanced afterwards.

The routed ECO checks what the tree stage must deliver, and stops the flow
when a sink misses it, naming each such sink: every register within 100 um
of its clock net's driver, and every register's clock slew within 58 ps at
SS on the routed extraction. Sign-off limits clock slew to 60 ps at TT, and
the register pins over it in run 10 read 65 to 67 ps at SS. SRAM clock pins,
which have x24 buffers of their own, and clock gates are left out. Release
1.0 needed 29 buffers on slow sinks after routing, on leaves of 30 sinks over
up to 80 um. With every sink within 30 um of its leaf buffer when the tree
is built (43 um at most after legalization), run 20's routed extraction
reads at most 41.5 ps at SS, and no sink lies beyond 43.4 um. A sink that
breaks either check is mended in the tree stage, not after routing.

The routed ECO itself is described under Physical flow.

The budget follows from the period. Insertion is held to 40% of it (444 ps),
so that the 5% derates charge at most 4% of the period to a path whose
branches part at the root. Skew over flops and SRAM clock pins is held to 10%
(111 ps), and every port register must lie within 5% (55.6 ps) of the mean
register arrival, from which the port budgets count. At the tree stage
the tree is aimed at 420 ps of insertion, 95 ps of skew and 45 ps between
any port register and the mean, to leave room for routing.

Synthesis inserts no clock gates of its own (``clock_gate_min_flops`` is 0).
With insertion on, run 6 put 590 gates under the unit gates, and the tree
builder left about 250 ps between gated and free branches at SS. Before
repair, 13,172 endpoints missed hold by up to 217 ps, against 6,116 endpoints
by up to 98 ps without the inserted gates. Synthesis also gives one gate to
every enable, however small its bank, and feeds it from its registers' clock,
below the unit gate. The gates that recover power are therefore written in
the RTL, chosen bank by bank from the workload's load shares (see above).

Leaf size and clock slew
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off limits clock slew to 60 ps at TT. The tree is aimed at 50 ps at TT
in the estimate, which leaves 10 ps for routing. On slow leaves, whose
slew comes mostly from the wire, the estimate reads 8 to 11% higher at SS
than at TT (up to 25% on compact ones), so the target is given to the tree
builder as 55 ps at SS. It
enters the tree builder's wire characterization and the session's clock
slew limit (``set_max_transition -clock_path``). The SDC does not carry
it, because sign-off judges clock slew by its own limit.

The leaf size follows from the leaf buffer's drive and the wire load.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
   * - BUFx16f SLVT output slew at 30, 45 and 60 fF (40 ps in)
     - 29, 40, 51 ps
     - 22, 30, 37 ps
   * - flop clock pin
     - 0.47 fF
     - 0.51 fF
   * - M4 wire
     - 20.3 ohm/um, 0.189 fF/um
     - as SS

A leaf buffer is loaded with at most 45 fF, which it drives with 40 ps of
slew at SS. Its 24 sinks take 11 fF, which leaves 34 fF, about 180 um of
wire, for the net, more than 24 sinks within 30 um of the buffer need. The
wire to the farthest sink adds a ramp of its own: the slowest leaf of the
tree (24 sinks, the farthest 24.6 um away) reads 35.5 ps at SS and 30.0 ps
at TT, and the lane banks' x24 buffers 37.1 and 29.4 ps. The tree builder
measures its cluster diameter in units of the shorter side of its branch's
sink box, so in the south arm its clusters of 30 sinks within 80 um reached
79 um from their buffer, and 197 sinks lay more than 30 um from theirs.
After the tree is built, every leaf net with a sink more than 30 um from its
buffer is therefore split: the buffer keeps the first group of sinks and
moves to its centroid, and each other group gets a buffer of the same cell
on the same parent net. Flops that the tree builder hung on an upper net
beside buffers (one window flop sat 125 um from its driver) get buffers of
their own on that net. Hanging split groups on the parent net of the nearest
leaf instead crowded the long bottom nets of the lane trees and made their
latest sinks 25 ps later.

The tree is built on an estimate of M4 for horizontal and M5 for vertical
wires. Clock nets route on M4 to M7, and M4 and M5 have the highest
resistance and capacitance of each direction, so the estimate never reads a
wire light. M5 alone, as the tree used before, reads horizontal leaf wires
9% light in capacitance. On the same tree the three estimates read as
follows at SS.

.. list-table::
   :header-rows: 1

   * - wire model
     - core gate clock pin
     - latest flop
     - worst leaf slew
   * - platform's clock wire (51 ohm/um, 0.145 fF/um)
     - 172.2 ps
     - 521.7 ps
     - n/a
   * - M5
     - 136.6 ps
     - 409.4 ps
     - 73.1 ps
   * - M4 and M5
     - 140.2 ps
     - 414.5 ps
     - 73.2 ps

Without a routing rule, routing took about 20 ps of insertion off the M5
estimate in run 10, since the trunks run on M5 to M7, so the estimate of M4
and M5 reads the routed insertion high.

Balancing
~~~~~~~~~

The tree builder's own delay buffers ahead of the gates are left out
(``-no_insertion_delay``). It counted them before the SRAMs and the leaf
splits were in place, and on release 1.0's tree it put three of them ahead
of both lane gates. The flow balances in two steps instead. First, every
gate or free-register buffer whose registers' mean arrival lies more than
15 ps before the median gets delay buffers of about 15 ps ahead of its clock
pin, as many as fit without moving its latest sink past the latest sink of
the tree. Then every leaf net whose mean arrival lies more than 15 ps before
the median gets delay buffers of about 20 ps ahead of its leaf buffer, in
two passes. No leaf net drives buffers, so a delay buffer never delays a
subtree. On release 1.0's tree the leaf passes did so for the lane 0 flops
that hung on upper nets, which put some lane 0 leaves 47 ps after the
median. The port registers sit on the free-register and window branches, so
that balancing brings them to the mean as well.

Routing rule
~~~~~~~~~~~~

Every clock net keeps the default width and spacing, on M4 to M7. A double
width and spacing on the nets above the leaves (151 to 161 of them: the
root tree, the trees of the gates down to the parents of the leaf buffers,
and the SRAM chains) halved their resistance in the estimate: on one tree
it took the latest sink at SS from 413.4 to 367.1 ps and the skew from 51.3
to 38.8 ps. The detailed router cannot carry it at this size. With any
non-default rule in the block, used or not, it takes about 1.8 times the
memory. The router holds the routing windows of a batch, up to 1,024 of
them, at once (so its memory does not follow the thread count); what the
rule adds to each window was not traced:

.. list-table::
   :header-rows: 1

   * - database
     - memory at 10% of the first pass
     - at 20%
   * - run 16, no rule
     - 12.0 GB
     - 17.3 GB
   * - run 16 with an unused rule added
     - 21.1 GB
     - not reached (stopped)
   * - run 18, 161 nets with the rule
     - 21.6 GB
     - 32.5 GB
   * - run 17, rule taken off its nets but left in the block (4 threads)
     - not logged
     - 31.4 GB

Run 17's router grew to 42.3 GB at 80% of its first pass and was stopped by
the kernel, on a machine of 47 GB. Fewer threads do not help (4 and 8
read the same), and OpenROAD's Tcl interface has no command that removes a
rule from a block. The rule also raised the router's violations by about
40%. Without it the tree is estimated, built and routed at the width the
estimate assumes, and it costs insertion and hold buffers instead: the
figures below are of the tree with the rule, and the tree without it is
recorded with the run that builds it.

Timing repair after the tree once stopped with ODB-0445 on the tree
builder's own rule, and the tree is built without one. The resizer cannot
undo a change on a net that carries a rule, and a flop that the repair
resized or swapped on a ruled upper net was the likely trigger.

Hold buffers
~~~~~~~~~~~~

The repair after the tree inserts 7,774 hold buffers, against 9,326 on
release 1.0's tree. Two thirds of them (5,066) end only at scan inputs, and
913 more end at scan inputs and other pins together. Before the repair,
1,399 of the 1,960 endpoints that missed hold at FF were scan inputs. Most
misses are scan hops, a flop's output straight into the next flop's scan
input, and most of those run between gate branches: the core branch into
itself (298), the bit allocator into the core (195), the core into the
northwest free registers (184), lane 1 into the core (148), lane 0 into the
core (139). On the tree without the rule, the two clock paths of 1,198 of
1,987 scan-input misses parted 7 or 8 nets above the capturing leaf, at a
gate or the root, and no miss was between flops on one leaf. There the 5%
early and late derates charge nearly the whole insertion against a hop of
one clock-to-output delay, and the 12 ps margin of the repair and 8 ps of
hold uncertainty come on top. The count therefore follows the insertion
more than the skew: lowering the skew from 72.2 to 51.3 ps at the same
insertion left it at 9,590, and the rule's 46 ps less insertion took it to
7,774. The lane 0 delay buffers of release 1.0's tree were not the cause.
Without the rule (see Routing rule) run 20's tree stage inserts 8,514, 5,821
of them at scan inputs alone, and global route 1,273 more.

The tree stage therefore orders every scan chain by the tree, once the tree
is balanced and before the setup and hold repair. Each chain keeps the flops
of its placement band and its ports, and is stitched again from the root
down: the subtrees below a tree net that hold the chain's flops are visited
one after the other, each in one stretch, along a short path through their
centroids (nearest neighbour from the chain's entry, then 2-opt with the exit
held), and the flops of one leaf follow by position. Consecutive flops then
share a leaf wherever the chain's flops allow, and a chain crosses between
gate branches only as often as its band requires. Each scan input hangs on
its predecessor's own QN net, ahead of any buffer that placement repair put
there, so that every stage inverts exactly once and no scan hop depends on a
buffer that a later repair may resize or remove. The first scan input stays
on the net from the ``scan_in`` buffer, and the ``scan_out`` buffer moves to
the new last flop. The stage stops if a chain no longer runs from
``scan_in`` to ``scan_out`` over its own flops, after the restitch and again
after the hold repair. On run 20's placement the leaf changes along the
chains fell from 10,593 to 1,482, the hold misses at scan inputs before the
repair from 1,765 to 36, the tree stage's hold buffers from 8,514 to 2,878,
and the hold buffers after global route from 9,787 to 3,293 (run record
"Scan chain order"). The cost is a few long hops where a
chain changes branch, up to 186 um, which the repair after global route
buffers against the slew limit.

The tree stage and global route repair hold with a margin of 6 ps, and the
routed ECO with 10 ps on the extracted wires in its first round and 14 ps in
its second, since only the final margin of 3 ps at FF is required (Timing
margins) and a reroute cost run 34 up to 7.7 ps of it. With every clock gate in place, run
30 ended global route with 3,908 hold buffers at a margin of 12 ps and run 31
with 2,638 at 6 ps. At the tree stage of run 31, 601 of its 2,353 hold
buffers end at SRAM inputs, which need about 50 ps of hold in their models,
154 at scan inputs alone, and 1,495 on functional paths. Before that
repair 717 endpoints missed hold at FF, 533 of them SRAM inputs and 53 scan
inputs, and the rest were repaired to the margin (run record "Clock gating
in layout").

Timing margins
--------------

Area and power recovery (downsizing, moving cells from SLVT to LVT or RVT,
removing hold buffers) may spend only the slack above the margins below. The
constraints keep every figure of the requirements (33 ps of setup and 8 ps of
hold uncertainty, the derates, the port budgets and both modes); the margins
come on top of them.

.. list-table::
   :header-rows: 1

   * - point
     - margin
     - reason
   * - setup at SS after global route
     - +25 ps
     - Two global routes of one placement differ by about 30 ps at the worst
       path, and in run 14 a routed repair round kept 31 to 70 ps less setup
       after its reroute than the repair had estimated. The routed rounds
       must not have to recover more than that.
   * - setup at SS, final extraction
     - +20 ps
     - The flow's extraction and sign-off's read the worst paths within a few
       picoseconds of each other (run record "Parasitic correlation"), and
       the block is integrated flat, where an integrator's own extraction and
       wires at the ports come on top.
   * - hold at FF, final extraction
     - +3 ps
     - Sign-off read run 20's FF hold 2.0 ps better than the flow's last
       round (+6.6 against +4.6 ps), and the 8 ps of hold uncertainty already
       stands for the clock's variation. The margin covers a difference of the
       same size in the other direction.

Floorplan
---------

The floorplan script derives the outline from the synthesized area at 53%
utilization of the L. Placement of macros and pins follows the data flow:
input pins and the frame buffer on the west edge, the codebook and the
unpacker in the west arm, the coefficient store across the boundary of the
arms, the overlap SRAM upright at the inner corner with its pins facing the
south arm and its clock pin at the south end, the lanes in the south arm, and PCM and status pins on the south
edge east of the overlap SRAM.

The overlap SRAM stands upright because its pins are M4 squares on one long
edge under an M4 obstruction, and can only be reached along M4 tracks. Turned
onto a horizontal edge, as first planned, its pins have no access point and
detailed routing cannot start. The coefficient store sits west of it with its
pins facing the SRAM's back, and its nets cross the SRAM on M5 and above.
Every SRAM pin sits on an M4 track. For an SRAM placed R0 or MY the origin
then lies on a row that is also a multiple of the
M4 pitch, and such rows come every 2.16 um. The overlap SRAM is turned by
180 degrees, so that its clock, enable and address pins come to the south
end, beside the window unit's registers and clock gate. No row puts a turned
SRAM's pins on their tracks, so its origin lies 20 nm above the core's
south edge, off the row grid. Mirrored only, in run 34, its clock pin lay at
the north end, 191 um from the window's nearest clock leaf, and the SRAM was
clocked 70 ps after the latest flop.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - place
   * - frame buffer
     - MY, pins east
     - west edge, above the input pins
   * - codebook
     - MY, pins east
     - 28 um east of the frame buffer
   * - coefficient store
     - MY, pins east
     - west of the overlap SRAM, centred on the notch height
   * - overlap SRAM
     - R180, pins east, clock pin south
     - within 2.16 um of the south edge, its pin channel ending at the notch's west edge
   * - lane banks
     - MY and R0, pins toward their lane
     - south arm, one lane between each pair

Power grid
----------

Followpin rails on M1 and M2 are joined by M5 and M6 straps every 5.4 um, and
by M7, M8 and M9 straps every 10.8 um, with one ``VDD`` and one ``VSS`` strap
in each pitch. The block's supply pins are the M8 and M9 straps. Each SRAM
gets M5 straps of its own over its M4 supply stripes. The static drop is
judged with the SoC feeding the M9 straps and with the specified SRAM powers
(2 mW for each 256 x 256 and 2048 x 39 SRAM, 1 mW for the others). The
analysis reports each SRAM's drop at a single point, and an SRAM 10 um from
the nearest M7 strap dropped 3.8%, so the upper straps come at half the pitch
that the cell rows alone need and no SRAM lies more than about 5 um from one.

Every rail must reach an M5 strap of its own supply within one and a half
strap pitches (8.1 um) along the row. The rows stop at the SRAM halo, which
is eight rows (2.16 um) deep, so the last rail below or above an SRAM lies on
the halo's edge. Core straps cut at that edge cannot hold a via on the rail,
and the rail is then fed along M1 and M2 only. Below two lane SRAMs such a
rail lay 16 um from its nearest via and gave 2.07% of static drop on VSS, and
the rails under the codebook, the coefficient store and the frame buffer lay
22 um from theirs. The core straps therefore keep only 1.89 um (seven rows)
of clearance below and above each SRAM, and the full 2.16 um at its sides.
The power-grid stage measures the distance from every rail point to its
nearest via and stops when one lies beyond the limit.

Physical flow
-------------

You run the whole flow with ``make signoff FLOW_THREADS=12`` from an empty
build folder. The stages are make targets in ``flow/flow.mk``, and a stage
runs again only when the content of its inputs changes. Every stage log
ends with a line that gives the tool's wall time and peak memory (run 22's
first routed ECO round ends ``time: wall 4198.68 s, peak 28385436 kB``), and
the routed ECO also prints the time and peak memory of each of its steps.

Routed ECO
~~~~~~~~~~

The routed ECO runs at most two routed rounds, each on the extraction of
the routing before it.

Round 1 repairs slew and capacitance with 20% margins, setup at SS with a
margin of 25 ps and hold in both modes with 10 ps. In run 34, slew margins
of 10% left pins up to 330 ps (limit 320) after each reroute. The changed cells are
legalized and every net is routed again on the global route guides. A round
whose repair changes no cell copies its input and routes nothing.

Power is not recovered by sizing in this round. The resizer judges a net
that it changes on a routed database without wire parasitics (it warns
EST-0027), and on run 20's routed database the 4,819 cells that its power
recovery resized read -38.0 ps of setup at SS after the reroute, against
+25.3 ps estimated, with hold missed at both corners.

Round 2 repairs only what round 1's routing left. When the final margins
are met (20 ps of setup at SS, 3 ps of hold at every corner and mode) and
no electrical limit is broken, it routes nothing and
instead moves logic cells and buffers to a slower Vt where the slack allows
(SLVT or LVT to RVT, SLVT to LVT). Only the master changes, within the same
footprint, so every wire stays valid and the final extraction reads what the
round judged. At least 20 ps of setup at SS and 3 ps of hold at every corner
and mode must remain, or the slack that the round found if that is lower.
When round 2 finds a margin missed it repairs and routes as round 1 does,
with hold repaired to 14 ps, and the final stage and sign-off judge what is
left. In run 34 round 2 repaired hold to +10.0 ps, and the final extraction
read +2.3 ps. On run 20's routed
database round 1 left one hold miss at FF (-3.7 ps, against +10.0 ps on
its estimate), in run 20 and again in run 24, because its reroute routed
the clock again as well. The reroute therefore keeps the wires of every
clock net whose cells stayed in place. In run 32 the extraction after round
1 then read FF hold at +9.4 ps against +10.0 ps estimated, and round 2 routed
nothing.

Every reroute routes all nets. Routing only the nets of the changed cells
and their neighbours kept the other wires, and in run 20 those wires left
pins of untouched cells beside a repair without an access point (DRT-1231)
on attempt after attempt, although the router's own pin access pass found
access for every pin. A touched round needed three attempts and about 90
minutes at 8 threads, where the full reroute takes one. Its cost is about
that of the first detailed route: 41 minutes of detailed route at 12
threads in run 20 and 52 to 55 minutes at 6 threads in runs 22 and 24,
with a peak of 27 to 28 GB, once in a normal run.

Stage budgets
~~~~~~~~~~~~~

Each stage has a time budget, taken from run 20's logs at 12 threads with
about 8% added. Some of run 20's figures are not stage times of this flow.
Its first routed ECO round took 2 h 53 min, mostly in failed touched
reroutes, and the table gives its full reroute alone. Its closing rounds
changed nothing, in about 4 min each, where round 2 now moves cells to a
slower Vt as well (9.1 min at 4 threads in run 25). It made the views and
ran the two late own checks one after the other, where the flow now runs
them at once.

``make stage-times`` prints every stage's wall time and peak
memory against its budget from the logs of the last run, and fails if a
stage is over its budget or its log ends without a time line. The own checks
that read no parasitics of sign-off run beside it and must end within its
budget, so they do not count in the sum. The budgets in series add up to
356.5 minutes, under six hours.

.. csv-table::
   :file: ../flow/budgets.csv
   :header-rows: 1

Size
----

The size ceiling is 330,000 cells, twice the estimate of 165,000 cells for two
lanes. The sign-off size check counts logic cells, which leaves out the SRAMs,
buffers and tie cells. The estimate is built from the multipliers, the
flip-flops and the rest of the logic, and run 9's synthesized netlist comes
within 4% of it.

The RTL has 36 multipliers. Each lane takes 13 of them, eight
``adec_mul_booth`` in its two complex multipliers and five ``adec_mul`` in
its slice of the coupling unit. The other 10 are shared: three for the
dequantizer's dither, four in the six-point IDCT, one in the SPX RMS
pre-pass and two in the window stage. The three small multipliers that
square each lane's samples in the RMS pre-pass are counted with the other
logic. One ``adec_mul``, synthesized alone with the flow's settings on run
9's RTL, has 2,023 cells, of which 75 are flip-flops.

.. list-table::
   :header-rows: 1

   * - part
     - estimate, cells
     - run 9, cells
   * - multipliers, without their flip-flops
     - 36 x 2,100 = 75,600
     - 36 x 1,948 = 70,128
   * - flip-flops
     - 21,000
     - 21,855
   * - other logic (multiplexers, adders, control, ROM tables, buffers)
     - 68,400
     - 79,056
   * - total
     - 165,000
     - 171,039
   * - logic cells as the size check counts them
     -
     - 160,080
   * - ceiling
     - 330,000
     - 330,000

The other logic of run 9 is what remains after the multipliers and
flip-flops are taken off the total. It also absorbs what flattening saves
inside multipliers with constant inputs. Run 9 is 3.7% above the estimate and
uses 49% of the ceiling by the size check's count.

RTL freeze
----------

The RTL is frozen with ``LANES`` = 2. The outline that the floorplan script
derives from the frozen netlist at 53% utilization of the L is given below
(21,059 um2 of cells and 11,501 um2 of macros at synthesis). From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

After release 1.0 the registers above were changed on the slack reports. At
global route the lanes' post-twiddle multiplier read -158 ps before repair
(``transform.lanes[0]`` ``post_multiply`` to ``saved_carry[14]``), and run
12 ended that stage at -53.4 ps after repair. The exponent read was the
worst path of run 15 (+6.8 ps routed) and missed by 5.6 ps in run 9. The
pointer loop read +48.5 ps at placement in run 12, under 5% of the period
(55.6 ps). No stage was added. Only the exponent read register moved, from
the bit allocator into the exponent unit, and the bit allocator sees its
exponent in the same cycle as before. The run record on the RTL changes for
setup gives the causes and the synthesis figures. The layout has not been
rebuilt on this RTL.

The side information read was changed on the placement of ``71c72b8`` at SS
with an ideal clock. Its worst setup path ran from ``sweep.si_read_set[0]``
to ``side_info.cplco[1]`` and ended at -37.7 ps after repair (1,080.9 ps
against 1,043.2 ps required), through 24 levels of logic and three repeaters
between the two units, and ``side_info.cplco`` and ``spxco`` had led every
earlier layout (down to -158 ps before repair at global route). The read
address and the source-block lookup moved a cycle ahead (Units), and
``cplco`` and ``spxco`` reach the lanes in the same cycle with the same
values. On this RTL (``96c9436``) the bench passes 15 of 15, the mutants are
caught 30 of 30 and 18 of 20, coverage is 94.8% of lines and 91.3% of
branches, and the side information read check passes on all twelve bench runs
(Own checks). Synthesized, it has 173,705 cells and +194.9 ps of worst setup
at SS without wires, and the paths into ``cplco`` and ``spxco`` keep at least
+196.5 ps (run record on the side information read). The layout of this RTL
was judged in run 18, from placement to global route. Placement ended at
+13.3 ps of worst setup at SS (``side_info``), where run 17, without the
change, ended at -37.7 ps on the path above.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 0 0 to 327.510 252.180 um
   * - core box
     - 0.540 0.540 to 326.970 251.640 um
   * - notch (northeast, no rows, cells, wires or grid)
     - x above 163.782 um and y above 126.090 um
   * - area of the L (core)
     - 61,478 um2
