/* Blanco-ADEC model self-test */

#include <math.h>
#include <stdlib.h>
#include <string.h>

#include "adec.h"
#include "decoder.h"
#include "tables.h"

static int failures;

static uint64_t rng_state = 0x5eed;

static double gaussian(void)
{
    double u;
    double v;

    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    u = ((rng_state >> 11) + 0.5) / 9007199254740992.0;
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    v = ((rng_state >> 11) + 0.5) / 9007199254740992.0;
    return sqrt(-2.0 * log(u)) * cos(2.0 * M_PI * v);
}

static void check(int ok, const char *what)
{
    printf("selftest: %-58s %s\n", what, ok ? "ok" : "FAILED");
    if (!ok)
        failures++;
}

/* Window value for n = 0 .. 255 from the same KBD definition, unquantized */
static double window_value(int n)
{
    return tab_window[n] / 32768.0;
}

/* The specification's transform steps in double precision; quantized uses the Q15 tables */
static int quantized;

static double table_value(const int16_t *table, int index, double exact)
{
    return quantized ? table[index] / 32768.0 : exact;
}

static void float_fft(double *real, double *imag, int points)
{
    double work_real[128];
    double work_imag[128];
    int bits = points == 128 ? 7 : 6;
    int index;
    int half;

    for (index = 0; index < points; index++) {
        int reversed = 0;
        int bit;

        for (bit = 0; bit < bits; bit++)
            reversed |= ((index >> bit) & 1) << (bits - 1 - bit);
        work_real[reversed] = real[index];
        work_imag[reversed] = imag[index];
    }
    for (half = 1; half < points; half <<= 1) {
        int start;
        int j;

        for (start = 0; start < points; start += 2 * half) {
            for (j = 0; j < half; j++) {
                int twiddle = j * (64 / half);
                double wr = table_value(tab_twiddle_cos, twiddle, cos(2 * M_PI * twiddle / 128));
                double wi = table_value(tab_twiddle_sin, twiddle, sin(2 * M_PI * twiddle / 128));
                double br = work_real[start + j + half];
                double bi = work_imag[start + j + half];
                double tr = br * wr - bi * wi;
                double ti = br * wi + bi * wr;
                double ar = work_real[start + j];
                double ai = work_imag[start + j];

                work_real[start + j] = ar + tr;
                work_imag[start + j] = ai + ti;
                work_real[start + j + half] = ar - tr;
                work_imag[start + j + half] = ai - ti;
            }
        }
    }
    memcpy(real, work_real, points * sizeof(double));
    memcpy(imag, work_imag, points * sizeof(double));
}

static void float_core(const double *input, int points, double *yr, double *yi)
{
    const int16_t *cosine = points == 128 ? tab_xcos1 : tab_xcos2;
    const int16_t *sine = points == 128 ? tab_xsin1 : tab_xsin2;
    double zr[128];
    double zi[128];
    int k;
    int top = 2 * points - 1;
    double scale = points == 128 ? 4096.0 : 2048.0;

    for (k = 0; k < points; k++) {
        double c = table_value(cosine, k, -cos(2 * M_PI * (8 * k + 1) / scale));
        double s = table_value(sine, k, -sin(2 * M_PI * (8 * k + 1) / scale));

        zr[k] = input[top - 2 * k] * c - input[2 * k] * s;
        zi[k] = input[2 * k] * c + input[top - 2 * k] * s;
    }
    float_fft(zr, zi, points);
    for (k = 0; k < points; k++) {
        double c = table_value(cosine, k, -cos(2 * M_PI * (8 * k + 1) / scale));
        double s = table_value(sine, k, -sin(2 * M_PI * (8 * k + 1) / scale));

        yr[k] = zr[k] * c - zi[k] * s;
        yi[k] = zi[k] * c + zr[k] * s;
    }
}

static void float_block(const double *coef, int short_block, double *x)
{
    double yr[128];
    double yi[128];
    int n;

    if (!short_block) {
        float_core(coef, 128, yr, yi);
        for (n = 0; n < 64; n++) {
            x[2 * n] = -yi[64 + n] * window_value(2 * n);
            x[2 * n + 1] = yr[63 - n] * window_value(2 * n + 1);
            x[128 + 2 * n] = -yr[n] * window_value(128 + 2 * n);
            x[128 + 2 * n + 1] = yi[127 - n] * window_value(128 + 2 * n + 1);
            x[256 + 2 * n] = -yr[64 + n] * window_value(255 - 2 * n);
            x[256 + 2 * n + 1] = yi[63 - n] * window_value(254 - 2 * n);
            x[384 + 2 * n] = yi[n] * window_value(127 - 2 * n);
            x[384 + 2 * n + 1] = -yr[127 - n] * window_value(126 - 2 * n);
        }
    } else {
        double first[128];
        double second[128];
        double yr2[64];
        double yi2[64];

        for (n = 0; n < 128; n++) {
            first[n] = coef[2 * n];
            second[n] = coef[2 * n + 1];
        }
        float_core(first, 64, yr, yi);
        float_core(second, 64, yr2, yi2);
        for (n = 0; n < 64; n++) {
            x[2 * n] = -yi[n] * window_value(2 * n);
            x[2 * n + 1] = yr[63 - n] * window_value(2 * n + 1);
            x[128 + 2 * n] = -yr[n] * window_value(128 + 2 * n);
            x[128 + 2 * n + 1] = yi[63 - n] * window_value(128 + 2 * n + 1);
            x[256 + 2 * n] = -yr2[n] * window_value(255 - 2 * n);
            x[256 + 2 * n + 1] = yi2[63 - n] * window_value(254 - 2 * n);
            x[384 + 2 * n] = yi2[n] * window_value(127 - 2 * n);
            x[384 + 2 * n + 1] = -yr2[63 - n] * window_value(126 - 2 * n);
        }
    }
}

/* Compare the fixed-point transform with the double one on random spectra */
static void test_transform(int short_block, double level, int use_tables, double limit)
{
    int trial;
    double worst = 0;
    double sum = 0;
    long count = 0;
    char what[128];

    quantized = use_tables;
    for (trial = 0; trial < 50; trial++) {
        int32_t coef[256];
        double real_coef[256];
        int32_t x[512];
        int32_t yr[128];
        int32_t yi[128];
        double reference[512];
        int n;

        for (n = 0; n < 256; n++) {
            double value = gaussian() * level * 8388608.0 * (n < 200 ? 1.0 : 0.1);

            coef[n] = sat24((int64_t)lround(value));
            real_coef[n] = coef[n];
        }
        imdct_block(coef, short_block, x, yr, yi);
        float_block(real_coef, short_block, reference);
        for (n = 0; n < 512; n++) {
            double difference = fabs(x[n] - reference[n]);

            if (difference > worst)
                worst = difference;
            sum += difference * difference;
            count++;
        }
    }
    snprintf(what, sizeof(what), "%s, %s tables, level 1/%.0f: max %.1f, rms %.2f LSB", short_block ? "short" : "long",
        use_tables ? "Q15" : "exact", 1 / level, worst, sqrt(sum / count));
    check(worst <= limit && sqrt(sum / count) <= limit / 6, what);
}

/* The long transform must be the A/52 IMDCT up to one constant factor */
static void test_imdct_shape(void)
{
    double coef[256];
    double x[512];
    double direct[512];
    double dot = 0;
    double norm = 0;
    double residual = 0;
    double energy = 0;
    double factor;
    int n;
    int k;
    char what[128];

    for (k = 0; k < 256; k++)
        coef[k] = gaussian();
    quantized = 0;
    float_block(coef, 0, x);
    for (n = 0; n < 512; n++) {
        double window = n < 256 ? window_value(n) : window_value(511 - n);
        double sum = 0;

        for (k = 0; k < 256; k++)
            sum += coef[k] * cos(2 * M_PI / 2048.0 * (2 * n + 1 + 256) * (2 * k + 1));
        direct[n] = window * sum;
        dot += direct[n] * x[n];
        norm += direct[n] * direct[n];
    }
    factor = dot / norm;
    for (n = 0; n < 512; n++) {
        residual += (x[n] - factor * direct[n]) * (x[n] - factor * direct[n]);
        energy += x[n] * x[n];
    }
    snprintf(what, sizeof(what), "long steps match the direct IMDCT (factor %.4f, error %.1e)", factor,
        sqrt(residual / energy));
    check(sqrt(residual / energy) < 1e-3, what);
}

/* A steady sine through six long blocks: equal energy in every block after the first */
static void test_sine(void)
{
    int32_t coef[256];
    int32_t delay[256];
    int32_t x[512];
    int32_t yr[128];
    int32_t yi[128];
    double energy[6];
    double lowest = 1e300;
    double highest = 0;
    int block;
    int n;
    char what[160];

    memset(coef, 0, sizeof(coef));
    memset(delay, 0, sizeof(delay));
    coef[40] = 1 << 18;
    for (block = 0; block < 6; block++) {
        int32_t pcm;

        coef[40] = 1 << 18;
        imdct_block(coef, 0, x, yr, yi);
        energy[block] = 0;
        for (n = 0; n < 256; n++) {
            pcm = sat24(2 * ((int64_t)x[n] + delay[n]));
            energy[block] += (double)pcm * pcm;
            delay[n] = x[256 + n];
        }
        if (block > 0 && energy[block] < lowest)
            lowest = energy[block];
        if (block > 0 && energy[block] > highest)
            highest = energy[block];
    }
    snprintf(what, sizeof(what), "sine energy per block, blocks 1-5 within %.2f%% (ratio %.1f)",
        100.0 * (highest - lowest) / highest, highest / ((double)(1 << 18) * (1 << 18)));
    check((highest - lowest) / highest < 0.01 && fabs(highest / ((double)(1 << 18) * (1 << 18)) - 512) < 5, what);
}

/* Operators against the specification's examples */
static void test_operators(void)
{
    check(op_mul(8388607, 32767) == 8388351, "mul of full scale by 32767");
    check(op_mul(-8388608, -32768) == 8388607, "mul saturates");
    check(op_mul(1, 16384) == 1 && op_mul(-1, 16384) == 0, "mul rounds half up");
    check(op_shr(-1, 3) == -1 && op_shr(-8, 3) == -1, "shr rounds toward minus infinity");
    check(op_add(8388607, 1) == 8388607 && op_sub(-8388608, 1) == -8388608, "add and sub saturate");
    check(crc16_update(0, (const uint8_t *)"123456789", 9) == 0xfee8, "CRC-16 0x8005 check value");
}

int main(void)
{
    test_operators();
    test_imdct_shape();
    test_transform(0, 1.0 / 64, 1, 40);
    test_transform(0, 1.0 / 512, 1, 40);
    test_transform(1, 1.0 / 64, 1, 40);
    test_transform(1, 1.0 / 512, 1, 40);
    test_transform(0, 1.0 / 64, 0, 1200);
    test_transform(1, 1.0 / 64, 0, 1200);
    test_sine();
    printf("selftest: %s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
