/* Blanco-ADEC frame generator and test cases */

#include <stdlib.h>
#include <string.h>

#include "adec.h"

#define MAX_BEATS 400000
#define MAX_FRAME_BYTES 4096

/* Section format errors that a frame can carry */
#define BAD_GROUP 0x001
#define BAD_EXPSTR 0x002
#define BAD_BANDWIDTH 0x004
#define BAD_CPLCOE 0x008
#define BAD_SPXCOE 0x010
#define BAD_BAP1 0x020
#define BAD_BAP2 0x040
#define BAD_BAP3 0x080
#define BAD_BAP4 0x100
#define BAD_BAP5 0x200
#define BAD_GAIN 0x400
#define BAD_LFE_EXPSTR 0x800

typedef struct {
    header_t header;
    int nsections;
    int order[8];
    section_t sections[8];
    uint32_t raw[8][BINS][8];
    int escape_percent;
    int bad;
    int planted;
    int header_only;
    int truncate_bytes;
    int pad_bytes;

    /* What the last encoding used */
    unsigned baps_used;
    unsigned hebaps_used;
    unsigned gaqmods_used;
    int escapes_used;
    int bytes;
} gframe_t;

typedef struct {
    uint64_t word[MAX_BEATS];
    long count;
    int segment;
} stim_t;

static uint64_t rng_state;
static stim_t stim;
static int16_t codebook[8][256][BLOCKS];
static uint8_t scratch[MAX_FRAME_BYTES];

/* Random numbers */

static uint32_t rnd(void)
{
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return (uint32_t)((rng_state * 0x2545F4914F6CDD1DULL) >> 32);
}

static int rnd_range(int low, int high)
{
    return low + (int)(rnd() % (uint32_t)(high - low + 1));
}

static int chance(int percent)
{
    return (int)(rnd() % 100) < percent;
}

/* Beats */

static void add_beat(int tuser, int last, uint32_t data)
{
    if (stim.count >= MAX_BEATS) {
        fprintf(stderr, "adec_gen: too many beats\n");
        exit(1);
    }
    stim.word[stim.count++] = ((uint64_t)(stim.segment & 255) << 40) | ((uint64_t)(tuser & 31) << 33)
        | ((uint64_t)(last & 1) << 32) | data;
}

static void add_packet(const uint32_t *beats, int count, int tuser)
{
    int index;

    for (index = 0; index < count; index++)
        add_beat(tuser | (index == 0 ? 2 : 0), index == count - 1, beats[index]);
}

/* Configuration packets */

static void cfg_map(int substream, const int *line)
{
    uint32_t beats[2];
    int slot;

    beats[0] = 0x01000000u | (uint32_t)substream;
    beats[1] = 0;
    for (slot = 0; slot < 6; slot++)
        if (line[slot] >= 0)
            beats[1] |= (uint32_t)(8 | line[slot]) << (4 * slot);
    add_packet(beats, 2, 1);
}

static void cfg_word(uint32_t beat)
{
    add_packet(&beat, 1, 1);
}

static void fill_codebook(int table)
{
    int vector;
    int block;

    for (vector = 0; vector < (2 << table); vector++)
        for (block = 0; block < BLOCKS; block++)
            codebook[table][vector][block] = (int16_t)rnd_range(-24000, 24000);
}

/* Beat index of a codebook load, two entries of one vector in each data beat */
static uint32_t codebook_beat(int table, int index)
{
    int vector = (index - 1) / 3;
    int pair = (index - 1) % 3;

    if (index == 0)
        return 0x02000000u | (uint32_t)table;
    return (uint16_t)codebook[table][vector][2 * pair]
        | ((uint32_t)(uint16_t)codebook[table][vector][2 * pair + 1] << 16);
}

/* Write a codebook load, cut short or padded when length is not zero */
static void cfg_codebook(int table, int length)
{
    static uint32_t beats[1 + 3 * 256 + 8];
    int count = 1 + 3 * (2 << table);
    int index;

    for (index = 0; index < count; index++)
        beats[index] = codebook_beat(table, index);
    for (index = count; index < count + 8; index++)
        beats[index] = rnd();
    add_packet(beats, length ? length : count, 1);
}

/* Send the first beats of a codebook load, without a last beat, so that the next first-beat mark cuts it */
static void cfg_codebook_head(int table, int count)
{
    int index;

    for (index = 0; index < count; index++)
        add_beat(index == 0 ? 3 : 1, 0, codebook_beat(table, index));
}

static void load_all_codebooks(void)
{
    int table;

    for (table = 1; table <= 7; table++) {
        fill_codebook(table);
        cfg_codebook(table, 0);
    }
}

/* Frame construction */

static void frame_defaults(gframe_t *frame, int acmod, int lfeon)
{
    header_t *header = &frame->header;

    memset(frame, 0, sizeof(*frame));
    header->syncword = 0x0b77;
    header->strmtyp = 0;
    header->substreamid = 0;
    header->fscod = rnd_range(0, 2);
    header->numblkscod = 3;
    header->acmod = acmod;
    header->lfeon = lfeon;
    header->bsid = 16;
    header->dialnorm = rnd_range(1, 31);
    header->compre = chance(50);
    header->compr = rnd_range(0, 255);
    header->chanord = 1;
    header->ahte = 0;
    header->blkswe = chance(30);
    header->dithflage = chance(50);
    header->sdcycod = rnd_range(0, 3);
    header->fdcycod = rnd_range(0, 3);
    header->sgaincod = rnd_range(0, 3);
    header->dbpbcod = rnd_range(0, 3);
    header->floorcod = rnd_range(0, 7);
    header->csnroffst = rnd_range(10, 30);
    header->nfchans = channel_count(acmod);
    frame->escape_percent = 20;
}

static void random_coupling(gframe_t *frame, unsigned coupled_mask)
{
    header_t *header = &frame->header;
    int subband;
    int chan;

    header->cplinu = 1;
    header->cplendf = rnd_range(0, 8);
    header->cplbegf = rnd_range(0, header->cplendf + 2 < 6 ? header->cplendf + 2 : 6);
    for (subband = 1; subband < MAX_SUBBANDS; subband++)
        header->cplbndstrc[subband] = chance(40);
    header->cplfleak = rnd_range(0, 7);
    header->cplsleak = rnd_range(0, 7);
    for (chan = 0; chan < 5; chan++)
        header->chincpl[chan] = chan < header->nfchans && ((coupled_mask >> chan) & 1);
}

/* Choose SPX parameters; with coupling the SPX range starts at or above cplend */
static void random_spx(gframe_t *frame, unsigned spx_mask, int source_in_coupling)
{
    header_t *header = &frame->header;
    int subband;
    int chan;
    int tries;

    header->spxinu = 1;
    for (tries = 0; tries < 10000; tries++) {
        header->spxstrtf = rnd_range(0, 3);
        header->spxbegf = rnd_range(0, 7);
        header->spxendf = rnd_range(0, 7);
        derive_header(header);
        if (header->spxbegsub >= header->spxendsub || header->spxsrc >= header->spxstrt)
            continue;
        if (header->cplinu && header->cplend > header->spxstrt)
            continue;
        if (header->cplinu && source_in_coupling && header->spxsrc < header->cplstrt && tries < 5000)
            continue;
        break;
    }
    if (tries == 10000) {
        fprintf(stderr, "adec_gen: no SPX range fits\n");
        exit(1);
    }
    for (subband = 0; subband < MAX_SUBBANDS; subband++)
        header->spxbndstrc[subband] = chance(40);
    for (chan = 0; chan < 5; chan++)
        header->chinspx[chan] = chan < header->nfchans && ((spx_mask >> chan) & 1);
}

static void set_aht(gframe_t *frame, unsigned mask)
{
    header_t *header = &frame->header;
    int chan;

    header->ahte = 1;
    for (chan = 0; chan < 5; chan++)
        header->chahtinu[chan] = chan < header->nfchans && ((mask >> chan) & 1);
    header->lfeahtinu = header->lfeon && ((mask >> CHAN_LFE) & 1);
    header->cplahtinu = header->cplinu && ((mask >> CHAN_CPL) & 1);
}

/* Pick delta codes that keep the exponents inside a band rising with frequency */
static void random_exponents(section_t *section)
{
    int size = group_size(section->expstr_used);
    int previous;
    int bin;
    int group;

    if (section->chan == CHAN_CPL) {
        section->absexp = rnd_range(4, 7);
        previous = section->absexp << 1;
        bin = section->first_bin;
    } else {
        section->absexp = rnd_range(5, 10);
        previous = section->absexp;
        bin = 1;
    }
    for (group = 0; group < section->ngroups; group++) {
        int codes[3];
        int index;

        for (index = 0; index < 3; index++) {
            int low = 6 + bin / 40;
            int high = low + 7;
            int delta;

            if (previous < low)
                delta = rnd_range(0, 2);
            else if (previous > high)
                delta = rnd_range(-2, 0);
            else
                delta = chance(50) ? 0 : rnd_range(-2, 2);
            previous += delta;
            if (previous < 0)
                previous = 0;
            if (previous > 24)
                previous = 24;
            codes[index] = delta + 2;
            bin += size;
        }
        section->groups[group] = 25 * codes[0] + 5 * codes[1] + codes[2];
    }
}

/* Fill every section with random side information and content */
static void frame_sections(gframe_t *frame)
{
    header_t *header = &frame->header;
    int index;
    int block;
    int band;
    int bin;
    int word;

    derive_header(header);
    frame->nsections = section_order(header, frame->order);
    for (index = 0; index < frame->nsections; index++) {
        section_t *section = &frame->sections[index];
        int chan = frame->order[index];

        memset(section, 0, sizeof(*section));
        section->chan = chan;
        for (block = 0; block < BLOCKS; block++) {
            section->blksw[block] = chance(35);
            section->dithflag[block] = chance(60);
        }
        section->mstrcplco = rnd_range(0, 1);
        for (block = 0; block < BLOCKS; block++) {
            section->cplcoe[block] = block == 0 || chance(60);
            section->spxcoe[block] = block == 0 || chance(60);
            for (band = 0; band < MAX_SUBBANDS; band++) {
                section->cplcoexp[block][band] = rnd_range(2, 6);
                section->cplcomant[block][band] = rnd_range(0, 15);
                section->spxcoexp[block][band] = rnd_range(3, 7);
                section->spxcomant[block][band] = rnd_range(0, 3);
            }
        }
        section->mstrspxco = rnd_range(0, 1);
        section->spxblnd = rnd_range(0, 31);
        section->chexpstr = chan == CHAN_LFE ? 1 : rnd_range(1, 3);
        section->chbwcod = rnd_range(20, 60);
        section->fsnroffst = rnd_range(0, 15);
        section->fgaincod = rnd_range(0, 7);
        section->deltbae = chan != CHAN_LFE && chance(20);
        section->deltnseg = rnd_range(0, 3);
        for (block = 0; block < 8; block++) {
            section->deltoffst[block] = rnd_range(0, 12);
            section->deltlen[block] = rnd_range(1, 8);
            section->deltba[block] = rnd_range(0, 7);
        }
        section->gaqmod = rnd_range(0, 3);
        for (bin = 0; bin < BINS; bin++)
            for (word = 0; word < 8; word++)
                frame->raw[index][bin][word] = rnd();
    }
}

/* Fix the exponent groups once the strategies and bandwidths are final */
static void frame_exponents(gframe_t *frame)
{
    int index;

    for (index = 0; index < frame->nsections; index++) {
        section_t *section = &frame->sections[index];

        section->expstr_used = section->chexpstr;
        if (section->chexpstr == 0 || (section->chan == CHAN_LFE && section->chexpstr != 1))
            section->expstr_used = 1;
        section_range(&frame->header, section);
        section->ngroups = group_count(&frame->header, section);
        random_exponents(section);
    }
}

static int plant(gframe_t *frame, int kind)
{
    if (!(frame->bad & kind) || (frame->planted & kind))
        return 0;
    frame->planted |= kind;
    return 1;
}

static void encode_mantissas(gframe_t *frame, bitwriter_t *writer, int index)
{
    section_t *section = &frame->sections[index];
    int bin;
    int block;

    for (bin = section->first_bin; bin < section->end_bin; bin++) {
        int bap = section->bap[bin];
        const uint32_t *raw = frame->raw[index][bin];

        if (!section->aht) {
            frame->baps_used |= 1u << bap;
            if (bap == 1 || bap == 2) {
                int limit = bap == 1 ? 27 : 125;
                int bits = bap == 1 ? 5 : 7;

                for (block = 0; block < 2; block++) {
                    int code = (int)(raw[block] % (uint32_t)limit);

                    if (plant(frame, bap == 1 ? BAD_BAP1 : BAD_BAP2))
                        code = limit + (int)(raw[block] % (uint32_t)((1 << bits) - limit));
                    write_bits(writer, (unsigned)code, bits);
                }
            } else if (bap == 4) {
                for (block = 0; block < 3; block++) {
                    int code = (int)(raw[block] % 121);

                    if (plant(frame, BAD_BAP4))
                        code = 121 + (int)(raw[block] % 7);
                    write_bits(writer, (unsigned)code, 7);
                }
            } else if (bap == 3 || bap == 5) {
                int limit = bap == 3 ? 7 : 15;

                for (block = 0; block < BLOCKS; block++) {
                    int code = (int)(raw[block] % (uint32_t)limit);

                    if (plant(frame, bap == 3 ? BAD_BAP3 : BAD_BAP5))
                        code = limit;
                    write_bits(writer, (unsigned)code, bap == 3 ? 3 : 4);
                }
            } else if (bap >= 6) {
                int bits = plain_bits(bap);

                for (block = 0; block < BLOCKS; block++)
                    write_bits(writer, raw[block] & ((1u << bits) - 1), bits);
            }
        } else {
            frame->hebaps_used |= 1u << bap;
            if (bap >= 1 && bap <= 7) {
                write_bits(writer, raw[0] % (2u << bap), bap + 1);
            } else if (bap >= 8) {
                int bits = gaq_bits(bap);
                int gain = 0;

                frame->gaqmods_used |= 1u << section->gaqmod;
                if (section->gaqmod == 1 || section->gaqmod == 2) {
                    int code = (int)(raw[6] & 1);

                    write_bits(writer, (unsigned)code, 1);
                    gain = code ? section->gaqmod : 0;
                } else if (section->gaqmod == 3) {
                    int code = (int)(raw[6] % 3);

                    if (plant(frame, BAD_GAIN))
                        code = 3;
                    write_bits(writer, (unsigned)code, 2);
                    gain = code == 3 ? 0 : code;
                }
                for (block = 0; block < BLOCKS; block++) {
                    int small_bits = bits - gain;
                    unsigned escape = 1u << (small_bits - 1);

                    if (gain > 0 && (int)(raw[block] % 100) < frame->escape_percent) {
                        write_bits(writer, escape, small_bits);
                        write_bits(writer, (raw[block] >> 8) & ((1u << bits) - 1), bits);
                        frame->escapes_used++;
                    } else if (gain > 0) {
                        unsigned value = (raw[block] >> 8) & ((1u << small_bits) - 1);

                        if (value == escape)
                            value = 0;
                        write_bits(writer, value, small_bits);
                    } else {
                        write_bits(writer, (raw[block] >> 8) & ((1u << bits) - 1), bits);
                    }
                }
            }
        }
    }
}

/* Write the whole frame with its padding and crc2; returns the byte count */
static int frame_encode(gframe_t *frame, uint8_t *bytes)
{
    static uint8_t work[16 * MAX_FRAME_BYTES];
    bitwriter_t writer;
    bitio_t io;
    int index;
    int length;
    int words;
    unsigned crc;

    memset(work, 0, sizeof(work));
    writer.bytes = work;
    writer.capacity = sizeof(work);
    writer.position = 0;
    io.reader = 0;
    io.writer = &writer;
    frame->baps_used = 0;
    frame->hebaps_used = 0;
    frame->gaqmods_used = 0;
    frame->escapes_used = 0;
    frame->planted = 0;

    header_syntax(&io, &frame->header);
    if (!frame->header_only) {
        for (index = 0; index < frame->nsections; index++) {
            section_t *section = &frame->sections[index];
            int chexpstr = section->chexpstr;
            int chbwcod = section->chbwcod;
            int group = section->groups[0];
            int cplcoe = section->cplcoe[0];
            int spxcoe = section->spxcoe[0];
            int full = section->chan < CHAN_LFE;
            int coupled = channel_coupled(&frame->header, section->chan);
            int in_spx = channel_in_spx(&frame->header, section->chan);

            /* Plant side-information errors for this pass only */
            if (full && plant(frame, BAD_EXPSTR))
                section->chexpstr = 0;
            if (section->chan == CHAN_LFE && plant(frame, BAD_LFE_EXPSTR))
                section->chexpstr = 2;
            if (full && !coupled && !in_spx && plant(frame, BAD_BANDWIDTH))
                section->chbwcod = 61 + (int)(frame->raw[index][0][0] % 3);
            if (coupled && plant(frame, BAD_CPLCOE))
                section->cplcoe[0] = 0;
            if (in_spx && plant(frame, BAD_SPXCOE))
                section->spxcoe[0] = 0;
            if (section->chexpstr != chexpstr || section->chbwcod != chbwcod) {
                section->expstr_used = section->chexpstr;
                if (section->chexpstr == 0 || (section->chan == CHAN_LFE && section->chexpstr != 1))
                    section->expstr_used = 1;
                section_range(&frame->header, section);
                section->ngroups = group_count(&frame->header, section);
                random_exponents(section);
            }
            if (plant(frame, BAD_GROUP))
                section->groups[0] = 125 + (int)(frame->raw[index][0][1] % 3);

            section_syntax(&io, &frame->header, section);
            encode_mantissas(frame, &writer, index);

            section->chexpstr = chexpstr;
            section->chbwcod = chbwcod;
            section->groups[0] = group;
            section->cplcoe[0] = cplcoe;
            section->spxcoe[0] = spxcoe;
        }
    }

    /* Pad to an even number of 16-bit words, crc2 included */
    length = (int)((writer.position + 7) / 8);
    if (frame->truncate_bytes && frame->truncate_bytes < length)
        length = frame->truncate_bytes;
    length += frame->pad_bytes;
    words = (length + 1) / 2 + 1;
    if (words & 1)
        words++;
    if (2 * words > MAX_FRAME_BYTES) {
        frame->bytes = 2 * words;
        return -1;
    }
    memset(bytes, 0, (size_t)(2 * words));
    memcpy(bytes, work, (size_t)length);
    frame->header.frmsiz = words - 1;
    bytes[2] = (uint8_t)((frame->header.substreamid << 3) | ((frame->header.frmsiz >> 8) & 7)
        | (frame->header.strmtyp << 6));
    bytes[3] = (uint8_t)(frame->header.frmsiz & 255);
    crc = crc16_update(0, bytes + 2, 2 * words - 4);
    bytes[2 * words - 2] = (uint8_t)(crc >> 8);
    bytes[2 * words - 1] = (uint8_t)crc;
    frame->bytes = 2 * words;
    return frame->bytes;
}

/* Lower csnroffst until the frame fits in max_bytes */
static int frame_fit(gframe_t *frame, uint8_t *bytes, int max_bytes)
{
    int csnroffst;

    for (csnroffst = 63; csnroffst >= 0; csnroffst--) {
        frame->header.csnroffst = csnroffst;
        if (frame_encode(frame, bytes) > 0 && frame->bytes <= max_bytes)
            return frame->bytes;
    }
    fprintf(stderr, "adec_gen: frame does not fit in %d bytes\n", max_bytes);
    exit(1);
}

static void bytes_to_beats(const uint8_t *bytes, int length, uint32_t *beats)
{
    int index;

    for (index = 0; index < length / 4; index++)
        beats[index] = ((uint32_t)bytes[4 * index] << 24) | ((uint32_t)bytes[4 * index + 1] << 16)
            | ((uint32_t)bytes[4 * index + 2] << 8) | bytes[4 * index + 3];
}

/* Send a frame; beat_change adds (positive) or drops (negative) beats at the end */
static void send_frame_bytes(const uint8_t *bytes, int length, int substream, int beat_change)
{
    static uint32_t beats[MAX_FRAME_BYTES / 4 + 16];
    int count = length / 4;
    int index;

    bytes_to_beats(bytes, length, beats);
    for (index = 0; index < beat_change; index++)
        beats[count + index] = rnd();
    count += beat_change;
    if (count < 1)
        count = 1;
    add_packet(beats, count, substream << 2);
}

static void send_frame(gframe_t *frame, int max_bytes)
{
    static uint8_t bytes[MAX_FRAME_BYTES];
    int length;

    if (max_bytes)
        length = frame_fit(frame, bytes, max_bytes);
    else
        length = frame_encode(frame, bytes);
    if (length < 0) {
        fprintf(stderr, "adec_gen: frame of %d bytes is too long\n", frame->bytes);
        exit(1);
    }
    send_frame_bytes(bytes, length, frame->header.substreamid, 0);
}

/* A random frame of the given channel mode, ready to send */
static void simple_frame(gframe_t *frame, int acmod, int lfeon, int substream)
{
    frame_defaults(frame, acmod, lfeon);
    frame->header.substreamid = substream;
    frame_sections(frame);
    frame_exponents(frame);
}

/* Output files */

static void write_stim(const char *directory, const char *name)
{
    char path[1024];
    FILE *file;
    long index;

    snprintf(path, sizeof(path), "%s/%s.stim.hex", directory, name);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        exit(1);
    }
    fprintf(file, "// Generated by model/adec_gen.c (make cases), do not edit\n");
    fprintf(file, "%012llx\n", (unsigned long long)stim.count);
    for (index = 0; index < stim.count; index++)
        fprintf(file, "%012llx\n", (unsigned long long)stim.word[index]);
    fclose(file);
    printf("adec_gen: %s: %ld beats\n", path, stim.count);
}

/* Cases */

static void case_config(void)
{
    static const int identity[6] = { 0, 1, 2, 3, 4, 5 };
    static const int swapped[6] = { 3, 1, 0, -1, -1, -1 };
    static const int mono_line[6] = { 6, -1, -1, -1, -1, -1 };
    static const int duplicate[6] = { 2, 2, -1, -1, -1, -1 };
    gframe_t frame;
    unsigned hebaps = 0;
    int tries;

    cfg_word(0x0300007fu);
    cfg_map(0, swapped);
    cfg_map(1, mono_line);
    cfg_word(0x04000003u);
    load_all_codebooks();

    /* VQ frames until hebap 1 to 7 have all been used */
    for (tries = 0; tries < 200 && (hebaps & 0xfe) != 0xfe; tries++) {
        simple_frame(&frame, 2, 0, 0);
        set_aht(&frame, 0x3);
        frame_exponents(&frame);
        send_frame(&frame, 1400);
        hebaps |= frame.hebaps_used;
    }
    printf("adec_gen: config: %d VQ frames, hebaps 0x%x\n", tries, hebaps);

    /* Second substream on one line, then a wider map */
    simple_frame(&frame, 1, 0, 1);
    set_aht(&frame, 0x1);
    frame_exponents(&frame);
    send_frame(&frame, 800);
    cfg_map(0, identity);
    simple_frame(&frame, 7, 1, 0);
    send_frame(&frame, 1800);

    /* A short codebook load leaves table 3 unloaded */
    fill_codebook(3);
    cfg_codebook(3, 20);
    hebaps = 0;
    for (tries = 0; tries < 200 && !(hebaps & 0x8); tries++) {
        simple_frame(&frame, 2, 0, 0);
        set_aht(&frame, 0x3);
        frame_exponents(&frame);
        frame_encode(&frame, scratch);
        hebaps = frame.hebaps_used;
        if (hebaps & 0x8)
            send_frame(&frame, 1400);
    }

    /* Rejected packets: unknown type, codebook 0, duplicate line, wrong lengths */
    cfg_word(0x07000000u);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 1000);
    cfg_word(0x02000000u);
    cfg_map(0, duplicate);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 1000);
    {
        uint32_t beats[3] = { 0x01000000u, 0x0000ba98u, 0 };

        add_packet(beats, 3, 1);
        beats[0] = 0x03000001u;
        add_packet(beats, 2, 1);
    }
    cfg_codebook(3, 0);
    simple_frame(&frame, 2, 0, 0);
    set_aht(&frame, 0x3);
    frame_exponents(&frame);
    send_frame(&frame, 1400);
    cfg_word(0x04000060u);
    cfg_word(0x09000000u);
}

static void case_plain(void)
{
    gframe_t frame;
    unsigned baps = 0;
    int modes[3][2] = { { 2, 0 }, { 7, 0 }, { 7, 1 } };
    int index;
    int tries;

    for (index = 0; index < 3; index++) {
        simple_frame(&frame, modes[index][0], modes[index][1], 0);
        frame.header.dithflage = index != 1;
        send_frame(&frame, index == 0 ? 900 : 2000);
        baps |= frame.baps_used;
    }

    /* High offsets and a low floor reach the large baps */
    for (tries = 0; tries < 200 && baps != 0xffff; tries++) {
        simple_frame(&frame, 2, 0, 0);
        frame.header.floorcod = rnd_range(5, 7);
        frame.header.dithflage = tries & 1;
        frame.sections[0].chbwcod = rnd_range(0, 12);
        frame.sections[1].chbwcod = rnd_range(0, 12);
        frame_exponents(&frame);
        frame.header.csnroffst = rnd_range(30, 63);
        if (frame_encode(&frame, scratch) < 0 || frame.bytes > 2400)
            continue;
        if ((frame.baps_used | baps) == baps)
            continue;
        send_frame(&frame, 0);
        baps |= frame.baps_used;
    }
    printf("adec_gen: plain: baps 0x%04x\n", baps);
    simple_frame(&frame, 7, 1, 0);
    frame.header.dithflage = 0;
    send_frame(&frame, 2000);

    /* The remaining channel modes */
    for (index = 0; index < 4; index++) {
        static const int others[4] = { 0, 4, 5, 6 };

        simple_frame(&frame, others[index], index & 1, 0);
        send_frame(&frame, 1600);
    }
}

static void case_aht(void)
{
    gframe_t frame;
    unsigned gaqmods = 0;
    unsigned hebaps = 0;
    int escapes = 0;
    int tries;

    load_all_codebooks();
    for (tries = 0; tries < 400 && (gaqmods != 0xf || (hebaps & 0xffffe) != 0xffffe || escapes < 20); tries++) {
        int index;

        simple_frame(&frame, 2, tries % 3 == 0, 0);
        set_aht(&frame, 0x23);
        frame.escape_percent = 30;
        for (index = 0; index < frame.nsections; index++)
            frame.sections[index].gaqmod = (tries + index) & 3;
        frame.header.floorcod = rnd_range(4, 7);
        frame_exponents(&frame);
        frame.header.csnroffst = rnd_range(20, 50);
        if (frame_encode(&frame, scratch) < 0 || frame.bytes > 2000)
            continue;
        if ((frame.hebaps_used | hebaps) == hebaps && (frame.gaqmods_used | gaqmods) == gaqmods && tries > 3)
            continue;
        send_frame(&frame, 0);
        gaqmods |= frame.gaqmods_used;
        hebaps |= frame.hebaps_used;
        escapes += frame.escapes_used;
    }
    printf("adec_gen: aht: hebaps 0x%05x, gaqmods 0x%x, %d escapes\n", hebaps, gaqmods, escapes);

    /* A 5.1 frame with AHT on every channel */
    simple_frame(&frame, 7, 1, 0);
    set_aht(&frame, 0x3f);
    frame_exponents(&frame);
    send_frame(&frame, 2400);
}

static void coupling_frame(gframe_t *frame, int acmod, int lfeon, unsigned coupled, int every_block, int aht)
{
    int index;
    int block;

    frame_defaults(frame, acmod, lfeon);
    random_coupling(frame, coupled);
    if (aht)
        set_aht(frame, 0x7f);
    frame_sections(frame);
    if (every_block)
        for (index = 0; index < frame->nsections; index++)
            for (block = 0; block < BLOCKS; block++)
                frame->sections[index].cplcoe[block] = 1;
    frame_exponents(frame);
}

static void case_coupling(void)
{
    gframe_t frame;
    int index;

    load_all_codebooks();

    /* 5.1 with five coupled channels and new coordinates in every block */
    coupling_frame(&frame, 7, 1, 0x1f, 1, 0);
    frame.header.cplbegf = 0;
    frame.header.cplendf = 15;
    frame_sections(&frame);
    for (index = 0; index < frame.nsections; index++) {
        int block;

        for (block = 0; block < BLOCKS; block++)
            frame.sections[index].cplcoe[block] = 1;
    }
    frame_exponents(&frame);
    send_frame(&frame, 2400);

    /* 3/0 with L and R coupled and C uncoupled */
    coupling_frame(&frame, 3, 0, 0x5, 0, 0);
    send_frame(&frame, 1600);

    /* Back-to-back 5.1 and 2/0, one with AHT in the coupling channel */
    for (index = 0; index < 4; index++) {
        if (index & 1)
            coupling_frame(&frame, 2, 0, 0x3, index == 3, 0);
        else
            coupling_frame(&frame, 7, 1, (unsigned)rnd_range(1, 31), index == 0, index == 2);
        send_frame(&frame, (index & 1) ? 1200 : 2400);
    }
}

static void case_spx(void)
{
    gframe_t frame;
    int index;

    for (index = 0; index < 6; index++) {
        int acmod = index < 3 ? 2 : 7;
        int lfeon = index >= 3;

        frame_defaults(&frame, acmod, lfeon);
        if (index & 1)
            random_coupling(&frame, (unsigned)rnd_range(1, 31));
        if (frame.header.cplinu) {
            frame.header.cplendf = rnd_range(0, 3);
            frame.header.cplbegf = rnd_range(0, 1);
        }
        derive_header(&frame.header);
        random_spx(&frame, index == 0 ? 0x3 : (unsigned)rnd_range(1, 31), index >= 3);
        frame_sections(&frame);
        frame_exponents(&frame);
        send_frame(&frame, acmod == 2 ? 1200 : 2400);
    }
}

static void case_blksw(void)
{
    static const int patterns[4][6] = {
        { 0, 0, 0, 1, 1, 0 },
        { 1, 1, 0, 0, 0, 1 },
        { 0, 1, 1, 1, 1, 0 },
        { 1, 0, 0, 0, 1, 1 },
    };
    gframe_t frame;
    int index;
    int section;

    for (index = 0; index < 4; index++) {
        simple_frame(&frame, index < 2 ? 2 : 7, index >= 2, 0);
        frame.header.blkswe = 1;
        for (section = 0; section < frame.nsections; section++)
            memcpy(frame.sections[section].blksw, patterns[(index + section) & 3], sizeof(patterns[0]));
        send_frame(&frame, index < 2 ? 1200 : 2400);
    }
}

static void error_frame(gframe_t *frame, int substream)
{
    simple_frame(frame, 1, 0, substream);
}

static void case_errors(void)
{
    static const int map0[6] = { 0, 1, -1, -1, -1, -1 };
    static const int map1[6] = { 4, -1, -1, -1, -1, -1 };
    static const int map2[6] = { 5, -1, -1, -1, -1, -1 };
    static const int bad_kinds[] = {
        BAD_GROUP, BAD_EXPSTR, BAD_BANDWIDTH, BAD_CPLCOE, BAD_SPXCOE, BAD_BAP1, BAD_BAP2, BAD_BAP3, BAD_BAP4,
        BAD_BAP5, BAD_GAIN, BAD_LFE_EXPSTR,
    };
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int length;
    int kind;

    cfg_map(0, map0);
    cfg_map(1, map1);
    cfg_map(2, map2);

    /* Good frames of two substreams */
    error_frame(&frame, 0);
    send_frame(&frame, 700);
    error_frame(&frame, 1);
    send_frame(&frame, 700);

    /* CRC error */
    error_frame(&frame, 0);
    length = frame_fit(&frame, bytes, 700);
    bytes[length / 2] ^= 0x10;
    send_frame_bytes(bytes, length, 0, 0);
    error_frame(&frame, 1);
    send_frame(&frame, 700);

    /* Size errors: short, long, odd word count, substream mismatch */
    error_frame(&frame, 0);
    length = frame_fit(&frame, bytes, 700);
    send_frame_bytes(bytes, length, 0, -3);
    error_frame(&frame, 1);
    length = frame_fit(&frame, bytes, 700);
    send_frame_bytes(bytes, length, 1, 2);
    error_frame(&frame, 0);
    length = frame_fit(&frame, bytes, 700);
    bytes[3] ^= 1;
    send_frame_bytes(bytes, length, 0, 0);
    error_frame(&frame, 0);
    send_frame(&frame, 700);
    error_frame(&frame, 0);
    length = frame_fit(&frame, bytes, 700);
    send_frame_bytes(bytes, length, 1, 0);

    /* A failed frame on a substream with no good frame yet */
    error_frame(&frame, 2);
    length = frame_fit(&frame, bytes, 700);
    bytes[length - 1] ^= 0x01;
    send_frame_bytes(bytes, length, 2, 0);

    /* Every unsupported feature */
    for (kind = 0; kind < 9; kind++) {
        error_frame(&frame, kind & 1);
        frame.header_only = 1;
        switch (kind) {
        case 0: frame.header.strmtyp = 1; break;
        case 1: frame.header.fscod = 3; break;
        case 2: frame.header.numblkscod = 2; break;
        case 3: frame.header.bsid = 8; break;
        case 4: frame.header.chanord = 0; break;
        case 5: frame.header.rematflg = 1; break;
        case 6: frame.header.transproce = 1; break;
        case 7: frame.header.ecplinu = 1; break;
        default: frame.header.vqfull = 1; break;
        }
        send_frame(&frame, 0);
        if (kind == 4) {
            error_frame(&frame, 0);
            send_frame(&frame, 700);
        }
    }

    /* Header format errors */
    for (kind = 0; kind < 5; kind++) {
        error_frame(&frame, 0);
        frame.header_only = 1;
        frame.header.acmod = 2;
        frame.header.nfchans = 2;
        switch (kind) {
        case 0:
            frame.header.syncword = 0x0b78;
            break;
        case 1:
            random_coupling(&frame, 0x3);
            frame.header.cplendf = 2;
            frame.header.cplbegf = 5;
            break;
        case 2:
            random_coupling(&frame, 0x0);
            break;
        case 3:
            frame.header.spxinu = 1;
            frame.header.spxstrtf = 3;
            frame.header.spxbegf = 0;
            frame.header.spxendf = 4;
            break;
        default:
            random_coupling(&frame, 0x1);
            frame.header.cplbegf = 0;
            frame.header.cplendf = 8;
            frame.header.spxinu = 1;
            frame.header.spxstrtf = 0;
            frame.header.spxbegf = 3;
            frame.header.spxendf = 7;
            break;
        }
        send_frame(&frame, 0);
    }
    error_frame(&frame, 1);
    send_frame(&frame, 700);

    /* Section format errors, each in a frame that otherwise decodes */
    for (kind = 0; kind < (int)(sizeof(bad_kinds) / sizeof(bad_kinds[0])); kind++) {
        int tries;

        for (tries = 0; tries < 500; tries++) {
            frame_defaults(&frame, 1, bad_kinds[kind] == BAD_LFE_EXPSTR);
            frame.header.substreamid = kind & 1;
            if (bad_kinds[kind] == BAD_CPLCOE)
                random_coupling(&frame, 0x1);
            if (bad_kinds[kind] == BAD_SPXCOE)
                random_spx(&frame, 0x1, 0);
            if (bad_kinds[kind] == BAD_GAIN) {
                set_aht(&frame, 0x1);
                frame_sections(&frame);
                frame.sections[0].gaqmod = 3;
            } else {
                frame_sections(&frame);
            }
            frame.header.floorcod = rnd_range(5, 7);
            frame_exponents(&frame);
            frame.bad = bad_kinds[kind];
            if (frame_fit(&frame, bytes, 900) > 0 && frame.planted == frame.bad)
                break;
        }
        if (tries == 500) {
            fprintf(stderr, "adec_gen: could not plant section error 0x%x\n", bad_kinds[kind]);
            exit(1);
        }
        send_frame_bytes(bytes, frame.bytes, kind & 1, 0);
    }

    /* A section that runs past the end of its frame */
    error_frame(&frame, 0);
    frame_fit(&frame, bytes, 700);
    frame.truncate_bytes = frame.bytes - 60;
    length = frame_encode(&frame, bytes);
    send_frame_bytes(bytes, length, 0, 0);
    error_frame(&frame, 1);
    send_frame(&frame, 700);
}

static void case_reset(void)
{
    static const int map0[6] = { 0, 1, -1, -1, -1, -1 };
    static uint32_t load[1 + 3 * 256];
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int index;
    int length;
    int segment;

    /* Segment 0: configuration with a 256-vector load, then frames */
    stim.segment = 0;
    cfg_map(0, map0);
    fill_codebook(7);
    load[0] = 0x02000007u;
    for (index = 0; index < 256 * 3; index++)
        load[1 + index] = (uint16_t)codebook[7][index / 3][2 * (index % 3)]
            | ((uint32_t)(uint16_t)codebook[7][index / 3][2 * (index % 3) + 1] << 16);
    add_packet(load, 1 + 3 * 256, 1);
    simple_frame(&frame, 2, 0, 0);
    set_aht(&frame, 0x3);
    frame_exponents(&frame);
    send_frame(&frame, 1200);

    /* Segment 1: the rest of the load from beat 301, then a fresh start */
    stim.segment = 1;
    for (index = 301; index < 1 + 3 * 256; index++)
        add_beat(1, index == 3 * 256, load[index]);
    cfg_map(0, map0);
    for (index = 1; index <= 7; index++)
        cfg_codebook(index, 0);
    simple_frame(&frame, 2, 0, 0);
    set_aht(&frame, 0x3);
    frame_exponents(&frame);
    send_frame(&frame, 1200);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 900);

    /* Segment 2: a frame that the reset cuts after 40 beats */
    stim.segment = 2;
    simple_frame(&frame, 1, 0, 0);
    send_frame(&frame, 600);
    simple_frame(&frame, 2, 0, 0);
    length = frame_fit(&frame, bytes, 900);
    send_frame_bytes(bytes, length, 0, 0);

    /* Segment 3: the rest of that frame, then a VQ frame with no codebook */
    stim.segment = 3;
    {
        uint32_t beats[MAX_FRAME_BYTES / 4];

        bytes_to_beats(bytes, length, beats);
        for (index = 40; index < length / 4; index++)
            add_beat(0, index == length / 4 - 1, beats[index]);
    }
    simple_frame(&frame, 2, 0, 0);
    set_aht(&frame, 0x3);
    frame_exponents(&frame);
    send_frame(&frame, 1000);

    /* Segments 4 to 7: short traffic each */
    for (segment = 4; segment < 8; segment++) {
        stim.segment = segment;
        if (segment == 5)
            cfg_map(0, map0);
        if (segment == 6)
            cfg_word(0x0300003fu);
        simple_frame(&frame, segment == 7 ? 7 : 1, segment == 7, 0);
        send_frame(&frame, segment == 7 ? 1600 : 500);
        if (segment == 4) {
            simple_frame(&frame, 1, 0, 0);
            send_frame(&frame, 500);
        }
    }
}

static void case_workload(void)
{
    gframe_t frame;
    int index;

    load_all_codebooks();
    for (index = 0; index < 6; index++) {
        int section;

        frame_defaults(&frame, 7, 1);
        frame.header.fscod = 0;
        frame.header.blkswe = index == 3;
        random_coupling(&frame, index & 1 ? 0x1e : 0x1f);
        frame.header.cplbegf = rnd_range(3, 6);
        frame.header.cplendf = rnd_range(12, 15);
        set_aht(&frame, index & 1 ? 0x55 : 0x2a);
        frame_sections(&frame);
        for (section = 0; section < frame.nsections; section++) {
            frame.sections[section].chbwcod = rnd_range(50, 60);
            frame.sections[section].deltbae = 0;
        }
        frame_exponents(&frame);
        send_frame(&frame, 1664 + 128 * (index % 4));
        printf("adec_gen: workload frame %d: %d bytes, csnroffst %d\n", index, frame.bytes, frame.header.csnroffst);
    }
}

/* Give a section one delta code throughout, 62 to hold the exponents at absexp or 0 to pull them to 0 */
static void flat_exponents(section_t *section, int absexp, int group_value)
{
    int group;

    section->absexp = absexp;
    for (group = 0; group < section->ngroups; group++)
        section->groups[group] = group_value;
}

/* Header combinations that only the parser sees, for a substream with no enabled slot */
static void variety_frame(gframe_t *frame, int kind)
{
    switch (kind % 5) {
    case 0:
        frame_defaults(frame, 2, 0);
        random_coupling(frame, 0x3);
        frame->header.cplendf = 0;
        frame->header.cplbegf = 2;
        random_spx(frame, 0x3, 0);
        set_aht(frame, 0x7f);
        break;
    case 1:
        frame_defaults(frame, 7, 0);
        random_spx(frame, 0x1f, 0);
        set_aht(frame, 0x1f);
        break;
    case 2:
        frame_defaults(frame, 1, 0);
        frame->header.spxinu = 1;
        frame->header.spxstrtf = 0;
        frame->header.spxbegf = 2;
        frame->header.spxendf = 0;
        frame->header.chinspx[0] = 1;
        break;
    case 3:
        frame_defaults(frame, 7, 1);
        random_coupling(frame, 0x1f);
        frame->header.cplendf = 13;
        frame->header.cplbegf = 7 + 4 * (kind / 5);
        set_aht(frame, 0x7f);
        break;
    default:
        frame_defaults(frame, 1, 0);
        break;
    }
    frame->header.substreamid = 3;
    frame_sections(frame);
    frame_exponents(frame);

    /* Deltas of +2 throughout pin the exponents at 24 */
    if (kind % 5 == 4)
        flat_exponents(&frame->sections[0], 15, 124);
}

static void case_directed(void)
{
    static const int wide_map[6] = { 0, 1, 2, 3, 6, 5 };
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int index;
    int section;
    int block;
    int band;
    int length;

    /* A codebook load two beats too long is rejected */
    fill_codebook(1);
    cfg_codebook(1, 1 + 3 * 4 + 2);

    /* Loud AHT bins that drive the six-point IDCT into saturation, with every delta
       pulling the exponents below 0 */
    for (index = 0; index < 2; index++) {
        simple_frame(&frame, 1, 0, 0);
        set_aht(&frame, 0x1);
        frame.sections[0].chbwcod = 0;
        frame.sections[0].gaqmod = index;
        frame_exponents(&frame);
        flat_exponents(&frame.sections[0], 0, 0);
        send_frame(&frame, 1200);
    }

    /* Loud SPX sources with full noise blend in five channels, one band a subband,
       then a failed frame whose silence covers six lines */
    cfg_map(0, wide_map);
    frame_defaults(&frame, 7, 1);
    frame.header.spxinu = 1;
    frame.header.spxstrtf = 0;
    frame.header.spxbegf = 0;
    frame.header.spxendf = 7;
    for (section = 0; section < 5; section++)
        frame.header.chinspx[section] = 1;
    frame_sections(&frame);
    for (section = 0; section < frame.nsections; section++) {
        frame.sections[section].spxblnd = (section & 1) + (section == 2 ? 3 : 0);
        frame.sections[section].mstrspxco = 0;
    }
    frame.sections[0].spxcoexp[0][0] = 15;
    frame_exponents(&frame);
    for (section = 0; section < frame.nsections; section++)
        flat_exponents(&frame.sections[section], 2 + section % 3, 62);
    send_frame(&frame, 2400);
    error_frame(&frame, 0);
    length = frame_fit(&frame, bytes, 600);
    bytes[length - 1] ^= 0x01;
    send_frame_bytes(bytes, length, 0, 0);

    /* SPX sources inside the coupling range, where the pre-pass adds coupling dither.
       The second frame's coupling channel is loud enough to saturate the coupled values. */
    for (index = 0; index < 2; index++) {
        frame_defaults(&frame, 2, 0);
        random_coupling(&frame, 0x3);
        frame.header.cplbegf = 0;
        frame.header.cplendf = 0;
        frame.header.spxinu = 1;
        frame.header.spxstrtf = 1;
        frame.header.spxbegf = 2;
        frame.header.spxendf = 3;
        for (band = 0; band < MAX_SUBBANDS; band++)
            frame.header.spxbndstrc[band] = index == 0 || band != 7;
        frame.header.chinspx[0] = 1;
        frame.header.chinspx[1] = 1;
        frame.header.dithflage = 1;
        frame.header.csnroffst = 0;
        frame_sections(&frame);
        for (section = 0; section < frame.nsections; section++) {
            section_t *current = &frame.sections[section];

            current->fsnroffst = 0;
            current->spxblnd = 0;
            current->mstrcplco = 0;
            for (block = 0; block < BLOCKS; block++) {
                current->dithflag[block] = current->chan == index ? 0 : 1;
                for (band = 0; band < MAX_SUBBANDS; band++) {
                    current->cplcoexp[block][band] = 0;
                    current->cplcomant[block][band] = 15;
                }
            }
            current->cplcoexp[2][1] = 15;
        }
        frame_exponents(&frame);
        for (section = 0; section < frame.nsections; section++)
            flat_exponents(&frame.sections[section], frame.sections[section].chan != CHAN_CPL ? 4 : index ? 0 : 3, 62);
        send_frame(&frame, 0);
    }

    /* SPX bands of every width from 1 to 15 subbands, two bands a frame */
    for (index = 0; index < 7; index++) {
        static const int first_widths[7] = { 4, 6, 7, 10, 12, 13, 14 };

        frame_defaults(&frame, 1, 0);
        frame.header.spxinu = 1;
        frame.header.spxstrtf = 0;
        frame.header.spxbegf = 0;
        frame.header.spxendf = 7;
        for (band = 0; band < MAX_SUBBANDS; band++)
            frame.header.spxbndstrc[band] = band != 2 + first_widths[index];
        frame.header.chinspx[0] = 1;
        frame_sections(&frame);
        frame_exponents(&frame);
        send_frame(&frame, 600);
    }

    /* A frame of a substream with no enabled slot, padded so that its sections end well before its check */
    simple_frame(&frame, 1, 0, 3);
    frame.sections[0].chbwcod = 0;
    frame_exponents(&frame);
    frame.pad_bytes = 64;
    send_frame(&frame, 0);

    /* The same with a CRC error, which must not leave the core as a good frame */
    simple_frame(&frame, 1, 0, 3);
    frame.sections[0].chbwcod = 0;
    frame_exponents(&frame);
    frame.pad_bytes = 64;
    length = frame_encode(&frame, bytes);
    bytes[length - 1] ^= 0x01;
    send_frame_bytes(bytes, length, 3, 0);

    /* SPX and AHT together, in one band of fifteen subbands */
    frame_defaults(&frame, 2, 0);
    frame.header.spxinu = 1;
    frame.header.spxstrtf = 0;
    frame.header.spxbegf = 0;
    frame.header.spxendf = 7;
    for (band = 0; band < MAX_SUBBANDS; band++)
        frame.header.spxbndstrc[band] = 1;
    frame.header.chinspx[0] = 1;
    frame.header.chinspx[1] = 1;
    set_aht(&frame, 0x3);
    frame_sections(&frame);
    frame_exponents(&frame);
    send_frame(&frame, 1400);

    /* A frame of eight bytes, which ends inside its header */
    error_frame(&frame, 3);
    frame.truncate_bytes = 6;
    send_frame(&frame, 0);

    /* One frame that fails its check, sent ten times, each followed by a good frame that a
       stale bit allocation would stop. A low SNR offset leaves nearly every bin at bap 0, so
       the allocation runs at full rate, and substream 3 has no enabled slot, so neither frame
       sends samples. */
    error_frame(&frame, 3);
    frame.sections[0].chbwcod = 60;
    frame_exponents(&frame);
    frame.header.csnroffst = 0;
    frame.pad_bytes = 64;
    length = frame_encode(&frame, bytes);
    bytes[length - 1] ^= 0x01;
    for (index = 0; index < 10; index++) {
        send_frame_bytes(bytes, length, 3, 0);
        variety_frame(&frame, index);
        send_frame(&frame, 1400);
    }
    error_frame(&frame, 0);
    send_frame(&frame, 400);
}

/* Pairs of a 3/0 frame with L and R coupled and C uncoupled, each followed at once by a frame
   without coupling. C's section lies in the coupling range, and the next frame's first channel
   takes the same slots. */
static void case_coupling_off(void)
{
    static const int next_modes[4][2] = { { 2, 0 }, { 7, 1 }, { 3, 0 }, { 1, 0 } };
    gframe_t frame;
    int index;
    int section;

    load_all_codebooks();
    for (index = 0; index < 4; index++) {
        frame_defaults(&frame, 3, index == 1);
        random_coupling(&frame, 0x5);
        frame.header.cplbegf = index & 1;
        frame.header.cplendf = 15 - 2 * index;
        if (index == 2)
            set_aht(&frame, 0x7f);
        frame_sections(&frame);
        for (section = 0; section < frame.nsections; section++)
            if (frame.sections[section].chan == 1)
                frame.sections[section].chbwcod = 60;
        frame_exponents(&frame);
        send_frame(&frame, 1800);

        simple_frame(&frame, next_modes[index][0], next_modes[index][1], 0);
        for (section = 0; section < frame.nsections; section++)
            frame.sections[section].chbwcod = rnd_range(40, 60);
        frame_exponents(&frame);
        send_frame(&frame, next_modes[index][0] == 7 ? 2400 : 1400);
    }
}

/* Decode a section's groups and return the exponent of one bin */
static int decoded_exponent(section_t *section, int bin)
{
    memcpy(section->groups_used, section->groups, sizeof(section->groups));
    decode_exponents(section);
    return section->exponent[bin];
}

/* Exponent strategies that change from section to section. A D15 channel
   leaves other values in the entries of bins 64 and 128, where bin 0 of the
   D45 and D25 channels after it would land if it were shifted. Each LFE has
   six different exponents and follows a section of larger groups, and a bad
   chexpstr follows a D45 section. */
static void case_exponents(void)
{
    static const int strategies_51[6] = { 1, 3, 2, 1, 3, 1 };
    static const int strategies_30[4] = { 3, 0, 2, 3 };
    gframe_t frame;
    int index;
    int tries;

    /* 5.1, D15 L, then D45 C, D25 R, D15 Ls, D45 Rs and the LFE */
    frame_defaults(&frame, 7, 1);
    frame_sections(&frame);
    for (index = 0; index < frame.nsections; index++) {
        frame.sections[index].chexpstr = strategies_51[index];
        frame.sections[index].chbwcod = 60;
    }
    frame_exponents(&frame);
    frame.sections[1].absexp = 3;
    frame.sections[2].absexp = 4;
    for (tries = 0; tries < 1000; tries++) {
        int at64 = decoded_exponent(&frame.sections[0], 64);
        int at128 = decoded_exponent(&frame.sections[0], 128);

        if (at64 > 4 && at128 > 4)
            break;
        random_exponents(&frame.sections[0]);
    }
    if (tries == 1000) {
        fprintf(stderr, "adec_gen: no D15 exponents above 4 at bins 64 and 128\n");
        exit(1);
    }
    printf("adec_gen: exponents: L bins 64 and 128 at %d and %d, C and R absexp 3 and 4\n",
        decoded_exponent(&frame.sections[0], 64), decoded_exponent(&frame.sections[0], 128));

    /* LFE deltas of +1 give 6 to 11 in bins 1 to 6 */
    flat_exponents(&frame.sections[5], 5, 93);
    send_frame(&frame, 2400);

    /* 3/0 with LFE, D45 L, chexpstr 0 on C, D25 R, then an LFE with chexpstr 3 */
    frame_defaults(&frame, 3, 1);
    frame_sections(&frame);
    for (index = 0; index < frame.nsections; index++) {
        frame.sections[index].chexpstr = strategies_30[index];
        frame.sections[index].chbwcod = rnd_range(40, 60);
    }
    frame_exponents(&frame);

    /* LFE deltas of -1 give 13 down to 8 */
    flat_exponents(&frame.sections[3], 14, 31);
    send_frame(&frame, 2000);

    /* 2/0 with D25 L, D45 R, after the LFE above */
    frame_defaults(&frame, 2, 0);
    frame_sections(&frame);
    frame.sections[0].chexpstr = 2;
    frame.sections[1].chexpstr = 3;
    frame_exponents(&frame);
    send_frame(&frame, 1400);
}

/* Send a 2/0 AHT frame of substream 0 with eight or more VQ bins that use the given table */
static void send_vq_frame(int table)
{
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int length;
    int tries;
    int index;
    int bin;
    int bins;

    for (tries = 0; tries < 200; tries++) {
        simple_frame(&frame, 2, 0, 0);
        set_aht(&frame, 0x3);
        frame_exponents(&frame);
        length = frame_fit(&frame, bytes, 1400);
        bins = 0;
        for (index = 0; index < frame.nsections; index++)
            for (bin = frame.sections[index].first_bin; bin < frame.sections[index].end_bin; bin++)
                bins += frame.sections[index].aht && frame.sections[index].bap[bin] == table;
        if (bins >= 8) {
            send_frame_bytes(bytes, length, 0, 0);
            return;
        }
    }
    fprintf(stderr, "adec_gen: no VQ frame uses codebook %d\n", table);
    exit(1);
}

/* Send the first beats of a frame, without a last beat, so that the next first-beat mark cuts it */
static void send_frame_head(const uint8_t *bytes, int substream, int count)
{
    static uint32_t beats[MAX_FRAME_BYTES / 4];
    int index;

    bytes_to_beats(bytes, 4 * count, beats);
    for (index = 0; index < count; index++)
        add_beat((substream << 2) | (index == 0 ? 2 : 0), 0, beats[index]);
}

/* Packets cut by a first-beat mark: frames cut by frames and by configuration
   packets, configuration packets cut by frames and by one another */
static void case_cut_packet(void)
{
    static const int mono_line4[6] = { 4, -1, -1, -1, -1, -1 };
    static const int swapped[6] = { 1, 0, 2, 3, 4, 5 };
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int length;
    int index;

    /* Frame cut at its first beat, then a whole frame */
    simple_frame(&frame, 2, 0, 0);
    frame_fit(&frame, bytes, 600);
    send_frame_head(bytes, 0, 1);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 600);

    /* 5.1 frame cut halfway by a 3/2 frame */
    simple_frame(&frame, 7, 1, 0);
    length = frame_fit(&frame, bytes, 1600);
    send_frame_head(bytes, 0, length / 8);
    simple_frame(&frame, 7, 0, 0);
    send_frame(&frame, 1400);

    /* Map packet cut by a frame */
    add_beat(3, 0, 0x01000001u);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 700);

    /* Frame cut by a map packet, which waits for the frame ahead */
    simple_frame(&frame, 2, 0, 0);
    frame_fit(&frame, bytes, 700);
    send_frame_head(bytes, 0, 10);
    cfg_map(1, mono_line4);

    /* Codebook load cut after nine beats by a map packet, which another map packet cuts */
    add_beat(3, 0, 0x02000002u);
    for (index = 1; index < 9; index++)
        add_beat(1, 0, rnd());
    add_beat(3, 0, 0x01000000u);
    cfg_map(0, swapped);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 700);
    simple_frame(&frame, 1, 0, 1);
    send_frame(&frame, 500);

    /* Frame of substream 1 cut by a frame of substream 0 */
    simple_frame(&frame, 1, 0, 1);
    frame_fit(&frame, bytes, 500);
    send_frame_head(bytes, 1, 3);
    simple_frame(&frame, 2, 0, 0);
    send_frame(&frame, 700);

    /* Load every codebook, then cut a new load of table 3 after two words and a beat */
    load_all_codebooks();
    send_vq_frame(3);
    fill_codebook(3);
    cfg_codebook_head(3, 15);
    send_vq_frame(3);

    /* Reload table 3 in full */
    fill_codebook(3);
    cfg_codebook(3, 0);
    send_vq_frame(3);

    /* Cut packets that name table 3 or codebook 0 but are no load of a table */
    add_beat(3, 0, 0x02000000u);
    add_beat(3, 0, 0x01000003u);
    add_beat(3, 0, 0x82000003u);
    send_vq_frame(3);

    /* Cut a load of table 3 at its first beat */
    add_beat(3, 0, 0x02000003u);
    send_vq_frame(3);
}

/* A good frame of substream 0, the same with a payload bit flipped, then another good one */
static void failed_after_good(int acmod, int lfeon, int max_bytes)
{
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int length;

    simple_frame(&frame, acmod, lfeon, 0);
    send_frame(&frame, max_bytes);
    simple_frame(&frame, acmod, lfeon, 0);
    length = frame_fit(&frame, bytes, max_bytes);
    bytes[length / 2] ^= 0x08;
    send_frame_bytes(bytes, length, 0, 0);
}

/* Silence after 2/1 frames, with and without the LFE, beside a substream on line 3 */
static void case_silence_acmod4(void)
{
    static const int mono_line3[6] = { 3, -1, -1, -1, -1, -1 };
    gframe_t frame;
    int lfeon;

    cfg_map(1, mono_line3);
    for (lfeon = 0; lfeon < 2; lfeon++) {
        simple_frame(&frame, 1, 0, 1);
        send_frame(&frame, 500);
        failed_after_good(4, lfeon, 1200);
        simple_frame(&frame, 1, 0, 1);
        send_frame(&frame, 500);
        simple_frame(&frame, 4, lfeon, 0);
        send_frame(&frame, 1200);
    }
}

/* 5.1 frames that fail, each followed at once by a configuration packet of another type */
static void case_silence_hold(void)
{
    static const int identity[6] = { 0, 1, 2, 3, 4, 5 };
    static uint8_t bytes[MAX_FRAME_BYTES];
    gframe_t frame;
    int length;

    /* CRC error, then interrupt enables */
    failed_after_good(7, 1, 1800);
    cfg_word(0x0300007fu);

    /* Size error, then a map */
    simple_frame(&frame, 7, 1, 0);
    send_frame(&frame, 1800);
    simple_frame(&frame, 7, 1, 0);
    length = frame_fit(&frame, bytes, 1800);
    send_frame_bytes(bytes, length, 0, -2);
    cfg_map(0, identity);

    /* Unsupported bsid, then a codebook load */
    simple_frame(&frame, 7, 1, 0);
    send_frame(&frame, 1800);
    simple_frame(&frame, 7, 1, 0);
    frame.header_only = 1;
    frame.header.bsid = 8;
    send_frame(&frame, 0);
    fill_codebook(1);
    cfg_codebook(1, 0);

    /* Bad syncword, then an event clear */
    simple_frame(&frame, 7, 1, 0);
    send_frame(&frame, 1800);
    simple_frame(&frame, 7, 1, 0);
    frame.header_only = 1;
    frame.header.syncword = 0x0b78;
    send_frame(&frame, 0);
    cfg_word(0x0400001eu);
    simple_frame(&frame, 7, 1, 0);
    send_frame(&frame, 1800);
}

/* Write a header into a frame of the given beats, with its crc2 in the last two bytes */
static void short_frame(header_t *header, int count, uint8_t *bytes)
{
    uint8_t work[64];
    bitwriter_t writer;
    bitio_t io;
    int words = 2 * count;
    unsigned crc;

    memset(work, 0, sizeof(work));
    writer.bytes = work;
    writer.capacity = sizeof(work);
    writer.position = 0;
    io.reader = 0;
    io.writer = &writer;
    header_syntax(&io, header);
    memset(bytes, 0, 64);
    memcpy(bytes, work, (size_t)(2 * words - 2));
    bytes[2] = (uint8_t)((header->substreamid << 3) | (((words - 1) >> 8) & 7));
    bytes[3] = (uint8_t)((words - 1) & 255);
    crc = crc16_update(0, bytes + 2, 2 * words - 4);
    bytes[2 * words - 2] = (uint8_t)(crc >> 8);
    bytes[2 * words - 1] = (uint8_t)crc;
}

/* Parse a header from a frame of length_bits, returning its event and end bit */
static int header_verdict(const uint8_t *bytes, long length_bits, long *end, header_t *header)
{
    bitreader_t reader;
    bitio_t io;
    int verdict;

    reader.bytes = bytes;
    reader.length_bits = length_bits;
    reader.position = 0;
    io.reader = &reader;
    io.writer = 0;
    memset(header, 0, sizeof(*header));
    verdict = header_syntax(&io, header);
    *end = reader.position;
    return verdict;
}

/* Kinds of header for case header_end, by the field that ends the header */
enum { LAST_SPXINU, LAST_CHINSPX, LAST_CHAHTINU, LAST_LFEAHTINU, LAST_LONG, LAST_EARLY, LAST_UNSUPPORTED, LAST_KINDS };

/*
 * Find a short frame of the kind asked for. Its crc2 overlaps the header, so
 * random headers are written until the bits that the check leaves behind
 * give the wanted layout. Read as if the frame went on with zero bits, every
 * header of the first five kinds is good, and only its last group of flags
 * (or its last flag) runs past the end. LAST_LONG is a four-beat frame with
 * coupling, LAST_EARLY runs past the end in an earlier field, and
 * LAST_UNSUPPORTED sets rematflg ahead of the end.
 */
static int header_end_frame(int kind, uint8_t *bytes)
{
    header_t header;
    header_t parsed;
    int count = kind >= LAST_EARLY ? 2 : kind == LAST_LONG ? 4 : 3;
    long length_bits = 32L * count;
    int tries;

    for (tries = 0; tries < 1000000; tries++) {
        long end;
        long open_end;
        int verdict;
        int open_verdict;
        int group;
        int subband;
        int chan;

        memset(&header, 0, sizeof(header));
        header.syncword = 0x0b77;
        header.fscod = rnd_range(0, 2);
        header.numblkscod = 3;
        header.acmod = rnd_range(0, 7);
        header.lfeon = chance(50);
        header.bsid = 16;
        header.dialnorm = rnd_range(0, 31);
        header.compre = chance(50);
        header.compr = rnd_range(0, 255);
        header.chanord = 1;
        header.ahte = chance(50);
        header.blkswe = chance(50);
        header.dithflage = chance(50);
        header.sdcycod = rnd_range(0, 3);
        header.fdcycod = rnd_range(0, 3);
        header.sgaincod = rnd_range(0, 3);
        header.dbpbcod = rnd_range(0, 3);
        header.floorcod = rnd_range(0, 7);
        header.csnroffst = rnd_range(0, 63);
        header.cplinu = chance(30);
        header.cplbegf = rnd_range(0, 3);
        header.cplendf = rnd_range(header.cplbegf, 4);
        for (subband = 0; subband < MAX_SUBBANDS; subband++) {
            header.cplbndstrc[subband] = chance(50);
            header.spxbndstrc[subband] = chance(50);
        }
        header.cplfleak = rnd_range(0, 7);
        header.cplsleak = rnd_range(0, 7);
        header.spxinu = chance(50);
        header.spxstrtf = rnd_range(0, 3);
        header.spxbegf = rnd_range(0, 7);
        header.spxendf = rnd_range(0, 7);
        for (chan = 0; chan < 5; chan++) {
            header.chincpl[chan] = chance(50);
            header.chinspx[chan] = chance(50);
            header.chahtinu[chan] = chance(50);
        }
        header.lfeahtinu = chance(50);
        header.cplahtinu = chance(50);
        header.nfchans = channel_count(header.acmod);
        short_frame(&header, count, bytes);

        verdict = header_verdict(bytes, length_bits, &end, &parsed);
        open_verdict = header_verdict(bytes, 8L * 64, &open_end, &parsed);
        if (kind == LAST_UNSUPPORTED) {
            if (verdict == EVENT_UNSUPPORTED && parsed.rematflg)
                return count;
            continue;
        }
        if (verdict != EVENT_FORMAT)
            continue;
        if (kind == LAST_EARLY) {
            if (open_verdict == 0)
                return count;
            continue;
        }
        if (open_verdict != 0 || open_end <= length_bits)
            continue;

        /* The last group must start at or before the end */
        group = parsed.nfchans;
        if (kind == LAST_SPXINU || kind == LAST_LFEAHTINU)
            group = 1;
        if (open_end - group > length_bits)
            continue;
        switch (kind) {
        case LAST_SPXINU:
            if (!parsed.spxinu && !parsed.ahte)
                return count;
            break;
        case LAST_CHINSPX:
            if (parsed.spxinu && !parsed.ahte && parsed.nfchans == 5)
                return count;
            break;
        case LAST_CHAHTINU:
            if (parsed.ahte && !parsed.lfeon && parsed.nfchans >= 3)
                return count;
            break;
        case LAST_LFEAHTINU:
            if (parsed.ahte && parsed.lfeon)
                return count;
            break;
        default:
            if (parsed.cplinu)
                return count;
            break;
        }
    }
    fprintf(stderr, "adec_gen: no short frame of kind %d\n", kind);
    exit(1);
}

/* Headers that run past the end of their frame, each after a good mono frame */
static void case_header_end(void)
{
    static const uint32_t chinspx_past_end[3] = { 0x0b770005u, 0x7f803550u, 0x0981a464u };
    uint8_t bytes[64];
    uint32_t beats[16];
    gframe_t frame;
    int kind;
    int count;

    simple_frame(&frame, 1, 0, 0);
    send_frame(&frame, 500);
    add_packet(chinspx_past_end, 3, 0);
    for (kind = 0; kind < LAST_KINDS; kind++) {
        simple_frame(&frame, kind == LAST_LONG ? 2 : 1, 0, 0);
        send_frame(&frame, 500);
        count = header_end_frame(kind, bytes);
        bytes_to_beats(bytes, 4 * count, beats);
        add_packet(beats, count, 0);
    }
    simple_frame(&frame, 1, 0, 0);
    send_frame(&frame, 500);
}

/* Many frames with every feature drawn at random, for checking the model */
static void case_random(void)
{
    gframe_t frame;
    int index;

    load_all_codebooks();
    for (index = 0; index < 300; index++) {
        int acmod = rnd_range(0, 7);
        int lfeon = chance(50);
        int nfchans = channel_count(acmod);

        frame_defaults(&frame, acmod, lfeon);
        frame.header.substreamid = rnd_range(0, 1);
        if (chance(50))
            random_coupling(&frame, (unsigned)rnd_range(1, (1 << nfchans) - 1));
        if (frame.header.cplinu && chance(50)) {
            frame.header.cplendf = rnd_range(0, 5);
            frame.header.cplbegf = rnd_range(0, 2);
        }
        derive_header(&frame.header);
        if ((!frame.header.cplinu || frame.header.cplendf <= 5) && chance(60))
            random_spx(&frame, (unsigned)rnd_range(0, (1 << nfchans) - 1), chance(50));
        if (chance(60))
            set_aht(&frame, (unsigned)rnd_range(0, 127));
        frame_sections(&frame);
        frame_exponents(&frame);
        frame.escape_percent = rnd_range(0, 60);
        send_frame(&frame, rnd_range(600, 3600));
        if (index % 50 == 49)
            cfg_word(0x04000000u | (uint32_t)rnd_range(0, 127));
    }
}

typedef struct {
    const char *name;
    void (*build)(void);
    uint64_t seed;
} case_t;

static const case_t cases[] = {
    { "config", case_config, 0x1001 },
    { "plain", case_plain, 0x1002 },
    { "aht", case_aht, 0x1003 },
    { "coupling", case_coupling, 0x1004 },
    { "spx", case_spx, 0x1005 },
    { "blksw", case_blksw, 0x1006 },
    { "errors", case_errors, 0x1007 },
    { "reset", case_reset, 0x1008 },
    { "workload", case_workload, 0x1009 },
    { "directed", case_directed, 0x100b },
    { "coupling_off", case_coupling_off, 0x100c },
    { "exponents", case_exponents, 0x100d },
    { "cut_packet", case_cut_packet, 0x100e },
    { "silence_acmod4", case_silence_acmod4, 0x100f },
    { "silence_hold", case_silence_hold, 0x1010 },
    { "header_end", case_header_end, 0x1011 },
    { "random", case_random, 0x100a },
};

int main(int argc, char **argv)
{
    const char *directory;
    int index;
    int built = 0;

    if (argc < 3) {
        fprintf(stderr, "usage: adec_gen DIRECTORY all|CASE...\n");
        return 1;
    }
    directory = argv[1];
    for (index = 0; index < (int)(sizeof(cases) / sizeof(cases[0])); index++) {
        int arg;
        int wanted = 0;

        for (arg = 2; arg < argc; arg++)
            if ((strcmp(argv[arg], "all") == 0 && cases[index].build != case_random)
                || strcmp(argv[arg], cases[index].name) == 0)
                wanted = 1;
        if (!wanted)
            continue;
        rng_state = cases[index].seed * 0x9E3779B97F4A7C15ULL + 1;
        stim.count = 0;
        stim.segment = 0;
        memset(codebook, 0, sizeof(codebook));
        printf("adec_gen: building %s\n", cases[index].name);
        cases[index].build();
        write_stim(directory, cases[index].name);
        built++;
    }
    if (!built) {
        fprintf(stderr, "adec_gen: no such case\n");
        return 1;
    }
    return 0;
}
