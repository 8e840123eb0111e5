/* Blanco-ADEC frame syntax, shared by the decoder and the generator */

#include <string.h>

#include "adec.h"

int transfer(bitio_t *io, int *value, int count)
{
    if (io->reader)
        *value = (int)read_bits(io->reader, count);
    else
        write_bits(io->writer, (unsigned)*value, count);
    return *value;
}

/* Transfer a header field; reading, tell whether it runs past the frame */
static int header_field(bitio_t *io, int *value, int count)
{
    transfer(io, value, count);
    return io->reader && io->reader->position > io->reader->length_bits;
}

/*
 * Transfer the frame header. Reading stops at the first broken rule and
 * returns its event; writing always goes to the end. A field that runs past
 * the end of the frame breaks a rule at its first missing bit, so it is
 * judged before its own value.
 */
int header_syntax(bitio_t *io, header_t *header)
{
    int reading = io->reader != 0;
    int subband;
    int chan;
    int any;
    int verdict;

    if (header_field(io, &header->syncword, 16))
        return EVENT_FORMAT;
    if (reading && header->syncword != 0x0b77)
        return EVENT_FORMAT;
    if (header_field(io, &header->strmtyp, 2))
        return EVENT_FORMAT;
    if (reading && header->strmtyp != 0)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->substreamid, 3) || header_field(io, &header->frmsiz, 11)
        || header_field(io, &header->fscod, 2))
        return EVENT_FORMAT;
    if (reading && header->fscod == 3)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->numblkscod, 2))
        return EVENT_FORMAT;
    if (reading && header->numblkscod != 3)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->acmod, 3) || header_field(io, &header->lfeon, 1))
        return EVENT_FORMAT;
    header->nfchans = channel_count(header->acmod);
    if (header_field(io, &header->bsid, 5))
        return EVENT_FORMAT;
    if (reading && header->bsid != 16)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->dialnorm, 5) || header_field(io, &header->compre, 1))
        return EVENT_FORMAT;
    if (header->compre) {
        if (header_field(io, &header->compr, 8))
            return EVENT_FORMAT;
    } else if (reading) {
        header->compr = 0;
    }
    if (header_field(io, &header->chanord, 1))
        return EVENT_FORMAT;
    if (reading && header->chanord != 1)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->rematflg, 1))
        return EVENT_FORMAT;
    if (reading && header->rematflg)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->transproce, 1))
        return EVENT_FORMAT;
    if (reading && header->transproce)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->ecplinu, 1))
        return EVENT_FORMAT;
    if (reading && header->ecplinu)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->vqfull, 1))
        return EVENT_FORMAT;
    if (reading && header->vqfull)
        return EVENT_UNSUPPORTED;
    if (header_field(io, &header->ahte, 1) || header_field(io, &header->blkswe, 1)
        || header_field(io, &header->dithflage, 1) || header_field(io, &header->sdcycod, 2)
        || header_field(io, &header->fdcycod, 2) || header_field(io, &header->sgaincod, 2)
        || header_field(io, &header->dbpbcod, 2) || header_field(io, &header->floorcod, 3)
        || header_field(io, &header->csnroffst, 6))
        return EVENT_FORMAT;

    /* Coupling */
    if (header_field(io, &header->cplinu, 1))
        return EVENT_FORMAT;
    if (header->cplinu) {
        if (header_field(io, &header->cplbegf, 4) || header_field(io, &header->cplendf, 4))
            return EVENT_FORMAT;
        if (reading && header->cplbegf > header->cplendf + 2)
            return EVENT_FORMAT;
        if (reading)
            header->cplbndstrc[0] = 0;
        for (subband = 1; subband < 3 + header->cplendf - header->cplbegf; subband++)
            if (header_field(io, &header->cplbndstrc[subband], 1))
                return EVENT_FORMAT;
        if (header_field(io, &header->cplfleak, 3) || header_field(io, &header->cplsleak, 3))
            return EVENT_FORMAT;
        any = 0;
        for (chan = 0; chan < header->nfchans; chan++) {
            if (header_field(io, &header->chincpl[chan], 1))
                return EVENT_FORMAT;
            any |= header->chincpl[chan];
        }
        if (reading && !any)
            return EVENT_FORMAT;
    } else if (reading) {
        memset(header->chincpl, 0, sizeof(header->chincpl));
    }

    /* Spectral extension */
    if (header_field(io, &header->spxinu, 1))
        return EVENT_FORMAT;
    if (header->spxinu) {
        if (header_field(io, &header->spxstrtf, 2) || header_field(io, &header->spxbegf, 3)
            || header_field(io, &header->spxendf, 3))
            return EVENT_FORMAT;
        derive_header(header);
        if (reading) {
            if (header->spxbegsub >= header->spxendsub || header->spxsrc >= header->spxstrt)
                return EVENT_FORMAT;
            if (header->cplinu && header->cplend > header->spxstrt)
                return EVENT_FORMAT;
        }
        for (subband = header->spxbegsub + 1; subband < header->spxendsub; subband++)
            if (header_field(io, &header->spxbndstrc[subband], 1))
                return EVENT_FORMAT;
        for (chan = 0; chan < header->nfchans; chan++)
            if (header_field(io, &header->chinspx[chan], 1))
                return EVENT_FORMAT;
    } else if (reading) {
        memset(header->chinspx, 0, sizeof(header->chinspx));
    }

    /* Adaptive hybrid transform */
    if (reading) {
        header->cplahtinu = 0;
        header->lfeahtinu = 0;
        memset(header->chahtinu, 0, sizeof(header->chahtinu));
    }
    if (header->ahte) {
        if (header->cplinu && header_field(io, &header->cplahtinu, 1))
            return EVENT_FORMAT;
        for (chan = 0; chan < header->nfchans; chan++)
            if (header_field(io, &header->chahtinu[chan], 1))
                return EVENT_FORMAT;
        if (header->lfeon && header_field(io, &header->lfeahtinu, 1))
            return EVENT_FORMAT;
    }

    derive_header(header);
    verdict = reading ? header_check(header) : 0;
    return verdict;
}

/*
 * Transfer a section's side information, exponents and allocation
 * parameters, and run its bit allocation. Returns the number of format
 * errors found while reading; the substitutes are applied.
 */
int section_syntax(bitio_t *io, const header_t *header, section_t *section)
{
    int reading = io->reader != 0;
    int chan = section->chan;
    int full = chan < CHAN_LFE;
    int coupled = channel_coupled(header, chan);
    int in_spx = channel_in_spx(header, chan);
    int errors = 0;
    int block;
    int band;
    int group;
    int segment;

    /* Block switch and dither flags */
    for (block = 0; block < BLOCKS; block++) {
        if (full && header->blkswe)
            transfer(io, &section->blksw[block], 1);
        else if (reading)
            section->blksw[block] = 0;
    }
    for (block = 0; block < BLOCKS; block++) {
        if (full && header->dithflage)
            transfer(io, &section->dithflag[block], 1);
        else if (reading)
            section->dithflag[block] = chan != CHAN_CPL;
    }

    /* Coupling coordinates */
    if (coupled) {
        transfer(io, &section->mstrcplco, 2);
        for (block = 0; block < BLOCKS; block++) {
            transfer(io, &section->cplcoe[block], 1);
            if (block == 0 && !section->cplcoe[0])
                errors++;
            if (section->cplcoe[block]) {
                for (band = 0; band < header->ncplbnd; band++) {
                    transfer(io, &section->cplcoexp[block][band], 4);
                    transfer(io, &section->cplcomant[block][band], 4);
                }
            }
        }
    }

    /* SPX coordinates */
    if (in_spx) {
        transfer(io, &section->mstrspxco, 2);
        transfer(io, &section->spxblnd, 5);
        for (block = 0; block < BLOCKS; block++) {
            transfer(io, &section->spxcoe[block], 1);
            if (block == 0 && !section->spxcoe[0])
                errors++;
            if (section->spxcoe[block]) {
                for (band = 0; band < header->nspxbnd; band++) {
                    transfer(io, &section->spxcoexp[block][band], 4);
                    transfer(io, &section->spxcomant[block][band], 2);
                }
            }
        }
    }

    /* Exponent strategy and bandwidth */
    transfer(io, &section->chexpstr, 2);
    section->expstr_used = section->chexpstr;
    if (section->chexpstr == 0 || (chan == CHAN_LFE && section->chexpstr != 1)) {
        errors++;
        section->expstr_used = 1;
    }
    if (full && !coupled && !in_spx) {
        transfer(io, &section->chbwcod, 6);
        if (section->chbwcod > 60)
            errors++;
    }
    section_range(header, section);

    /* Exponents */
    transfer(io, &section->absexp, 4);
    section->ngroups = group_count(header, section);
    for (group = 0; group < section->ngroups; group++) {
        transfer(io, &section->groups[group], 7);
        section->groups_used[group] = section->groups[group];
        if (section->groups[group] > 124) {
            errors++;
            section->groups_used[group] = 62;
        }
    }
    decode_exponents(section);

    /* Bit allocation parameters */
    transfer(io, &section->fsnroffst, 4);
    transfer(io, &section->fgaincod, 3);
    if (chan != CHAN_LFE) {
        transfer(io, &section->deltbae, 1);
        if (section->deltbae) {
            transfer(io, &section->deltnseg, 3);
            for (segment = 0; segment <= section->deltnseg; segment++) {
                transfer(io, &section->deltoffst[segment], 5);
                transfer(io, &section->deltlen[segment], 4);
                transfer(io, &section->deltba[segment], 3);
            }
        }
    } else if (reading) {
        section->deltbae = 0;
    }
    if (section->aht)
        transfer(io, &section->gaqmod, 2);
    else if (reading)
        section->gaqmod = 0;

    bit_allocation(header, section);
    return errors;
}
