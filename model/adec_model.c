/* Blanco-ADEC reference model */

#include <stdlib.h>
#include <string.h>

#include "adec.h"
#include "decoder.h"

static decoder_t decoder;

static void usage(void)
{
    fprintf(stderr,
        "usage: adec_model [options] NAME.stim.hex NAME.pcm.hex NAME.status.hex\n"
        "  --dump-headers FILE   header fields of every frame\n"
        "  --dump-sections FILE  exponents, baps and store words of every section\n"
        "  --dump-coefs FILE     the 256 lane coefficients of every channel and block\n"
        "  --dump-blocks FILE    post-twiddle values and PCM of every block\n"
        "  --quiet               no summary\n"
        "FILE may be - for stdout.\n");
    exit(1);
}

static FILE *open_dump(const char *name)
{
    FILE *file;

    if (strcmp(name, "-") == 0)
        return stdout;
    file = fopen(name, "w");
    if (!file) {
        perror(name);
        exit(1);
    }
    return file;
}

static uint64_t *read_hex(const char *name, long *count)
{
    FILE *file = fopen(name, "r");
    unsigned long long value;
    uint64_t *words;
    long index;

    if (!file) {
        perror(name);
        exit(1);
    }
    if (fscanf(file, "%llx", &value) != 1) {
        fprintf(stderr, "%s: no entry count\n", name);
        exit(1);
    }
    *count = (long)value;
    words = malloc((*count + 1) * sizeof(uint64_t));
    for (index = 0; index < *count; index++) {
        if (fscanf(file, "%llx", &value) != 1) {
            fprintf(stderr, "%s: only %ld of %ld entries\n", name, index, *count);
            exit(1);
        }
        words[index] = value;
    }
    fclose(file);
    return words;
}

static void write_pcm(const char *name)
{
    FILE *file = fopen(name, "w");
    long index;

    if (!file) {
        perror(name);
        exit(1);
    }
    fprintf(file, "%014llx\n", (unsigned long long)decoder.pcm_count);
    for (index = 0; index < decoder.pcm_count; index++)
        fprintf(file, "%014llx\n", (unsigned long long)decoder.pcm[index]);
    fclose(file);
}

static void write_status(const char *name)
{
    FILE *file = fopen(name, "w");
    long index;

    if (!file) {
        perror(name);
        exit(1);
    }
    fprintf(file, "%08lx\n", (unsigned long)decoder.status_count);
    for (index = 0; index < decoder.status_count; index++)
        fprintf(file, "%08lx\n", (unsigned long)decoder.status[index]);
    fclose(file);
}

int main(int argc, char **argv)
{
    const char *files[3];
    int nfiles = 0;
    int quiet = 0;
    int arg;
    uint64_t *stim;
    long count;
    long index;
    uint32_t *packet;
    int packet_beats = 0;
    int packet_tuser = 0;
    int in_packet = 0;
    int segment = -1;
    int segments = 0;
    long dropped = 0;

    decoder_init(&decoder);
    for (arg = 1; arg < argc; arg++) {
        if (strcmp(argv[arg], "--dump-headers") == 0 && arg + 1 < argc)
            decoder.dump_headers = open_dump(argv[++arg]);
        else if (strcmp(argv[arg], "--dump-sections") == 0 && arg + 1 < argc)
            decoder.dump_sections = open_dump(argv[++arg]);
        else if (strcmp(argv[arg], "--dump-coefs") == 0 && arg + 1 < argc)
            decoder.dump_coefs = open_dump(argv[++arg]);
        else if (strcmp(argv[arg], "--dump-blocks") == 0 && arg + 1 < argc)
            decoder.dump_blocks = open_dump(argv[++arg]);
        else if (strcmp(argv[arg], "--quiet") == 0)
            quiet = 1;
        else if (argv[arg][0] == '-' && argv[arg][1] == '-')
            usage();
        else if (nfiles < 3)
            files[nfiles++] = argv[arg];
        else
            usage();
    }
    if (nfiles != 3)
        usage();

    stim = read_hex(files[0], &count);
    packet = malloc((count + 1) * sizeof(uint32_t));

    /* Split the beats into segments and packets */
    for (index = 0; index < count; index++) {
        uint64_t word = stim[index];
        int beat_segment = (int)(word >> 40) & 255;
        int tuser = (int)(word >> 33) & 31;
        int last = (int)(word >> 32) & 1;
        uint32_t data = (uint32_t)word;

        if (beat_segment != segment) {
            if (segment >= 0) {
                if (in_packet)
                    dropped += packet_beats;
                decoder_segment_end(&decoder);
            }
            segment = beat_segment;
            segments++;
            decoder_reset(&decoder, segment);
            in_packet = 0;
        }
        if (tuser & 2) {
            if (in_packet)
                dropped += packet_beats;
            in_packet = 1;
            packet_beats = 0;
            packet_tuser = tuser;
        }
        if (!in_packet) {
            dropped++;
            continue;
        }
        packet[packet_beats++] = data;
        if (last) {
            decoder_packet(&decoder, packet, packet_beats, packet_tuser);
            in_packet = 0;
        }
    }
    if (segment >= 0) {
        if (in_packet)
            dropped += packet_beats;
        decoder_segment_end(&decoder);
    }

    write_pcm(files[1]);
    write_status(files[2]);
    if (!quiet)
        printf("adec_model: %s: %d segments, %ld packets, %ld frames (%ld failed), %ld section errors, "
               "%ld misaligned, %ld beats dropped, %ld samples\n",
            files[0], segments, decoder.packets, decoder.frames, decoder.frames_failed, decoder.section_errors,
            decoder.misaligned, dropped, decoder.pcm_count);
    return 0;
}
