/* ============================================================================
 * sfu_check.c : accuracy proof, test vectors and configuration packets
 * ============================================================================ */
#include "sfu_model.h"

#include <math.h>
#include <omp.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define DEFAULT_NAN 0x7FC00000u

static const char *function_names[5] = { "rcp", "rsq", "log2", "exp2", "sin" };

/* ----------------------------------------------------------------------------
 * Reference results
 * ------------------------------------------------------------------------- */
static uint32_t bits_of_float(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

static float as_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return value;
}

static double exact_value(int func, float x)
{
    double v = x;
    switch (func) {
    case 0: return 1.0 / v;
    case 1: return 1.0 / sqrt(v);
    case 2: return log2(v);
    case 3: return exp2(v);
    default: {
        if (isinf(v) || isnan(v))
            return NAN;
        double turns = v - nearbyint(v);
        return sin(2.0 * M_PI * turns);
    }
    }
}

/* error of result against the exact value; -1 marks a wrong special result */
static double error_of(int func, uint32_t operand, uint32_t result, int *zero_rule)
{
    float x = as_float(operand);
    double exact = exact_value(func, x);
    float r = as_float(result);

    *zero_rule = 0;
    if (isnan(exact) || isnan(x))
        return result == DEFAULT_NAN ? 0.0 : -1.0;
    if (isnan(r))
        return -1.0;

    /* results that must be exact: infinities, zeros and the quarter turns of SIN */
    if (isinf(exact))
        return result == (exact > 0 ? 0x7F800000u : 0xFF800000u) ? 0.0 : -1.0;
    if (fabs(exact) >= ldexp(1.0, 128))
        return result == (exact > 0 ? 0x7F800000u : 0xFF800000u) ? 0.0 : -1.0;
    if (func == 4) {
        double turns = (double)x - nearbyint((double)x);
        double quarters = 4.0 * turns;
        if (quarters == nearbyint(quarters)) {
            int q = (int)nearbyint(quarters);
            uint32_t want = (q == 1 || q == -3) ? 0x3F800000u : (q == -1 || q == 3) ? 0xBF800000u : 0;
            if (x == 0.0f)
                want = operand;
            *zero_rule = 1;
            return result == want ? 0.0 : -1.0;
        }
    }
    if (exact == 0.0) {
        *zero_rule = 1;
        return result == (signbit(exact) && func != 2 && func != 3 ? 0x80000000u : 0) ? 0.0 : -1.0;
    }

    double got = isinf(r) ? copysign(ldexp(1.0, 128), r) : (double)r;
    if (func == 4) {
        if (isinf(r))
            return -1.0;
        return fabs(got - exact) * ldexp(1.0, 22);
    }
    int exponent = ilogb(exact);
    if (exponent < -126)
        exponent = -126;
    double ulp = ldexp(1.0, exponent - 23);
    return fabs(got - exact) / ulp;
}

/* Results that the datapath document lists as exact */
static long long exact_failures(const sfu_tables *tables)
{
    long long failures = 0;
    for (int k = -149; k <= 127; k++) {
        float power = ldexpf(1.0f, k);
        uint32_t bits = bits_of_float(power);
        /* RCP of a power of two, including subnormal results and overflow */
        double inverse = ldexp(1.0, -k);
        uint32_t want = inverse >= ldexp(1.0, 128) ? 0x7F800000u : bits_of_float((float)inverse);
        failures += sfu_evaluate(tables, 0, bits, 0, NULL) != want;
        failures += sfu_evaluate(tables, 0, bits | 0x80000000u, 0, NULL) != (want | 0x80000000u);
        /* RSQ of an even power of two */
        if ((k & 1) == 0)
            failures += sfu_evaluate(tables, 1, bits, 0, NULL) != bits_of_float(ldexpf(1.0f, -k / 2));
        /* LOG2 of a power of two */
        failures += sfu_evaluate(tables, 2, bits, 0, NULL) != bits_of_float((float)k);
        /* EXP2 of an integer */
        failures += sfu_evaluate(tables, 3, bits_of_float((float)k), 0, NULL) != bits;
    }
    failures += sfu_evaluate(tables, 3, bits_of_float(-150.0f), 0, NULL) != 0;
    failures += sfu_evaluate(tables, 3, bits_of_float(128.0f), 0, NULL) != 0x7F800000u;
    return failures;
}

static double target_of(int func)
{
    static const double targets[5] = { 1.0, 1.0, 2.0, 2.0, 1.0 };
    return targets[func];
}

/* ----------------------------------------------------------------------------
 * Exhaustive accuracy proof
 * ------------------------------------------------------------------------- */
static int accuracy(const sfu_tables *tables, int threads, int only)
{
    int failed = 0;

    omp_set_num_threads(threads);
    printf("function  worst error        at operand  over target  special errors\n");
    for (int func = 0; func < 5; func++) {
        if (only >= 0 && func != only)
            continue;
        double worst = 0.0;
        uint32_t worst_operand = 0;
        long long over = 0, special = 0;
        #pragma omp parallel
        {
            double local_worst = 0.0;
            uint32_t local_operand = 0;
            long long local_over = 0, local_special = 0;
            #pragma omp for schedule(dynamic, 65536)
            for (long long i = 0; i < (1ll << 32); i++) {
                uint32_t operand = (uint32_t)i;
                uint32_t result = sfu_evaluate(tables, func, operand, 0, NULL);
                int zero_rule;
                double error = error_of(func, operand, result, &zero_rule);
                if (error < 0) {
                    local_special++;
                    continue;
                }
                if (error > target_of(func))
                    local_over++;
                if (error > local_worst) {
                    local_worst = error;
                    local_operand = operand;
                }
            }
            #pragma omp critical
            {
                if (local_worst > worst || (local_worst == worst && local_operand < worst_operand)) {
                    worst = local_worst;
                    worst_operand = local_operand;
                }
                over += local_over;
                special += local_special;
            }
        }
        const char *unit = func == 4 ? "x 2^-22" : "ulp    ";
        printf("%-8s  %8.4f %s  0x%08X  %11lld  %14lld\n", function_names[func], worst, unit,
               worst_operand, over, special);
        fflush(stdout);
        if (over || special)
            failed = 1;
    }
    return failed;
}

/* Flush mode: subnormal operands act as zeros, tiny results become zeros */
static int flush_check(const sfu_tables *tables, int threads)
{
    long long bad = 0;

    omp_set_num_threads(threads);
    for (int func = 0; func < 5; func++) {
        long long local_bad_total = 0;
        #pragma omp parallel for schedule(dynamic, 65536) reduction(+:local_bad_total)
        for (long long i = 0; i < (1ll << 32); i++) {
            uint32_t operand = (uint32_t)i;
            uint32_t flushed = sfu_evaluate(tables, func, operand, 1, NULL);
            uint32_t exponent = (operand >> 23) & 0xFF;
            if (exponent == 0 && (operand & 0x7FFFFF)) {
                uint32_t zero = operand & 0x80000000u;
                if (flushed != sfu_evaluate(tables, func, zero, 1, NULL))
                    local_bad_total++;
                continue;
            }
            uint32_t normal = sfu_evaluate(tables, func, operand, 0, NULL);
            if (flushed == normal)
                continue;
            if ((normal & 0x7FFFFFFFu) <= 0x00800000u && flushed == (normal & 0x80000000u))
                continue;
            local_bad_total++;
        }
        printf("flush     %-4s  mismatches %lld\n", function_names[func], local_bad_total);
        bad += local_bad_total;
    }
    return bad != 0;
}

/* ----------------------------------------------------------------------------
 * Test vectors
 * ------------------------------------------------------------------------- */
static uint64_t random_state = 0x9E3779B97F4A7C15ull;

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static uint32_t bits_of(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

typedef struct {
    uint32_t *operand;
    int count;
    int size;
} operand_list;

static void add(operand_list *list, uint32_t operand)
{
    for (int i = 0; i < list->count; i++)
        if (list->operand[i] == operand)
            return;
    if (list->count == list->size) {
        list->size = list->size ? 2 * list->size : 1024;
        list->operand = realloc(list->operand, list->size * sizeof *list->operand);
    }
    list->operand[list->count++] = operand;
}

static void add_around(operand_list *list, uint32_t operand, int spread)
{
    for (int d = -spread; d <= spread; d++)
        add(list, operand + (uint32_t)d);
}

static void common_operands(operand_list *list)
{
    static const uint32_t specials[] = {
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF, 0x7FC12345, 0x00000001, 0x80000001,
        0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80400000, 0x00000100, 0x00800000,
        0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x40000000,
        0xC0000000, 0x3F000000, 0xBF000000, 0x40400000, 0x3E800000, 0x41200000,
    };
    for (unsigned i = 0; i < sizeof specials / sizeof specials[0]; i++)
        add(list, specials[i]);
    for (int e = 1; e < 255; e += 9) {
        add(list, (uint32_t)e << 23);
        add(list, (uint32_t)e << 23 | 0x7FFFFF);
    }
}

static void function_operands(int func, operand_list *list, int flush)
{
    common_operands(list);
    if (flush) {
        for (int i = 0; i < 120; i++) {
            uint32_t r = next_random();
            add(list, (r & 0x807FFFFFu) | (i & 1 ? 0 : 1));
        }
    }

    /* segment edges of every table index */
    for (int index = 0; index < 64; index++) {
        uint32_t edge = (uint32_t)index << 17;
        add_around(list, 0x3F800000u | edge, 1);
        add_around(list, (func == 1 ? 0x40000000u : 0x3F000000u) | edge, 1);
    }

    switch (func) {
    case 0:
        add_around(list, 0x7E800000u, 2);          /* 2^126: result near the normal edge */
        add_around(list, 0x7F000000u, 2);          /* 2^127: subnormal result */
        add_around(list, 0x00200000u, 2);          /* 2^-128: overflow edge */
        add_around(list, 0x00400000u, 2);
        add_around(list, 0x7F7FFFFFu, 2);
        for (int i = 0; i < 60; i++)
            add(list, 0x7E800000u + (next_random() & 0x00FFFFFFu));
        break;
    case 1:
        add(list, 0x3F83FFF5u);
        add(list, 0x3F82603Du);
        add_around(list, 0x3F800000u, 3);
        add_around(list, 0x40800000u, 3);
        add(list, 0x00000001u);
        add(list, 0x7F7FFFFFu);
        add(list, 0xBF800000u);
        add(list, 0x80000001u);
        break;
    case 2:
        add(list, 0x3F828F5Cu);
        add(list, 0x3F847AE1u);
        add_around(list, 0x3F700000u, 3);          /* 0.9375, lower band edge */
        add_around(list, 0x3F880000u, 3);          /* 1.0625, upper band edge */
        add_around(list, 0x3F800000u, 3);
        add_around(list, 0x3F7FFFFFu, 2);
        for (int i = 0; i < 300; i++) {
            float x = 0.98f + 0.09f * (float)(next_random() & 0xFFFF) / 65536.0f;
            add(list, bits_of(x));
        }
        for (int e = 1; e < 255; e += 17)
            add(list, (uint32_t)e << 23);
        break;
    case 3:
        add_around(list, bits_of(128.0f), 2);
        add_around(list, bits_of(-126.0f), 2);
        add_around(list, bits_of(-149.0f), 2);
        add_around(list, bits_of(-150.0f), 2);
        add_around(list, bits_of(-151.0f), 1);
        add_around(list, bits_of(256.0f), 1);
        add_around(list, bits_of(-256.0f), 1);
        add_around(list, bits_of(1.0f), 1);
        add_around(list, bits_of(-1.0f), 1);
        for (int k = -20; k <= 20; k++) {
            add(list, bits_of((float)k));
            add(list, bits_of((float)k + 0.5f));
        }
        for (int i = 0; i < 200; i++)
            add(list, bits_of(-150.0f + 24.0f * (float)(next_random() & 0xFFFF) / 65536.0f));
        break;
    case 4:
        for (int k = -8; k <= 8; k++) {
            add(list, bits_of(0.25f * (float)k));
            add_around(list, bits_of(0.25f * (float)k + 0.125f), 1);
        }
        add_around(list, bits_of(0.25f), 2);
        add_around(list, bits_of(8388608.0f), 2);
        add(list, bits_of(8388607.5f));
        add(list, bits_of(4194303.75f));
        add(list, bits_of(1e-9f));
        add(list, bits_of(-1e-9f));
        add(list, bits_of(1e20f));
        break;
    }

    for (int i = 0; i < 1200; i++)
        add(list, next_random());
    for (int i = 0; i < 1200; i++) {
        /* operands of moderate size, both signs */
        uint32_t r = next_random();
        uint32_t exponent = 96 + (r >> 24) % 64;
        add(list, (r & 0x80000000u) | exponent << 23 | (next_random() & 0x7FFFFF));
    }
}

/* A short set for a table image other than the fitted one: the special
 * ranges, the LOG2 near-one band, [2^-27, 2^-26) for EXP2 and SIN, and
 * random operands. */
static void image_operands(int func, operand_list *list)
{
    common_operands(list);

    for (int index = 0; index < 64; index += 4) {
        uint32_t edge = (uint32_t)index << 17;
        add(list, 0x3F800000u | edge);
        add(list, (func == 1 ? 0x40000000u : 0x3F000000u) | edge);
    }

    switch (func) {
    case 0:
        add_around(list, 0x7E800000u, 2);
        add_around(list, 0x7F000000u, 2);
        add_around(list, 0x00200000u, 2);
        add_around(list, 0x7F7FFFFFu, 2);
        break;
    case 1:
        add(list, 0x3F83FFF5u);
        add(list, 0x3F82603Du);
        add_around(list, 0x3F800000u, 3);
        add_around(list, 0x40800000u, 3);
        break;
    case 2:
        add(list, 0x3F700020u);
        add(list, 0x3F77FE7Au);
        /* zero offset in a near-one word, |d| a power of two */
        add(list, 0x3F820000u);
        add(list, 0x3F7C0000u);
        add_around(list, 0x3F700000u, 3);
        add_around(list, 0x3F880000u, 3);
        add_around(list, 0x3F800000u, 3);
        add_around(list, 0x3F7FFFFFu, 2);
        /* leading one of |x - 1| at every position, bits below it zeros, ones and random */
        for (int position = 0; position < 20; position++) {
            uint32_t distance = 1u << position;
            uint32_t below = distance - 1;
            uint32_t patterns[3] = { distance, distance | below, distance | (next_random() & below) };
            for (int p = 0; p < 3; p++) {
                if (position < 19)
                    add(list, 0x3F800000u | patterns[p]);
                add(list, 0x3F800000u - patterns[p]);
            }
        }
        for (int i = 0; i < 40; i++) {
            uint32_t r = next_random();
            add(list, r & 1 ? 0x3F800000u | (r >> 13) : 0x3F700000u | (r >> 12));
        }
        break;
    case 3:
    case 4:
        if (func == 3) {
            add_around(list, bits_of(128.0f), 2);
            add_around(list, bits_of(-126.0f), 2);
            add_around(list, bits_of(-149.0f), 2);
            add_around(list, bits_of(-150.0f), 2);
            for (int k = -8; k <= 8; k++) {
                add(list, bits_of((float)k));
                add(list, bits_of((float)k + 0.5f));
            }
        } else {
            for (int k = -8; k <= 8; k++) {
                add(list, bits_of(0.25f * (float)k));
                add(list, bits_of(0.25f * (float)k + 0.125f));
            }
            add_around(list, bits_of(8388608.0f), 2);
            add(list, bits_of(8388607.5f));
        }
        /* [2^-27, 2^-26): the whole significand lies below the fixed-point window */
        add(list, 0x32040004u);
        add(list, 0xB2040004u);
        add(list, 0x32000000u);
        add(list, 0xB2000000u);
        add(list, 0x327FFFFFu);
        add(list, 0xB27FFFFFu);
        for (int i = 0; i < 24; i++)
            add(list, 0x32000000u | (next_random() & 0x807FFFFFu));
        for (int e = 96; e < 104; e++) {
            add(list, (uint32_t)e << 23 | (next_random() & 0x7FFFFF));
            add(list, 0x80000000u | (uint32_t)e << 23 | (next_random() & 0x7FFFFF));
        }
        break;
    }

    for (int i = 0; i < 120; i++)
        add(list, next_random());
    for (int i = 0; i < 80; i++) {
        uint32_t r = next_random();
        uint32_t exponent = 96 + (r >> 24) % 64;
        add(list, (r & 0x80000000u) | exponent << 23 | (next_random() & 0x7FFFFF));
    }
}

/* Short sets with flush clear, for a table image named name. The lane
 * normalizes the near-one product on the assumption that its leading one
 * is at bit 48 or 47, which holds for G = P[30:3] in [2^27, 2^28) only. A
 * band operand whose G lies outside is left out, because there the lane
 * and this model part. */
static int write_image_vectors(const sfu_tables *tables, const char *directory, const char *name)
{
    for (int func = 0; func < 5; func++) {
        char path[1024];
        operand_list list = { 0 };
        int left_out = 0;
        random_state = 0x9E3779B97F4A7C15ull + 7919ull * func + 104729ull;
        image_operands(func, &list);
        snprintf(path, sizeof path, "%s/vectors_%s_%s.hex", directory, name, function_names[func]);
        FILE *file = fopen(path, "w");
        if (!file)
            return 1;
        fprintf(file, "// %s vectors on the %s table image: operand result, generated by model/sfu_check (vectors)\n",
                function_names[func], name);
        for (int i = 0; i < list.count; i++) {
            sfu_trace trace;
            uint32_t result = sfu_evaluate(tables, func, list.operand[i], 0, &trace);
            if (trace.band && (trace.poly < (1ll << 30) || trace.poly >= (1ll << 31))) {
                left_out++;
                continue;
            }
            fprintf(file, "%08X %08X\n", list.operand[i], result);
        }
        fclose(file);
        free(list.operand);
        if (left_out)
            printf("%s on the %s image: %d near-one operands left out, G outside [2^27, 2^28)\n",
                   function_names[func], name, left_out);
    }
    return 0;
}

static int write_vectors(const sfu_tables *tables, const char *directory)
{
    for (int flush = 0; flush < 2; flush++) {
        for (int func = 0; func < 5; func++) {
            char path[1024];
            operand_list list = { 0 };
            random_state = 0x9E3779B97F4A7C15ull + 7919ull * func + flush;
            function_operands(func, &list, flush);
            if (flush) {
                /* keep the flush files short: edges and subnormals */
                operand_list short_list = { 0 };
                for (int i = 0; i < list.count; i++) {
                    uint32_t operand = list.operand[i];
                    uint32_t normal = sfu_evaluate(tables, func, operand, 0, NULL);
                    int subnormal_in = ((operand >> 23) & 0xFF) == 0;
                    int subnormal_out = ((normal >> 23) & 0xFF) == 0;
                    if (subnormal_in || subnormal_out || i % 8 == 0)
                        add(&short_list, operand);
                }
                free(list.operand);
                list = short_list;
            }
            snprintf(path, sizeof path, "%s/vectors_%s%s.hex", directory, function_names[func],
                     flush ? "_ftz" : "");
            FILE *file = fopen(path, "w");
            if (!file)
                return 1;
            fprintf(file, "// %s%s vectors: operand result, generated by model/sfu_check (vectors)\n",
                    function_names[func], flush ? " flush-to-zero" : "");
            for (int i = 0; i < list.count; i++)
                fprintf(file, "%08X %08X\n", list.operand[i],
                        sfu_evaluate(tables, func, list.operand[i], flush, NULL));
            fclose(file);
            free(list.operand);
        }
    }
    return 0;
}

/* ----------------------------------------------------------------------------
 * Configuration packets: both tables, then the mode register
 * ------------------------------------------------------------------------- */
/* Broadcast writes, or with per_lane each word to lanes 0 to 5 in turn */
static int write_packets(const sfu_tables *tables, const char *path, int per_lane)
{
    FILE *file = fopen(path, "w");
    if (!file)
        return 1;
    fprintf(file, "// table and mode packets, 48 bits each,%s generated by model/sfu_check (packets)\n",
            per_lane ? " tables written lane by lane," : "");
    for (int table = 0; table < 2; table++) {
        for (int address = 0; address < 256; address++) {
            uint64_t word = tables->word[table][address];
            for (int lane = 0; lane < (per_lane ? 6 : 1); lane++) {
                uint64_t target = per_lane ? (uint64_t)lane << 42 : 1ull << 45;
                for (int half = 0; half < 2; half++) {
                    uint64_t packet = 1ull << 46 | target | (uint64_t)table << 41 |
                                      (uint64_t)half << 40 | (uint64_t)address << 32 |
                                      ((word >> (32 * half)) & 0xFFFFFFFFull);
                    fprintf(file, "%012llX\n", (unsigned long long)packet);
                }
            }
        }
    }
    fprintf(file, "%012llX\n", (unsigned long long)(2ull << 46));
    fclose(file);
    return 0;
}

/* ----------------------------------------------------------------------------
 * Table images other than the fitted one
 * ------------------------------------------------------------------------- */
/* All zeros, or pseudo-random words from a fixed seed. In the random image
 * the near-one words take C0 in [1.25, 1.5) * 2^27, which keeps G in
 * [2^27, 2^28) for every argument, and C0 ends in binary 01000. At a zero
 * offset and a power-of-two |d| the product is then a tie between two
 * results, so a single wrong product bit changes the rounding. */
static int write_image(const char *kind, const char *map, const char *path_a, const char *path_b)
{
    static sfu_tables layout;
    const char *paths[2] = { path_a, path_b };
    int zero = strcmp(kind, "zero") == 0;
    uint64_t words[2][256];

    if (!zero && strcmp(kind, "random") != 0) {
        fprintf(stderr, "error: unknown table image %s\n", kind);
        return 2;
    }
    if (sfu_load_word_map(&layout, map)) {
        fprintf(stderr, "error: cannot read word map %s\n", map);
        return 2;
    }
    random_state = 0xD1B54A32D192ED03ull;
    for (int table = 0; table < 2; table++)
        for (int address = 0; address < 256; address++)
            words[table][address] = zero ? 0 : (uint64_t)next_random() << 32 | next_random();
    for (int index = 0; index < 8 && !zero; index++) {
        int table = layout.table[TABLE_NEAR_ONE][index];
        int address = layout.base[TABLE_NEAR_ONE][index];
        uint64_t c0 = 5ull << 25 | (words[table][address] >> 36 & 0x1FFFFE0ull) | 0x08;
        words[table][address] = c0 << 36 | (words[table][address] & 0xFFFFFFFFFull);
    }

    for (int table = 0; table < 2; table++) {
        FILE *file = fopen(paths[table], "w");
        if (!file)
            return 1;
        fprintf(file, "// table %c image, %s, generated by model/sfu_check (image)\n", 'A' + table,
                zero ? "all zeros" : "pseudo-random words");
        for (int address = 0; address < 256; address++)
            fprintf(file, "%016llx\n", (unsigned long long)words[table][address]);
        fclose(file);
    }
    return 0;
}

/* ----------------------------------------------------------------------------
 * Command line
 * ------------------------------------------------------------------------- */
static int load(sfu_tables *tables, const char *map, const char *table_a, const char *table_b)
{
    if (sfu_load_word_map(tables, map)) {
        fprintf(stderr, "error: cannot read word map %s\n", map);
        return 1;
    }
    if (sfu_load_table(tables, 0, table_a) || sfu_load_table(tables, 1, table_b)) {
        fprintf(stderr, "error: cannot read table images\n");
        return 1;
    }
    return 0;
}

int main(int argc, char **argv)
{
    static sfu_tables tables;

    if (argc == 6 && strcmp(argv[1], "image") == 0)
        return write_image(argv[2], argv[3], argv[4], argv[5]);
    if (argc < 6) {
        fprintf(stderr, "usage: %s accuracy|flush|vectors|packets|eval MAP TABLE_A TABLE_B ARG...\n"
                        "       %s image zero|random MAP TABLE_A TABLE_B\n", argv[0], argv[0]);
        return 2;
    }
    if (load(&tables, argv[2], argv[3], argv[4]))
        return 2;

    if (strcmp(argv[1], "accuracy") == 0) {
        int only = argc > 6 ? atoi(argv[6]) : -1;
        int failed = accuracy(&tables, atoi(argv[5]), only);
        long long inexact = exact_failures(&tables);
        printf("exact results: %lld wrong\n", inexact);
        failed |= inexact != 0;
        printf(failed ? "ACCURACY FAIL\n" : "ACCURACY PASS\n");
        return failed;
    }
    if (strcmp(argv[1], "flush") == 0) {
        int failed = flush_check(&tables, atoi(argv[5]));
        printf(failed ? "FLUSH FAIL\n" : "FLUSH PASS\n");
        return failed;
    }
    if (strcmp(argv[1], "vectors") == 0 && argc > 6)
        return write_image_vectors(&tables, argv[5], argv[6]);
    if (strcmp(argv[1], "vectors") == 0)
        return write_vectors(&tables, argv[5]);
    if (strcmp(argv[1], "packets") == 0) {
        if (argc > 6 && strcmp(argv[6], "lanes") != 0) {
            fprintf(stderr, "error: unknown packet order %s\n", argv[6]);
            return 2;
        }
        return write_packets(&tables, argv[5], argc > 6);
    }
    if (strcmp(argv[1], "eval") == 0 && argc > 7) {
        int func = atoi(argv[5]);
        uint32_t operand = (uint32_t)strtoul(argv[6], NULL, 16);
        int flush = atoi(argv[7]);
        sfu_trace trace;
        uint32_t result = sfu_evaluate(&tables, func, operand, flush, &trace);
        int zero_rule;
        double error = error_of(func, operand, result, &zero_rule);
        printf("%08X -> %08X  error %.4f  table %c address %d offset %lld square %lld poly %lld band %d\n",
               operand, result, error, 'A' + trace.table, trace.address, (long long)trace.offset,
               (long long)trace.square, (long long)trace.poly, trace.band);
        return 0;
    }
    fprintf(stderr, "error: unknown command %s\n", argv[1]);
    return 2;
}
