/* Blanco-ADEC decoder state */

#ifndef DECODER_H
#define DECODER_H

#include "adec.h"

typedef struct {
    int32_t value;
    int pending;
    int chan;
    int block;
    long frame;
} slot_t;

typedef struct {
    /* Expected outputs */
    uint64_t *pcm;
    long pcm_count;
    long pcm_capacity;
    uint32_t *status;
    long status_count;
    long status_capacity;

    /* Dump files, null when off */
    FILE *dump_sections;
    FILE *dump_coefs;
    FILE *dump_blocks;
    FILE *dump_headers;

    /* Segment state */
    int segment;
    int frame_index;
    long frame_serial;
    int config_rejected;

    /* Configuration */
    int loaded[8];
    int16_t vectors[8][256][BLOCKS];
    int map_enable[SUBSTREAMS][6];
    int map_line[SUBSTREAMS][6];

    /* Output lines */
    int line_empty[LINES];
    int32_t delay[LINES][BINS];
    int last_lines[SUBSTREAMS];

    /* Coefficient store, slot 10 holds the side bits */
    slot_t store[BINS][SLOTS + 1];

    /* Totals */
    long frames;
    long frames_failed;
    long section_errors;
    long misaligned;
    long packets;
} decoder_t;

void decoder_init(decoder_t *decoder);
void decoder_reset(decoder_t *decoder, int segment);
void decoder_first_beat(decoder_t *decoder, uint32_t beat, int tuser);
void decoder_packet(decoder_t *decoder, const uint32_t *beats, int count, int tuser);
void decoder_segment_end(decoder_t *decoder);
void imdct_block(const int32_t *coef, int short_block, int32_t *x, int32_t *y_real, int32_t *y_imag);

#endif
