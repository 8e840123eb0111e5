/* Blanco-ADEC model definitions */

#ifndef ADEC_H
#define ADEC_H

#include <stdint.h>
#include <stdio.h>

#define BLOCKS 6
#define BINS 256
#define LINES 8
#define SUBSTREAMS 8
#define SLOTS 10
#define CHAN_LFE 5
#define CHAN_CPL 6
#define MAX_SUBBANDS 18

/* Events */
#define EVENT_GOOD 0
#define EVENT_CRC 1
#define EVENT_SIZE 2
#define EVENT_UNSUPPORTED 3
#define EVENT_FORMAT 4
#define EVENT_VQ_MISSING 5
#define EVENT_CONFIG 6

/* Arithmetic operators */
int32_t sat24(int64_t value);
int32_t op_mul(int32_t a, int32_t c);
int32_t op_add(int32_t a, int32_t b);
int32_t op_sub(int32_t a, int32_t b);
int32_t op_shr(int32_t a, int shift);
int32_t noise24(int domain, int frame, int chan, int block, int bin);
unsigned crc16_update(unsigned crc, const uint8_t *bytes, int count);

/* Bit reader, zero past the end */
typedef struct {
    const uint8_t *bytes;
    long length_bits;
    long position;
} bitreader_t;

unsigned read_bits(bitreader_t *reader, int count);

/* Bit writer */
typedef struct {
    uint8_t *bytes;
    long capacity;
    long position;
} bitwriter_t;

void write_bits(bitwriter_t *writer, unsigned value, int count);

/* Either side of a field transfer: exactly one of the two is set */
typedef struct {
    bitreader_t *reader;
    bitwriter_t *writer;
} bitio_t;

int transfer(bitio_t *io, int *value, int count);

/* Frame header, parsed or to be written */
typedef struct {
    int syncword;
    int strmtyp;
    int substreamid;
    int frmsiz;
    int fscod;
    int numblkscod;
    int acmod;
    int lfeon;
    int bsid;
    int dialnorm;
    int compre;
    int compr;
    int chanord;
    int rematflg;
    int transproce;
    int ecplinu;
    int vqfull;
    int ahte;
    int blkswe;
    int dithflage;
    int sdcycod;
    int fdcycod;
    int sgaincod;
    int dbpbcod;
    int floorcod;
    int csnroffst;
    int cplinu;
    int cplbegf;
    int cplendf;
    int cplbndstrc[MAX_SUBBANDS];
    int cplfleak;
    int cplsleak;
    int chincpl[5];
    int spxinu;
    int spxstrtf;
    int spxbegf;
    int spxendf;
    int spxbndstrc[MAX_SUBBANDS];
    int chinspx[5];
    int cplahtinu;
    int chahtinu[5];
    int lfeahtinu;

    /* Derived */
    int nfchans;
    int cplstrt;
    int cplend;
    int ncplsubnd;
    int ncplbnd;
    int cplband_of_subband[MAX_SUBBANDS];
    int spxbegsub;
    int spxendsub;
    int spxstrt;
    int spxend;
    int spxsrc;
    int nspxbnd;
    int spxband_of_subband[MAX_SUBBANDS];
    int spxband_first[MAX_SUBBANDS];
    int spxband_subbands[MAX_SUBBANDS];
} header_t;

/* Channel section fields */
typedef struct {
    int chan;
    int blksw[BLOCKS];
    int dithflag[BLOCKS];
    int mstrcplco;
    int cplcoe[BLOCKS];
    int cplcoexp[BLOCKS][MAX_SUBBANDS];
    int cplcomant[BLOCKS][MAX_SUBBANDS];
    int mstrspxco;
    int spxblnd;
    int spxcoe[BLOCKS];
    int spxcoexp[BLOCKS][MAX_SUBBANDS];
    int spxcomant[BLOCKS][MAX_SUBBANDS];
    int chexpstr;
    int expstr_used;
    int chbwcod;
    int absexp;
    int ngroups;
    int groups[BINS];
    int groups_used[BINS];
    int fsnroffst;
    int fgaincod;
    int deltbae;
    int deltnseg;
    int deltoffst[8];
    int deltlen[8];
    int deltba[8];
    int gaqmod;

    /* Derived */
    int first_bin;
    int end_bin;
    int aht;
    int exponent[BINS];
    int bap[BINS];
} section_t;

/* Header and section rules shared by the model and the generator */
int channel_count(int acmod);
void derive_header(header_t *header);
int header_check(const header_t *header);
int channel_coupled(const header_t *header, int chan);
int channel_in_spx(const header_t *header, int chan);
int channel_aht(const header_t *header, int chan);
int section_order(const header_t *header, int *order);
int header_syntax(bitio_t *io, header_t *header);
int section_syntax(bitio_t *io, const header_t *header, section_t *section);
void section_range(const header_t *header, section_t *section);
int group_size(int expstr);
int group_count(const header_t *header, const section_t *section);
int decode_exponents(section_t *section);
void bit_allocation(const header_t *header, section_t *section);
int gaq_bits(int hebap);
int plain_bits(int bap);

extern const int gaq_mantissa_bits[12];
extern const int plain_mantissa_bits[16];

#endif
