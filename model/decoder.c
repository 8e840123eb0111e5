/* Blanco-ADEC frame decoder */

#include <stdlib.h>
#include <string.h>

#include "adec.h"
#include "decoder.h"
#include "tables.h"

#define SIDE_SLOT SLOTS
#define SIDE_ZERO_BAP 32
#define SIDE_OWNER 7

enum { MODE_COUNT, MODE_PROBE, MODE_REAL };

typedef struct {
    header_t header;
    int nsections;
    int order[8];
    section_t sections[8];
    int section_of_chan[8];
    int32_t words[8][BINS][BLOCKS];
    int side[BINS];
    int cplco[5][BLOCKS][MAX_SUBBANDS];
    int spxco[5][BLOCKS][MAX_SUBBANDS];
    int32_t rms[5][MAX_SUBBANDS][BLOCKS];
    int32_t lane[8][BLOCKS][BINS];
    int frame_count;
    int events;
} frame_t;

typedef struct {
    decoder_t *decoder;
    frame_t *frame;
    int mode;
    int in_sweep1;
    int nlanes;
    int lanes[8];
    int main_base[8];
    int range_base[8];
    int counts[8][BLOCKS][BINS];
    int sweep1_remaining[BINS];
} schedule_t;

static frame_t current;
static schedule_t schedule;

static void fail(const char *message, long a, long b, long c, long d)
{
    fprintf(stderr, "adec_model: assertion failed: ");
    fprintf(stderr, message, a, b, c, d);
    fprintf(stderr, "\n");
    exit(2);
}

/* Output lists */

static void push_pcm(decoder_t *decoder, int tag, int32_t value)
{
    uint64_t word;

    if (decoder->pcm_count == decoder->pcm_capacity) {
        decoder->pcm_capacity = decoder->pcm_capacity ? 2 * decoder->pcm_capacity : 65536;
        decoder->pcm = realloc(decoder->pcm, decoder->pcm_capacity * sizeof(uint64_t));
    }
    word = ((uint64_t)(decoder->segment & 255) << 48) | ((uint64_t)(decoder->frame_index & 255) << 40)
        | ((uint64_t)(tag & 0x7fff) << 24) | ((uint64_t)value & 0xffffff);
    decoder->pcm[decoder->pcm_count++] = word;
}

static void push_status(decoder_t *decoder, int frame, int events)
{
    if (decoder->status_count == decoder->status_capacity) {
        decoder->status_capacity = decoder->status_capacity ? 2 * decoder->status_capacity : 1024;
        decoder->status = realloc(decoder->status, decoder->status_capacity * sizeof(uint32_t));
    }
    decoder->status[decoder->status_count++] = ((uint32_t)(decoder->segment & 255) << 24)
        | ((uint32_t)(frame & 255) << 16) | (uint32_t)(events & 0x7f);
}

/* State */

void decoder_init(decoder_t *decoder)
{
    memset(decoder, 0, sizeof(*decoder));
}

void decoder_reset(decoder_t *decoder, int segment)
{
    int substream;
    int slot;
    int line;

    decoder->segment = segment;
    decoder->frame_index = 0;
    decoder->config_rejected = 0;
    memset(decoder->loaded, 0, sizeof(decoder->loaded));
    for (substream = 0; substream < SUBSTREAMS; substream++) {
        decoder->last_lines[substream] = -1;
        for (slot = 0; slot < 6; slot++) {
            decoder->map_enable[substream][slot] = substream == 0;
            decoder->map_line[substream][slot] = substream == 0 ? slot : 0;
        }
    }
    for (line = 0; line < LINES; line++)
        decoder->line_empty[line] = 1;
}

void decoder_segment_end(decoder_t *decoder)
{
    if (decoder->config_rejected)
        push_status(decoder, 255, 1 << EVENT_CONFIG);
    decoder->config_rejected = 0;
}

/* Configuration packets */

/* Clear a codebook's loaded flag at the first beat of its load, so that a load
   that is cut or rejected leaves the table unloaded */
void decoder_first_beat(decoder_t *decoder, uint32_t beat, int tuser)
{
    int table = (int)(beat & 7);

    if ((tuser & 1) && (beat >> 24) == 0x02 && table != 0)
        decoder->loaded[table] = 0;
}

static int config_packet(decoder_t *decoder, const uint32_t *beats, int count)
{
    int type = (int)(beats[0] >> 24);
    int slot;
    int other;

    if (type == 0x01) {
        int substream = (int)(beats[0] & 7);
        int enable[6];
        int line[6];

        if (count != 2)
            return 0;
        for (slot = 0; slot < 6; slot++) {
            enable[slot] = (int)(beats[1] >> (4 * slot + 3)) & 1;
            line[slot] = (int)(beats[1] >> (4 * slot)) & 7;
        }
        for (slot = 0; slot < 6; slot++)
            for (other = slot + 1; other < 6; other++)
                if (enable[slot] && enable[other] && line[slot] == line[other])
                    return 0;
        for (slot = 0; slot < 6; slot++) {
            decoder->map_enable[substream][slot] = enable[slot];
            decoder->map_line[substream][slot] = line[slot];
        }
        return 1;
    }
    if (type == 0x02) {
        int table = (int)(beats[0] & 7);
        int vectors;
        int vector;
        int pair;

        if (table == 0)
            return 0;
        vectors = 2 << table;
        if (count != 1 + 3 * vectors)
            return 0;
        for (vector = 0; vector < vectors; vector++) {
            for (pair = 0; pair < 3; pair++) {
                uint32_t beat = beats[1 + 3 * vector + pair];

                decoder->vectors[table][vector][2 * pair] = (int16_t)(beat & 0xffff);
                decoder->vectors[table][vector][2 * pair + 1] = (int16_t)(beat >> 16);
            }
        }
        decoder->loaded[table] = 1;
        return 1;
    }
    if (type == 0x03 || type == 0x04)
        return count == 1;
    return 0;
}

/* Dumps */

static void dump_header(decoder_t *decoder, const header_t *header)
{
    FILE *out = decoder->dump_headers;
    int index;

    if (!out)
        return;
#define FIELD(name) fprintf(out, "hdr %d %d " #name " %d\n", decoder->segment, decoder->frame_index, header->name)
    FIELD(strmtyp);
    FIELD(substreamid);
    FIELD(frmsiz);
    FIELD(fscod);
    FIELD(numblkscod);
    FIELD(acmod);
    FIELD(lfeon);
    FIELD(bsid);
    FIELD(dialnorm);
    FIELD(compre);
    FIELD(compr);
    FIELD(ahte);
    FIELD(blkswe);
    FIELD(dithflage);
    FIELD(sdcycod);
    FIELD(fdcycod);
    FIELD(sgaincod);
    FIELD(dbpbcod);
    FIELD(floorcod);
    FIELD(csnroffst);
    FIELD(cplinu);
    FIELD(cplbegf);
    FIELD(cplendf);
    FIELD(cplfleak);
    FIELD(cplsleak);
    FIELD(spxinu);
    FIELD(spxstrtf);
    FIELD(spxbegf);
    FIELD(spxendf);
    FIELD(cplahtinu);
    FIELD(lfeahtinu);
    FIELD(cplstrt);
    FIELD(cplend);
    FIELD(ncplbnd);
    FIELD(spxstrt);
    FIELD(spxend);
    FIELD(spxsrc);
    FIELD(nspxbnd);
#undef FIELD
    for (index = 0; index < 5; index++) {
        fprintf(out, "hdr %d %d chincpl%d %d\n", decoder->segment, decoder->frame_index, index, header->chincpl[index]);
        fprintf(out, "hdr %d %d chinspx%d %d\n", decoder->segment, decoder->frame_index, index, header->chinspx[index]);
        fprintf(out, "hdr %d %d chahtinu%d %d\n", decoder->segment, decoder->frame_index, index, header->chahtinu[index]);
    }
    for (index = 0; index < MAX_SUBBANDS; index++) {
        fprintf(out, "hdr %d %d cplbndstrc%d %d\n", decoder->segment, decoder->frame_index, index, header->cplbndstrc[index]);
        fprintf(out, "hdr %d %d spxbndstrc%d %d\n", decoder->segment, decoder->frame_index, index, header->spxbndstrc[index]);
    }
    fprintf(out, "hdr %d %d frame_count %d\n", decoder->segment, decoder->frame_index, decoder->frame_index & 63);
}

/* Mantissas of one section */

static int32_t dither(int frame_count, int chan, int block, int bin, int exponent)
{
    return op_shr(op_mul(noise24(0, frame_count, chan, block, bin), 23170), exponent);
}

static void idct6(const int32_t *value, int32_t *out)
{
    int m;

    for (m = 0; m < 3; m++) {
        int64_t even = (int64_t)op_mul(value[0], tab_idct[6 * m + 0]) + op_mul(value[2], tab_idct[6 * m + 2])
            + op_mul(value[4], tab_idct[6 * m + 4]);
        int64_t odd = (int64_t)op_mul(value[1], tab_idct[6 * m + 1]) + op_mul(value[3], tab_idct[6 * m + 3])
            + op_mul(value[5], tab_idct[6 * m + 5]);

        out[m] = sat24(even + odd);
        out[5 - m] = sat24(even - odd);
    }
}

static int32_t sign_extend(unsigned value, int bits)
{
    int32_t result = (int32_t)(value & ((1u << bits) - 1));

    if (result & (1 << (bits - 1)))
        result -= 1 << bits;
    return result;
}

/* Read the six mantissas of a plain bin; returns the number of format errors */
static int plain_mantissas(bitreader_t *reader, int bap, int32_t *mantissa)
{
    int errors = 0;
    int block;
    int group;

    memset(mantissa, 0, BLOCKS * sizeof(int32_t));
    if (bap == 1 || bap == 2) {
        int levels = bap == 1 ? 3 : 5;
        int limit = levels * levels * levels;

        for (group = 0; group < 2; group++) {
            int code = (int)read_bits(reader, bap == 1 ? 5 : 7);

            if (code >= limit) {
                errors++;
                continue;
            }
            mantissa[3 * group + 0] = tab_levels[bap * 16 + code / (levels * levels)];
            mantissa[3 * group + 1] = tab_levels[bap * 16 + (code / levels) % levels];
            mantissa[3 * group + 2] = tab_levels[bap * 16 + code % levels];
        }
    } else if (bap == 4) {
        for (group = 0; group < 3; group++) {
            int code = (int)read_bits(reader, 7);

            if (code > 120) {
                errors++;
                continue;
            }
            mantissa[2 * group + 0] = tab_levels[4 * 16 + code / 11];
            mantissa[2 * group + 1] = tab_levels[4 * 16 + code % 11];
        }
    } else if (bap == 3 || bap == 5) {
        int bits = bap == 3 ? 3 : 4;
        int limit = bap == 3 ? 7 : 15;

        for (block = 0; block < BLOCKS; block++) {
            int code = (int)read_bits(reader, bits);

            if (code >= limit) {
                errors++;
                continue;
            }
            mantissa[block] = tab_levels[bap * 16 + code];
        }
    } else if (bap >= 6) {
        int bits = plain_bits(bap);

        for (block = 0; block < BLOCKS; block++)
            mantissa[block] = sign_extend(read_bits(reader, bits), bits) << (24 - bits);
    }
    return errors;
}

/* Read the six GAQ mantissas of a bin; returns the number of format errors */
static int gaq_mantissas(bitreader_t *reader, int hebap, int gaqmod, int32_t *mantissa)
{
    int bits = gaq_bits(hebap);
    int gain = 0;
    int errors = 0;
    int block;

    if (gaqmod == 1 || gaqmod == 2) {
        if (read_bits(reader, 1))
            gain = gaqmod;
    } else if (gaqmod == 3) {
        gain = (int)read_bits(reader, 2);
        if (gain == 3) {
            errors++;
            gain = 0;
        }
    }
    for (block = 0; block < BLOCKS; block++) {
        int small_bits = bits - gain;
        unsigned field = read_bits(reader, small_bits);
        int32_t value;

        if (gain > 0 && field == (1u << (small_bits - 1)))
            value = sign_extend(read_bits(reader, bits), bits);
        else
            value = sign_extend(field, small_bits);
        mantissa[block] = value << (24 - bits);
    }
    return errors;
}

static void parse_mantissas(decoder_t *decoder, frame_t *frame, bitreader_t *reader, int index)
{
    section_t *section = &frame->sections[index];
    int chan = section->chan;
    int bin;
    int block;

    for (bin = section->first_bin; bin < section->end_bin; bin++) {
        int exponent = section->exponent[bin];
        int bap = section->bap[bin];
        int32_t mantissa[BLOCKS];
        int32_t value[BLOCKS];
        int zero_bap = bap == 0;
        int errors = 0;

        if (!section->aht) {
            errors = plain_mantissas(reader, bap, mantissa);
            for (block = 0; block < BLOCKS; block++) {
                if (!zero_bap)
                    value[block] = op_shr(mantissa[block], exponent);
                else if (chan != CHAN_CPL && section->dithflag[block])
                    value[block] = dither(frame->frame_count, chan, block, bin, exponent);
                else
                    value[block] = 0;
            }
        } else {
            int32_t aht[BLOCKS];

            if (bap == 0) {
                for (block = 0; block < BLOCKS; block++) {
                    if (chan != CHAN_CPL && section->dithflag[block])
                        aht[block] = dither(frame->frame_count, chan, block, bin, exponent);
                    else
                        aht[block] = 0;
                }
            } else if (bap < 8) {
                int vector = (int)read_bits(reader, bap + 1);

                for (block = 0; block < BLOCKS; block++) {
                    if (decoder->loaded[bap])
                        aht[block] = op_shr((int32_t)decoder->vectors[bap][vector][block] * 256, exponent);
                    else
                        aht[block] = 0;
                }
                if (!decoder->loaded[bap])
                    frame->events |= 1 << EVENT_VQ_MISSING;
            } else {
                errors = gaq_mantissas(reader, bap, section->gaqmod, mantissa);
                for (block = 0; block < BLOCKS; block++)
                    aht[block] = op_shr(mantissa[block], exponent);
            }
            idct6(aht, value);
        }
        if (errors) {
            frame->events |= 1 << EVENT_FORMAT;
            decoder->section_errors += errors;
        }
        for (block = 0; block < BLOCKS; block++)
            frame->words[index][bin][block] = value[block];
        if (chan == CHAN_CPL)
            frame->side[bin] = (zero_bap ? SIDE_ZERO_BAP : 0) | exponent;
        if (decoder->dump_sections) {
            fprintf(decoder->dump_sections, "bin %d %d %d %d %d %d\n", decoder->segment, decoder->frame_index,
                chan, bin, exponent, bap);
            fprintf(decoder->dump_sections, "word %d %d %d %d %d %d %d %d %d %d %d\n", decoder->segment,
                decoder->frame_index, chan, bin, value[0], value[1], value[2], value[3], value[4], value[5],
                chan == CHAN_CPL ? frame->side[bin] : 0);
        }
    }
}

/* Coordinates */

static int coordinate(int exponent, int mantissa, int master, int coupling)
{
    int value;

    if (coupling)
        value = exponent == 15 ? mantissa << 11 : (mantissa + 16) << 10;
    else
        value = exponent == 15 ? mantissa << 13 : (mantissa + 4) << 12;
    return op_shr(value, exponent + 3 * master);
}

static void section_coordinates(const header_t *header, frame_t *frame, const section_t *section)
{
    int chan = section->chan;
    int block;
    int band;
    int exponent[MAX_SUBBANDS];
    int mantissa[MAX_SUBBANDS];

    if (channel_coupled(header, chan)) {
        memset(exponent, 0, sizeof(exponent));
        memset(mantissa, 0, sizeof(mantissa));
        for (block = 0; block < BLOCKS; block++) {
            if (section->cplcoe[block]) {
                for (band = 0; band < header->ncplbnd; band++) {
                    exponent[band] = section->cplcoexp[block][band];
                    mantissa[band] = section->cplcomant[block][band];
                }
            }
            for (band = 0; band < header->ncplbnd; band++)
                frame->cplco[chan][block][band] = coordinate(exponent[band], mantissa[band], section->mstrcplco, 1);
        }
    }
    if (channel_in_spx(header, chan)) {
        memset(exponent, 0, sizeof(exponent));
        memset(mantissa, 0, sizeof(mantissa));
        for (block = 0; block < BLOCKS; block++) {
            if (section->spxcoe[block]) {
                for (band = 0; band < header->nspxbnd; band++) {
                    exponent[band] = section->spxcoexp[block][band];
                    mantissa[band] = section->spxcomant[block][band];
                }
            }
            for (band = 0; band < header->nspxbnd; band++)
                frame->spxco[chan][block][band] = coordinate(exponent[band], mantissa[band], section->mstrspxco, 0);
        }
    }
}

/* Coefficient store with slot ownership */

static int slot_of(schedule_t *sched, int chan, int block, int bin)
{
    const header_t *header = &sched->frame->header;
    int base;

    if (chan == CHAN_CPL)
        base = 0;
    else if (header->cplinu && bin >= header->cplstrt && bin < header->cplend && !channel_coupled(header, chan))
        base = sched->range_base[chan];
    else
        base = sched->main_base[chan];
    return (base + block) % SLOTS;
}

static int32_t store_read(schedule_t *sched, int bin, int slot, int chan, int block)
{
    slot_t *entry = &sched->decoder->store[bin][slot];

    if (sched->mode == MODE_COUNT) {
        sched->counts[chan][block][bin]++;
        return 0;
    }
    if (sched->mode == MODE_PROBE) {
        sched->sweep1_remaining[bin]++;
        return 0;
    }
    if (entry->frame != sched->decoder->frame_serial || entry->chan != chan || entry->block != block)
        fail("read of bin %ld slot %ld finds another owner (wanted channel %ld block %ld)", bin, slot, chan, block);
    if (entry->pending <= 0)
        fail("read of bin %ld slot %ld by channel %ld block %ld beyond its count", bin, slot, chan, block);
    entry->pending--;
    if (sched->in_sweep1)
        sched->sweep1_remaining[bin]--;
    return entry->value;
}

static void store_write(schedule_t *sched, int bin, int slot, int chan, int block, int32_t value)
{
    slot_t *entry = &sched->decoder->store[bin][slot];

    if (sched->mode != MODE_REAL)
        return;
    if (entry->pending != 0)
        fail("write of bin %ld slot %ld destroys data with %ld reads pending (writer channel %ld)", bin, slot,
            entry->pending, chan);
    entry->value = value;
    entry->chan = chan;
    entry->block = block;
    entry->frame = sched->decoder->frame_serial;
    entry->pending = sched->counts[chan][block][bin];
}

static void write_section(schedule_t *sched, int chan, int from, int to)
{
    frame_t *frame = sched->frame;
    int index = frame->section_of_chan[chan];
    int bin;
    int block;

    for (bin = from; bin < to; bin++) {
        for (block = 0; block < BLOCKS; block++)
            store_write(sched, bin, slot_of(sched, chan, block, bin), chan, block, frame->words[index][bin][block]);
        if (chan == CHAN_CPL)
            store_write(sched, bin, SIDE_SLOT, SIDE_OWNER, 0, frame->side[bin]);
    }
}

static int32_t lane_value(schedule_t *sched, int chan, int block, int bin)
{
    frame_t *frame = sched->frame;
    const header_t *header = &frame->header;
    const section_t *section = &frame->sections[frame->section_of_chan[chan]];

    if (bin < section->end_bin)
        return store_read(sched, bin, slot_of(sched, chan, block, bin), chan, block);

    if (channel_coupled(header, chan) && bin >= header->cplstrt && bin < header->cplend) {
        int32_t value = store_read(sched, bin, slot_of(sched, CHAN_CPL, block, bin), CHAN_CPL, block);
        int side = store_read(sched, bin, SIDE_SLOT, SIDE_OWNER, 0);
        int band = header->cplband_of_subband[(bin - header->cplstrt) / 12];
        int co = frame->cplco[chan][block][band];

        if (sched->mode != MODE_REAL)
            return 0;
        if (side & SIDE_ZERO_BAP) {
            int32_t noise;

            if (!section->dithflag[block])
                return 0;
            noise = op_shr(op_mul(noise24(1, frame->frame_count, chan, block, bin), 23170), side & 31);
            return sat24(8 * (int64_t)op_mul(noise, co));
        }
        return sat24(8 * (int64_t)op_mul(value, co));
    }

    if (channel_in_spx(header, chan) && bin >= header->spxstrt && bin < header->spxend) {
        int source = header->spxsrc + (bin - header->spxstrt) % (header->spxstrt - header->spxsrc);
        int32_t x = lane_value(sched, chan, block, source);
        int band = header->spxband_of_subband[(bin - 25) / 12];
        int middle = header->spxband_first[band] + 6 * header->spxband_subbands[band];
        int ratio = (middle >> 3) - section->spxblnd;
        int32_t nscale;
        int32_t blended;

        if (sched->mode != MODE_REAL)
            return 0;
        if (ratio < 0)
            ratio = 0;
        if (ratio > 31)
            ratio = 31;
        nscale = (int32_t)(((int64_t)frame->rms[chan][band][block] * tab_nblend[ratio] + 16384) >> 15);
        blended = op_add(op_mul(x, tab_sblend[ratio]), op_mul(noise24(2, frame->frame_count, chan, block, bin), nscale));
        return sat24(8 * (int64_t)op_mul(blended, frame->spxco[chan][block][band]));
    }
    return 0;
}

static int64_t isqrt64(int64_t value)
{
    int64_t root = 0;
    int64_t bit = (int64_t)1 << 62;

    while (bit > value)
        bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return root;
}

static void spx_prepass(schedule_t *sched, int chan)
{
    frame_t *frame = sched->frame;
    const header_t *header = &frame->header;
    int band;
    int block;
    int bin;

    if (!channel_in_spx(header, chan))
        return;
    for (band = 0; band < header->nspxbnd; band++) {
        int first = header->spxband_first[band];
        int count = 12 * header->spxband_subbands[band];

        for (block = 0; block < BLOCKS; block++) {
            int64_t acc = 0;
            int64_t mean;
            int64_t root;

            for (bin = first; bin < first + count; bin++) {
                int source = header->spxsrc + (bin - header->spxstrt) % (header->spxstrt - header->spxsrc);
                int32_t x = lane_value(sched, chan, block, source);
                int32_t h = x >> 8;

                acc += (int64_t)h * h;
            }
            mean = ((acc >> 14) * tab_recip[header->spxband_subbands[band]]) >> 16;
            root = isqrt64(mean << 14);
            frame->rms[chan][band][block] = (int32_t)(root > 32767 ? 32767 : root);
        }
    }
}

static void sweep_group(schedule_t *sched, int chan, int pair, int group)
{
    int index;
    int half;

    for (index = 0; index < 8; index++) {
        int bin = index < 4 ? 4 * group + index : 252 - 4 * group + (index - 4);

        for (half = 0; half < 2; half++) {
            int block = 2 * pair + half;
            int32_t value = lane_value(sched, chan, block, bin);

            if (sched->mode == MODE_REAL)
                sched->frame->lane[chan][block][bin] = value;
        }
    }
}

static void sweep(schedule_t *sched, int chan, int pair)
{
    int group;

    for (group = 0; group < 32; group++)
        sweep_group(sched, chan, pair, group);
}

/* Run the frame's store traffic in the earliest order the rules allow */
static void run_schedule(schedule_t *sched, int mode)
{
    frame_t *frame = sched->frame;
    const header_t *header = &frame->header;
    int index;

    sched->mode = mode;
    sched->in_sweep1 = 0;
    if (header->cplinu)
        write_section(sched, CHAN_CPL, header->cplstrt, header->cplend);
    for (index = 0; index < sched->nlanes; index++) {
        int chan = sched->lanes[index];
        const section_t *section = &frame->sections[frame->section_of_chan[chan]];
        int previous;
        int next_bin;
        int group;

        if (index == 0) {
            write_section(sched, chan, 0, section->end_bin);
            continue;
        }
        previous = sched->lanes[index - 1];
        spx_prepass(sched, previous);

        /* Write behind the previous channel's first sweep */
        if (mode == MODE_REAL) {
            memset(sched->sweep1_remaining, 0, sizeof(sched->sweep1_remaining));
            sched->mode = MODE_PROBE;
            sweep(sched, previous, 0);
            sched->mode = MODE_REAL;
        }
        next_bin = 0;
        sched->in_sweep1 = 1;
        for (group = 0; group < 32; group++) {
            sweep_group(sched, previous, 0, group);
            while (mode == MODE_REAL && next_bin < section->end_bin && sched->sweep1_remaining[next_bin] == 0) {
                write_section(sched, chan, next_bin, next_bin + 1);
                next_bin++;
            }
        }
        sched->in_sweep1 = 0;
        write_section(sched, chan, next_bin, section->end_bin);
        sweep(sched, previous, 1);
        sweep(sched, previous, 2);
    }
    if (sched->nlanes > 0) {
        int last = sched->lanes[sched->nlanes - 1];

        spx_prepass(sched, last);
        sweep(sched, last, 0);
        sweep(sched, last, 1);
        sweep(sched, last, 2);
    }
}

static void store_frame(decoder_t *decoder, frame_t *frame)
{
    schedule_t *sched = &schedule;
    const header_t *header = &frame->header;
    int index;
    int uncoupled_lanes = 0;
    int bin;
    int slot;

    memset(sched, 0, sizeof(*sched));
    sched->decoder = decoder;
    sched->frame = frame;
    for (index = 0; index < frame->nsections; index++) {
        int chan = frame->order[index];

        if (chan == CHAN_CPL)
            continue;
        sched->main_base[chan] = 6 * sched->nlanes;
        if (!channel_coupled(header, chan)) {
            uncoupled_lanes++;
            sched->range_base[chan] = 6 * uncoupled_lanes;
        }
        sched->lanes[sched->nlanes++] = chan;
    }

    run_schedule(sched, MODE_COUNT);
    run_schedule(sched, MODE_REAL);

    /* Every written slot must have been read as often as counted */
    for (bin = 0; bin < BINS; bin++)
        for (slot = 0; slot <= SLOTS; slot++)
            if (decoder->store[bin][slot].frame == decoder->frame_serial && decoder->store[bin][slot].pending != 0)
                fail("bin %ld slot %ld left with %ld reads pending (channel %ld)", bin, slot,
                    decoder->store[bin][slot].pending, decoder->store[bin][slot].chan);
}

/* Inverse transform */

static int bit_reverse(int value, int bits)
{
    int result = 0;
    int index;

    for (index = 0; index < bits; index++)
        result |= ((value >> index) & 1) << (bits - 1 - index);
    return result;
}

static void fft(int32_t *real, int32_t *imag, int points)
{
    int32_t work_real[128];
    int32_t work_imag[128];
    int bits = points == 128 ? 7 : 6;
    int index;
    int half;

    for (index = 0; index < points; index++) {
        work_real[bit_reverse(index, bits)] = real[index];
        work_imag[bit_reverse(index, bits)] = imag[index];
    }
    for (half = 1; half < points; half <<= 1) {
        int start;
        int j;

        for (start = 0; start < points; start += 2 * half) {
            for (j = 0; j < half; j++) {
                int twiddle = j * (64 / half);
                int wr = tab_twiddle_cos[twiddle];
                int wi = tab_twiddle_sin[twiddle];
                int32_t ar = work_real[start + j];
                int32_t ai = work_imag[start + j];
                int32_t br = work_real[start + j + half];
                int32_t bi = work_imag[start + j + half];
                int32_t tr = op_sub(op_mul(br, wr), op_mul(bi, wi));
                int32_t ti = op_add(op_mul(br, wi), op_mul(bi, wr));

                work_real[start + j] = op_add(ar, tr);
                work_imag[start + j] = op_add(ai, ti);
                work_real[start + j + half] = op_sub(ar, tr);
                work_imag[start + j + half] = op_sub(ai, ti);
            }
        }
    }
    memcpy(real, work_real, points * sizeof(int32_t));
    memcpy(imag, work_imag, points * sizeof(int32_t));
}

/* One IMDCT of 2 * points inputs: pre-twiddle, FFT, post-twiddle */
static void imdct_core(const int32_t *input, int points, int32_t *y_real, int32_t *y_imag)
{
    const int16_t *cosine = points == 128 ? tab_xcos1 : tab_xcos2;
    const int16_t *sine = points == 128 ? tab_xsin1 : tab_xsin2;
    int32_t z_real[128];
    int32_t z_imag[128];
    int k;
    int top = 2 * points - 1;

    for (k = 0; k < points; k++) {
        z_real[k] = op_sub(op_mul(input[top - 2 * k], cosine[k]), op_mul(input[2 * k], sine[k]));
        z_imag[k] = op_add(op_mul(input[2 * k], cosine[k]), op_mul(input[top - 2 * k], sine[k]));
    }
    fft(z_real, z_imag, points);
    for (k = 0; k < points; k++) {
        y_real[k] = op_sub(op_mul(z_real[k], cosine[k]), op_mul(z_imag[k], sine[k]));
        y_imag[k] = op_add(op_mul(z_imag[k], cosine[k]), op_mul(z_real[k], sine[k]));
    }
}

void imdct_block(const int32_t *coef, int short_block, int32_t *x, int32_t *y_real, int32_t *y_imag)
{
    const int16_t *w = tab_window;
    int n;

    if (!short_block) {
        int32_t *yr = y_real;
        int32_t *yi = y_imag;

        imdct_core(coef, 128, yr, yi);
        for (n = 0; n < 64; n++) {
            x[2 * n] = op_mul(yi[64 + n], -w[2 * n]);
            x[2 * n + 1] = op_mul(yr[63 - n], w[2 * n + 1]);
            x[128 + 2 * n] = op_mul(yr[n], -w[128 + 2 * n]);
            x[128 + 2 * n + 1] = op_mul(yi[127 - n], w[128 + 2 * n + 1]);
            x[256 + 2 * n] = op_mul(yr[64 + n], -w[255 - 2 * n]);
            x[256 + 2 * n + 1] = op_mul(yi[63 - n], w[254 - 2 * n]);
            x[384 + 2 * n] = op_mul(yi[n], w[127 - 2 * n]);
            x[384 + 2 * n + 1] = op_mul(yr[127 - n], -w[126 - 2 * n]);
        }
    } else {
        int32_t first[128];
        int32_t second[128];
        int32_t *yr1 = y_real;
        int32_t *yi1 = y_imag;
        int32_t *yr2 = y_real + 64;
        int32_t *yi2 = y_imag + 64;

        for (n = 0; n < 128; n++) {
            first[n] = coef[2 * n];
            second[n] = coef[2 * n + 1];
        }
        imdct_core(first, 64, yr1, yi1);
        imdct_core(second, 64, yr2, yi2);
        for (n = 0; n < 64; n++) {
            x[2 * n] = op_mul(yi1[n], -w[2 * n]);
            x[2 * n + 1] = op_mul(yr1[63 - n], w[2 * n + 1]);
            x[128 + 2 * n] = op_mul(yr1[n], -w[128 + 2 * n]);
            x[128 + 2 * n + 1] = op_mul(yi1[63 - n], w[128 + 2 * n + 1]);
            x[256 + 2 * n] = op_mul(yr2[n], -w[255 - 2 * n]);
            x[256 + 2 * n + 1] = op_mul(yi2[63 - n], w[254 - 2 * n]);
            x[384 + 2 * n] = op_mul(yi2[n], w[127 - 2 * n]);
            x[384 + 2 * n + 1] = op_mul(yr2[63 - n], -w[126 - 2 * n]);
        }
    }
}

static void output_channel(decoder_t *decoder, frame_t *frame, int chan)
{
    const header_t *header = &frame->header;
    const section_t *section = &frame->sections[frame->section_of_chan[chan]];
    int slot = chan == CHAN_LFE ? 5 : chan;
    int enabled = decoder->map_enable[header->substreamid][slot];
    int line = decoder->map_line[header->substreamid][slot];
    int block;
    int index;

    for (block = 0; block < BLOCKS; block++) {
        int32_t x[512];
        int32_t y_real[128];
        int32_t y_imag[128];
        const int32_t *coef = frame->lane[chan][block];

        if (decoder->dump_coefs)
            for (index = 0; index < BINS; index++)
                fprintf(decoder->dump_coefs, "coef %d %d %d %d %d %d\n", decoder->segment, decoder->frame_index,
                    chan, block, index, coef[index]);
        imdct_block(coef, section->blksw[block], x, y_real, y_imag);
        if (decoder->dump_blocks)
            for (index = 0; index < 128; index++)
                fprintf(decoder->dump_blocks, "y %d %d %d %d %d %d %d\n", decoder->segment, decoder->frame_index,
                    chan, block, index, y_real[index], y_imag[index]);
        for (index = 0; index < BINS; index++) {
            int32_t delay = 0;
            int32_t pcm;

            if (enabled && !decoder->line_empty[line])
                delay = decoder->delay[line][index];
            pcm = sat24(2 * ((int64_t)x[index] + delay));
            if (decoder->dump_blocks)
                fprintf(decoder->dump_blocks, "pcm %d %d %d %d %d %d\n", decoder->segment, decoder->frame_index,
                    chan, block, index, pcm);
            if (enabled)
                push_pcm(decoder, (line << 11) | (block << 8) | index, pcm);
        }
        if (enabled) {
            for (index = 0; index < BINS; index++)
                decoder->delay[line][index] = x[256 + index];
            decoder->line_empty[line] = 0;
        }
    }
}

/* Frames */

static void silence(decoder_t *decoder, int substream)
{
    int lines = decoder->last_lines[substream];
    int line;
    int block;
    int index;

    if (lines < 0)
        return;
    for (line = 0; line < LINES; line++) {
        if (!((lines >> line) & 1))
            continue;
        for (block = 0; block < BLOCKS; block++)
            for (index = 0; index < BINS; index++)
                push_pcm(decoder, (1 << 14) | (line << 11) | (block << 8) | index, 0);
        decoder->line_empty[line] = 1;
    }
}

static int frame_checks(const uint8_t *bytes, int count, int substream)
{
    int frmsiz = ((bytes[2] & 7) << 8) | bytes[3];
    int substreamid = (bytes[2] >> 3) & 7;
    int words = frmsiz + 1;

    if ((words & 1) || count != words / 2 || substreamid != substream)
        return EVENT_SIZE;
    if (crc16_update(0, bytes + 2, 4 * count - 2) != 0)
        return EVENT_CRC;
    return 0;
}

static void decode_frame(decoder_t *decoder, const uint32_t *beats, int count, int substream)
{
    frame_t *frame = &current;
    header_t *header = &frame->header;
    uint8_t *bytes = malloc(4 * (size_t)count);
    bitreader_t reader;
    bitio_t io;
    int verdict;
    int index;
    int lines = 0;

    for (index = 0; index < count; index++) {
        bytes[4 * index + 0] = (uint8_t)(beats[index] >> 24);
        bytes[4 * index + 1] = (uint8_t)(beats[index] >> 16);
        bytes[4 * index + 2] = (uint8_t)(beats[index] >> 8);
        bytes[4 * index + 3] = (uint8_t)beats[index];
    }
    memset(frame, 0, sizeof(*frame));
    frame->frame_count = decoder->frame_index & 63;
    decoder->frame_serial++;
    decoder->frames++;

    /* Size and CRC */
    verdict = frame_checks(bytes, count, substream);

    /* Header */
    reader.bytes = bytes;
    reader.length_bits = 32L * count;
    reader.position = 0;
    io.reader = &reader;
    io.writer = 0;
    if (!verdict) {
        verdict = header_syntax(&io, header);
        dump_header(decoder, header);
    }
    if (verdict) {
        decoder->frames_failed++;
        silence(decoder, substream);
        push_status(decoder, decoder->frame_index, (1 << verdict) | (decoder->config_rejected ? 1 << EVENT_CONFIG : 0));
        decoder->config_rejected = 0;
        free(bytes);
        return;
    }

    /* Sections */
    frame->nsections = section_order(header, frame->order);
    for (index = 0; index < frame->nsections; index++) {
        section_t *section = &frame->sections[index];
        int errors;

        section->chan = frame->order[index];
        frame->section_of_chan[section->chan] = index;
        errors = section_syntax(&io, header, section);
        if (errors) {
            frame->events |= 1 << EVENT_FORMAT;
            decoder->section_errors += errors;
        }
        section_coordinates(header, frame, section);
        if (decoder->dump_sections) {
            int segment;

            fprintf(decoder->dump_sections, "section %d %d %d %d %d %d %d %d %d %d %d %d", decoder->segment,
                decoder->frame_index, section->chan, section->first_bin, section->end_bin, section->aht,
                section->expstr_used, section->gaqmod, section->fsnroffst, section->fgaincod, section->deltbae,
                section->deltbae ? section->deltnseg : 0);
            for (segment = 0; section->deltbae && segment <= section->deltnseg; segment++)
                fprintf(decoder->dump_sections, " %d %d %d", section->deltoffst[segment], section->deltlen[segment],
                    section->deltba[segment]);
            fprintf(decoder->dump_sections, "\n");
        }
        parse_mantissas(decoder, frame, &reader, index);
    }

    /* Sections must end inside the data, with only padding behind them */
    {
        long data_end = 32L * count - 16;
        long position;
        int stray = 0;

        for (position = reader.position; position < data_end; position++)
            stray |= (bytes[position >> 3] >> (7 - (position & 7))) & 1;
        if (reader.position > data_end || stray)
            decoder->misaligned++;
        if (decoder->dump_headers)
            fprintf(decoder->dump_headers, "hdr %d %d end_bit %ld\n", decoder->segment, decoder->frame_index,
                reader.position);
    }

    /* Store, sweeps and transforms */
    store_frame(decoder, frame);
    for (index = 0; index < frame->nsections; index++) {
        int chan = frame->order[index];
        int slot = chan == CHAN_LFE ? 5 : chan;

        if (chan == CHAN_CPL)
            continue;
        output_channel(decoder, frame, chan);
        if (decoder->map_enable[header->substreamid][slot])
            lines |= 1 << decoder->map_line[header->substreamid][slot];
    }
    decoder->last_lines[header->substreamid] = lines;
    frame->events |= 1 << EVENT_GOOD;
    push_status(decoder, decoder->frame_index, frame->events | (decoder->config_rejected ? 1 << EVENT_CONFIG : 0));
    decoder->config_rejected = 0;
    free(bytes);
}

void decoder_packet(decoder_t *decoder, const uint32_t *beats, int count, int tuser)
{
    decoder->packets++;
    if (tuser & 1) {
        if (!config_packet(decoder, beats, count))
            decoder->config_rejected = 1;
        return;
    }
    decode_frame(decoder, beats, count, (tuser >> 2) & 7);
    decoder->frame_index++;
}
