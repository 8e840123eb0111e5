/* Blanco-ADEC shared arithmetic, syntax rules and bit allocation */

#include <stdlib.h>
#include <string.h>

#include "adec.h"
#include "tables.h"

const int gaq_mantissa_bits[12] = { 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16 };
const int plain_mantissa_bits[16] = { 0, 0, 0, 3, 0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16 };

int32_t sat24(int64_t value)
{
    if (value > 8388607)
        return 8388607;
    if (value < -8388608)
        return -8388608;
    return (int32_t)value;
}

int32_t op_mul(int32_t a, int32_t c)
{
    int64_t product = (int64_t)a * (int64_t)c;

    return sat24((product + 16384) >> 15);
}

int32_t op_add(int32_t a, int32_t b)
{
    return sat24((int64_t)a + b);
}

int32_t op_sub(int32_t a, int32_t b)
{
    return sat24((int64_t)a - b);
}

int32_t op_shr(int32_t a, int shift)
{
    if (shift >= 31)
        return a < 0 ? -1 : 0;
    return a >> shift;
}

int32_t noise24(int domain, int frame, int chan, int block, int bin)
{
    uint32_t key = ((uint32_t)(domain & 3) << 20) | ((uint32_t)(frame & 63) << 14)
        | ((uint32_t)(chan & 7) << 11) | ((uint32_t)(block & 7) << 8) | (uint32_t)(bin & 255);
    uint32_t x = key ^ 0x2545F491u;
    int round;
    int32_t value;

    for (round = 0; round < 2; round++) {
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
    }
    value = (int32_t)(x & 0xffffff);
    if (value & 0x800000)
        value -= 0x1000000;
    return value;
}

unsigned crc16_update(unsigned crc, const uint8_t *bytes, int count)
{
    int index;
    int bit;

    for (index = 0; index < count; index++) {
        crc ^= (unsigned)bytes[index] << 8;
        for (bit = 0; bit < 8; bit++) {
            if (crc & 0x8000)
                crc = ((crc << 1) ^ 0x8005) & 0xffff;
            else
                crc = (crc << 1) & 0xffff;
        }
    }
    return crc;
}

unsigned read_bits(bitreader_t *reader, int count)
{
    unsigned value = 0;
    int index;

    for (index = 0; index < count; index++) {
        long position = reader->position + index;
        unsigned bit = 0;

        if (position < reader->length_bits)
            bit = (reader->bytes[position >> 3] >> (7 - (position & 7))) & 1;
        value = (value << 1) | bit;
    }
    reader->position += count;
    return value;
}

void write_bits(bitwriter_t *writer, unsigned value, int count)
{
    int index;

    for (index = count - 1; index >= 0; index--) {
        long position = writer->position;

        if ((position >> 3) >= writer->capacity) {
            fprintf(stderr, "bit writer overflow\n");
            exit(1);
        }
        if ((value >> index) & 1)
            writer->bytes[position >> 3] |= (uint8_t)(0x80 >> (position & 7));
        else
            writer->bytes[position >> 3] &= (uint8_t)~(0x80 >> (position & 7));
        writer->position++;
    }
}

int channel_count(int acmod)
{
    static const int counts[8] = { 2, 1, 2, 3, 3, 4, 4, 5 };

    return counts[acmod & 7];
}

void derive_header(header_t *header)
{
    int subband;
    int band;

    header->nfchans = channel_count(header->acmod);

    /* Coupling bands */
    header->cplstrt = 0;
    header->cplend = 0;
    header->ncplsubnd = 0;
    header->ncplbnd = 0;
    if (header->cplinu) {
        header->cplstrt = 37 + 12 * header->cplbegf;
        header->cplend = 37 + 12 * (header->cplendf + 3);
        header->ncplsubnd = 3 + header->cplendf - header->cplbegf;
        if (header->ncplsubnd < 0)
            header->ncplsubnd = 0;
        band = -1;
        for (subband = 0; subband < header->ncplsubnd; subband++) {
            if (subband == 0 || !header->cplbndstrc[subband])
                band++;
            header->cplband_of_subband[subband] = band;
        }
        header->ncplbnd = band + 1;
    }

    /* SPX bands */
    header->spxbegsub = 0;
    header->spxendsub = 0;
    header->spxstrt = 0;
    header->spxend = 0;
    header->spxsrc = 0;
    header->nspxbnd = 0;
    if (header->spxinu) {
        header->spxbegsub = header->spxbegf < 6 ? header->spxbegf + 2 : 2 * header->spxbegf - 3;
        header->spxendsub = header->spxendf < 3 ? header->spxendf + 5 : 2 * header->spxendf + 3;
        header->spxstrt = 25 + 12 * header->spxbegsub;
        header->spxend = 25 + 12 * header->spxendsub;
        header->spxsrc = 25 + 12 * header->spxstrtf;
        band = -1;
        for (subband = header->spxbegsub; subband < header->spxendsub; subband++) {
            if (subband == header->spxbegsub || !header->spxbndstrc[subband]) {
                band++;
                header->spxband_first[band] = 25 + 12 * subband;
                header->spxband_subbands[band] = 0;
            }
            header->spxband_of_subband[subband] = band;
            header->spxband_subbands[band]++;
        }
        header->nspxbnd = band + 1;
    }
}

/* Return 0 for a usable header, else the event it raises */
int header_check(const header_t *header)
{
    int chan;
    int any;

    if (header->syncword != 0x0b77)
        return EVENT_FORMAT;
    if (header->strmtyp != 0 || header->fscod == 3 || header->numblkscod != 3 || header->bsid != 16)
        return EVENT_UNSUPPORTED;
    if (header->chanord != 1 || header->rematflg || header->transproce || header->ecplinu || header->vqfull)
        return EVENT_UNSUPPORTED;
    if (header->cplinu) {
        if (header->cplbegf > header->cplendf + 2)
            return EVENT_FORMAT;
        any = 0;
        for (chan = 0; chan < header->nfchans; chan++)
            any |= header->chincpl[chan];
        if (!any)
            return EVENT_FORMAT;
    }
    if (header->spxinu) {
        if (header->spxbegsub >= header->spxendsub || header->spxsrc >= header->spxstrt)
            return EVENT_FORMAT;
        if (header->cplinu && header->cplend > header->spxstrt)
            return EVENT_FORMAT;
    }
    return 0;
}

int channel_coupled(const header_t *header, int chan)
{
    return header->cplinu && chan < header->nfchans && header->chincpl[chan];
}

int channel_in_spx(const header_t *header, int chan)
{
    return header->spxinu && chan < header->nfchans && header->chinspx[chan];
}

int channel_aht(const header_t *header, int chan)
{
    if (!header->ahte)
        return 0;
    if (chan == CHAN_CPL)
        return header->cplinu && header->cplahtinu;
    if (chan == CHAN_LFE)
        return header->lfeon && header->lfeahtinu;
    return header->chahtinu[chan];
}

/* Channel sections in frame order: coupling, coupled, other, LFE */
int section_order(const header_t *header, int *order)
{
    int count = 0;
    int chan;

    if (header->cplinu)
        order[count++] = CHAN_CPL;
    for (chan = 0; chan < header->nfchans; chan++)
        if (channel_coupled(header, chan))
            order[count++] = chan;
    for (chan = 0; chan < header->nfchans; chan++)
        if (!channel_coupled(header, chan))
            order[count++] = chan;
    if (header->lfeon)
        order[count++] = CHAN_LFE;
    return count;
}

void section_range(const header_t *header, section_t *section)
{
    int chan = section->chan;

    section->first_bin = 0;
    if (chan == CHAN_CPL) {
        section->first_bin = header->cplstrt;
        section->end_bin = header->cplend;
    } else if (chan == CHAN_LFE) {
        section->end_bin = 7;
    } else if (channel_coupled(header, chan)) {
        section->end_bin = header->cplstrt;
    } else if (channel_in_spx(header, chan)) {
        section->end_bin = header->spxstrt;
    } else {
        section->end_bin = 37 + 3 * ((section->chbwcod > 60 ? 60 : section->chbwcod) + 12);
    }
    section->aht = channel_aht(header, chan);
}

int group_size(int expstr)
{
    return expstr == 3 ? 4 : expstr == 2 ? 2 : 1;
}

int group_count(const header_t *header, const section_t *section)
{
    int size = group_size(section->expstr_used);

    if (section->chan == CHAN_CPL)
        return (header->cplend - header->cplstrt) / (3 * size);
    if (section->chan == CHAN_LFE)
        return 2;
    return (section->end_bin - 1 + 3 * size - 3) / (3 * size);
}

/* Decode exponent groups, already substituted, into exponent[] */
int decode_exponents(section_t *section)
{
    int size = group_size(section->expstr_used);
    int bin;
    int previous;
    int group;

    memset(section->exponent, 0, sizeof(section->exponent));
    if (section->chan == CHAN_CPL) {
        previous = section->absexp << 1;
        bin = section->first_bin;
    } else {
        previous = section->absexp;
        section->exponent[0] = previous;
        bin = 1;
    }
    for (group = 0; group < section->ngroups; group++) {
        int value = section->groups_used[group];
        int deltas[3];
        int index;
        int repeat;

        deltas[0] = value / 25 - 2;
        deltas[1] = (value / 5) % 5 - 2;
        deltas[2] = value % 5 - 2;
        for (index = 0; index < 3; index++) {
            previous += deltas[index];
            if (previous < 0)
                previous = 0;
            if (previous > 24)
                previous = 24;
            for (repeat = 0; repeat < size; repeat++) {
                if (bin < section->end_bin)
                    section->exponent[bin] = previous;
                bin++;
            }
        }
    }
    return 0;
}

static int log_add(int a, int b)
{
    int difference = a - b;
    int address = abs(difference) >> 1;

    if (address > 255)
        address = 255;
    if (difference >= 0)
        return a + tab_latab[address];
    return b + tab_latab[address];
}

static int low_compensation(int lowcomp, int band_psd, int next_psd, int band)
{
    if (band < 7) {
        if (band_psd + 256 == next_psd)
            lowcomp = 384;
        else if (band_psd > next_psd)
            lowcomp = lowcomp - 64 > 0 ? lowcomp - 64 : 0;
    } else if (band < 20) {
        if (band_psd + 256 == next_psd)
            lowcomp = 320;
        else if (band_psd > next_psd)
            lowcomp = lowcomp - 64 > 0 ? lowcomp - 64 : 0;
    } else {
        lowcomp = lowcomp - 128 > 0 ? lowcomp - 128 : 0;
    }
    return lowcomp;
}

static int max_int(int a, int b)
{
    return a > b ? a : b;
}

/* A/52 parametric bit allocation over first_bin .. end_bin - 1 */
void bit_allocation(const header_t *header, section_t *section)
{
    int start = section->first_bin;
    int end = section->end_bin;
    int psd[BINS];
    int band_psd[64];
    int excite[64];
    int mask[64];
    int sdecay = tab_slowdec[header->sdcycod];
    int fdecay = tab_fastdec[header->fdcycod];
    int sgain = tab_slowgain[header->sgaincod];
    int dbknee = tab_dbpbtab[header->dbpbcod];
    int floor_value = tab_floortab[header->floorcod];
    int fgain = tab_fastgain[section->fgaincod];
    int snroffset = (((header->csnroffst - 15) << 4) + section->fsnroffst) << 2;
    int bin;
    int band;
    int lastbin;
    int band_start;
    int band_end;
    int begin;
    int lowcomp = 0;
    int fastleak = 0;
    int slowleak = 0;

    memset(section->bap, 0, sizeof(section->bap));
    memset(band_psd, 0, sizeof(band_psd));
    memset(excite, 0, sizeof(excite));
    memset(mask, 0, sizeof(mask));
    if (end <= start)
        return;

    /* Map exponents to PSD */
    for (bin = start; bin < end; bin++)
        psd[bin] = 3072 - (section->exponent[bin] << 7);

    /* Integrate PSD over bands */
    bin = start;
    band = tab_masktab[start];
    do {
        lastbin = tab_bndtab[band] + tab_bndsz[band];
        if (lastbin > end)
            lastbin = end;
        band_psd[band] = psd[bin];
        bin++;
        for (; bin < lastbin; bin++)
            band_psd[band] = log_add(band_psd[band], psd[bin]);
        band++;
    } while (end > lastbin);

    /* Excitation */
    band_start = tab_masktab[start];
    band_end = tab_masktab[end - 1] + 1;
    if (band_start == 0) {
        lowcomp = low_compensation(0, band_psd[0], band_psd[1], 0);
        excite[0] = band_psd[0] - fgain - lowcomp;
        lowcomp = low_compensation(lowcomp, band_psd[1], band_psd[2], 1);
        excite[1] = band_psd[1] - fgain - lowcomp;
        begin = 7;
        for (band = 2; band < 7; band++) {
            if (band_end != 7 || band != 6)
                lowcomp = low_compensation(lowcomp, band_psd[band], band_psd[band + 1], band);
            fastleak = band_psd[band] - fgain;
            slowleak = band_psd[band] - sgain;
            excite[band] = fastleak - lowcomp;
            if (band_end != 7 || band != 6) {
                if (band_psd[band] <= band_psd[band + 1]) {
                    begin = band + 1;
                    break;
                }
            }
        }
        for (band = begin; band < (band_end < 22 ? band_end : 22); band++) {
            if (band_end != 7 || band != 6)
                lowcomp = low_compensation(lowcomp, band_psd[band], band_psd[band + 1], band);
            fastleak -= fdecay;
            fastleak = max_int(fastleak, band_psd[band] - fgain);
            slowleak -= sdecay;
            slowleak = max_int(slowleak, band_psd[band] - sgain);
            excite[band] = max_int(fastleak - lowcomp, slowleak);
        }
        begin = 22;
    } else {
        fastleak = (header->cplfleak << 8) + 768;
        slowleak = (header->cplsleak << 8) + 768;
        begin = band_start;
    }
    for (band = begin; band < band_end; band++) {
        fastleak -= fdecay;
        fastleak = max_int(fastleak, band_psd[band] - fgain);
        slowleak -= sdecay;
        slowleak = max_int(slowleak, band_psd[band] - sgain);
        excite[band] = max_int(fastleak, slowleak);
    }

    /* Masking curve */
    for (band = band_start; band < band_end; band++) {
        if (band_psd[band] < dbknee)
            excite[band] += (dbknee - band_psd[band]) >> 2;
        mask[band] = max_int(excite[band], tab_hth[header->fscod * 64 + band]);
    }

    /* Delta bit allocation, bands past the last one are dropped */
    if (section->deltbae && section->chan != CHAN_LFE) {
        int segment;

        band = 0;
        for (segment = 0; segment <= section->deltnseg; segment++) {
            int delta;
            int count;

            band += section->deltoffst[segment];
            if (section->deltba[segment] >= 4)
                delta = (section->deltba[segment] - 3) << 7;
            else
                delta = (section->deltba[segment] - 4) << 7;
            for (count = 0; count < section->deltlen[segment]; count++) {
                if (band < 50)
                    mask[band] += delta;
                band++;
            }
        }
    }

    /* Compute bap */
    bin = start;
    band = tab_masktab[start];
    do {
        lastbin = tab_bndtab[band] + tab_bndsz[band];
        if (lastbin > end)
            lastbin = end;
        mask[band] -= snroffset;
        mask[band] -= floor_value;
        if (mask[band] < 0)
            mask[band] = 0;
        mask[band] &= 0x1fe0;
        mask[band] += floor_value;
        for (; bin < lastbin; bin++) {
            int address = (psd[bin] - mask[band]) >> 5;

            if (address < 0)
                address = 0;
            if (address > 63)
                address = 63;
            section->bap[bin] = section->aht ? tab_hebaptab[address] : tab_baptab[address];
        }
        band++;
    } while (end > lastbin);
}

int gaq_bits(int hebap)
{
    return gaq_mantissa_bits[hebap - 8];
}

int plain_bits(int bap)
{
    return plain_mantissa_bits[bap];
}
