/* ============================================================================
 * sfu_model.c : bit-exact model of one evaluator lane
 * ============================================================================ */
#include "sfu_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define DEFAULT_NAN 0x7FC00000u

/* ----------------------------------------------------------------------------
 * Datapath constants
 * ------------------------------------------------------------------------- */
#define TREE_DROP 15
#define NEAR_ONE_DROP 3

static const int unit_of[TABLE_FUNCTIONS] = { 23, 23, 23, 23, 24, 24, 24 };

/* ----------------------------------------------------------------------------
 * Word map and table images
 * ------------------------------------------------------------------------- */
static int function_index(const char *name)
{
    static const char *names[TABLE_FUNCTIONS] = {
        "rcp", "rsq_even", "rsq_odd", "log2", "exp2", "sin", "near_one"
    };
    for (int i = 0; i < TABLE_FUNCTIONS; i++)
        if (strcmp(name, names[i]) == 0)
            return i;
    return -1;
}

int sfu_load_word_map(sfu_tables *tables, const char *path)
{
    FILE *file = fopen(path, "r");
    char line[256];
    int seen = 0;

    if (!file)
        return -1;
    memset(tables->table, -1, sizeof tables->table);
    while (fgets(line, sizeof line, file)) {
        char name[32], table;
        int first, last, width, base;
        char *hash = strchr(line, '#');
        if (hash)
            *hash = 0;
        if (sscanf(line, "%31s %d %d %d %c %d", name, &first, &last, &width, &table, &base) != 6)
            continue;
        int function = function_index(name);
        if (function < 0)
            return -1;
        int words = function == TABLE_NEAR_ONE ? 1 : 1 << (width - 4);
        for (int index = first; index <= last; index++) {
            tables->table[function][index] = table == 'B';
            tables->base[function][index] = base + (index - first) * words;
            tables->width[function][index] = width;
            seen++;
        }
    }
    fclose(file);
    return seen == 6 * 16 + 8 ? 0 : -1;
}

int sfu_load_table(sfu_tables *tables, int table, const char *path)
{
    FILE *file = fopen(path, "r");
    char line[256];
    int count = 0;

    if (!file)
        return -1;
    while (fgets(line, sizeof line, file) && count < 256) {
        unsigned long long word;
        if (line[0] == '#' || line[0] == '/')
            continue;
        if (sscanf(line, "%llx", &word) != 1)
            continue;
        tables->word[table][count++] = word;
    }
    fclose(file);
    return count == 256 ? 0 : -1;
}

/* ----------------------------------------------------------------------------
 * Polynomial: C0 + C1*x + C2*x^2 on the shared tree
 * ------------------------------------------------------------------------- */
static int64_t floor_shift(int64_t value, int bits)
{
    return value >= 0 ? value >> bits : -((-value + (1ll << bits) - 1) >> bits);
}

static int64_t sign_extend(uint64_t value, int bits)
{
    uint64_t sign = 1ull << (bits - 1);
    value &= (1ull << bits) - 1;
    return (int64_t)(value ^ sign) - (int64_t)sign;
}

static int64_t polynomial(const sfu_tables *tables, int function, uint32_t argument, sfu_trace *trace)
{
    int unit = unit_of[function];
    int index, width, table, address;

    if (function == TABLE_NEAR_ONE) {
        index = argument >> 18;
        width = 6;
        address = tables->base[function][index];
    } else {
        index = argument >> (unit - 4);
        width = tables->width[function][index];
        int local = (argument >> (unit - width)) & ((1 << (width - 4)) - 1);
        address = tables->base[function][index] | local;
    }
    table = tables->table[function][index];

    uint64_t word = tables->word[table][address];
    int64_t c0 = (int64_t)(word >> 36);
    int64_t c1 = sign_extend(word >> 14, 22);
    int64_t c2 = sign_extend(word, 14);

    int64_t half = 1ll << (unit - width);
    int64_t offset = (int64_t)(argument & (2 * half - 1)) - half;
    int64_t square = (offset * offset) >> (16 + 2 * (unit - 23));

    /* tree in units of 2^-44 of P */
    int64_t tree = c1 * offset * (1ll << (24 - unit)) + c2 * square * 8;
    tree += c0 * (1ll << (function == TABLE_LOG2 ? 16 : 18));
    if (function == TABLE_LOG2)
        tree += (int64_t)argument * (1ll << 23);
    int64_t poly = floor_shift(tree, TREE_DROP);

    if (trace) {
        trace->table_function = function;
        trace->table = table;
        trace->address = address;
        trace->offset = offset;
        trace->square = square;
        trace->poly = poly;
    }
    return poly;
}

/* ----------------------------------------------------------------------------
 * Normalize, round to nearest even, denormalize, pack
 * ------------------------------------------------------------------------- */
static int leading_one(uint64_t value)
{
    return 63 - __builtin_clzll(value);
}

/* mantissa holds 24 bits with its leading one, biased may be out of range */
static uint32_t finish(int sign, uint32_t mantissa, uint32_t guard, uint32_t sticky, int biased, int flush)
{
    uint32_t field;

    if (biased <= 0) {
        if (flush)
            return (uint32_t)sign << 31;
        int shift = 1 - biased;
        if (shift > 25)
            shift = 25;
        sticky |= guard;
        guard = (mantissa >> (shift - 1)) & 1;
        sticky |= (mantissa & ((1u << (shift - 1)) - 1)) != 0;
        mantissa >>= shift;
        field = 0;
    } else {
        field = (uint32_t)(biased - 1);
        if (biased >= 255)
            return (uint32_t)sign << 31 | 0x7F800000u;
    }
    uint32_t result = (field << 23) + mantissa + (guard & (sticky | (mantissa & 1)));
    if (result >= 0x7F800000u)
        result = 0x7F800000u;
    return (uint32_t)sign << 31 | result;
}

/* value = magnitude * 2^scale; zero gives +0 */
static uint32_t round_pack(int sign, uint64_t magnitude, int scale, int flush)
{
    if (magnitude == 0)
        return 0;
    int top = leading_one(magnitude);
    uint32_t mantissa, guard, sticky;

    if (top >= 24) {
        mantissa = (uint32_t)(magnitude >> (top - 23));
        guard = (magnitude >> (top - 24)) & 1;
        sticky = (magnitude & ((1ull << (top - 24)) - 1)) != 0;
    } else {
        mantissa = (uint32_t)(magnitude << (23 - top));
        guard = 0;
        sticky = 0;
    }
    return finish(sign, mantissa, guard, sticky, top + scale + 127, flush);
}

/* ----------------------------------------------------------------------------
 * Fixed-point |x| with 26 fraction bits, modulo 2^34, and the bits below
 * ------------------------------------------------------------------------- */
static void fixed_point(uint32_t significand, int exponent, uint64_t *window, int *sticky)
{
    int shift = exponent + 3;

    if (shift >= 34) {
        *window = 0;
        *sticky = 0;
    } else if (shift >= 0) {
        *window = ((uint64_t)significand << shift) & ((1ull << 34) - 1);
        *sticky = 0;
    } else if (shift > -25) {
        *window = significand >> -shift;
        *sticky = (significand & ((1u << -shift) - 1)) != 0;
    } else {
        *window = 0;
        *sticky = 1;
    }
}

/* ----------------------------------------------------------------------------
 * One beat
 * ------------------------------------------------------------------------- */
uint32_t sfu_evaluate(const sfu_tables *tables, int func, uint32_t operand, int flush, sfu_trace *trace)
{
    int sign = operand >> 31;
    int biased = (operand >> 23) & 0xFF;
    uint32_t fraction = operand & 0x7FFFFF;
    int is_nan = biased == 255 && fraction;
    int is_inf = biased == 255 && !fraction;
    int is_zero = biased == 0 && (!fraction || flush);
    uint32_t m;
    int e;

    if (trace)
        memset(trace, 0, sizeof *trace);
    if (func > 4 || is_nan)
        return DEFAULT_NAN;

    if (biased == 0 && fraction) {
        int lead = 31 - __builtin_clz(fraction);
        m = (fraction << (23 - lead)) & 0x7FFFFF;
        e = lead - 149;
    } else {
        m = fraction;
        e = biased - 127;
    }

    switch (func) {
    case FUNC_RCP: {
        if (is_inf)
            return (uint32_t)sign << 31;
        if (is_zero)
            return (uint32_t)sign << 31 | 0x7F800000u;
        int64_t p = polynomial(tables, TABLE_RCP, m, trace);
        if (p < 0)
            p = 0;
        if (m == 0)
            p = 1ll << 30;
        return round_pack(sign, (uint64_t)p, -30 - e, flush);
    }

    case FUNC_RSQ: {
        if (is_zero)
            return (uint32_t)sign << 31 | 0x7F800000u;
        if (sign)
            return DEFAULT_NAN;
        if (is_inf)
            return 0;
        int odd = e & 1;
        int64_t p = polynomial(tables, odd ? TABLE_RSQ_ODD : TABLE_RSQ_EVEN, m, trace);
        if (p < 0)
            p = 0;
        if (!odd && m == 0)
            p = 1ll << 31;
        return round_pack(0, (uint64_t)p, -31 - (e >> 1), flush);
    }

    case FUNC_LOG2: {
        if (is_zero)
            return 0xFF800000u;
        if (sign)
            return DEFAULT_NAN;
        if (is_inf)
            return 0x7F800000u;
        int band = (e == 0 && m < (1u << 19)) || (e == -1 && m >= (7u << 20));
        if (band) {
            uint32_t argument = e == 0 ? (1u << 20) | (m << 1) : (m & 0xFFFFF);
            uint32_t distance = e == 0 ? m : (1u << 23) - m;
            int64_t g = floor_shift(polynomial(tables, TABLE_NEAR_ONE, argument, trace), NEAR_ONE_DROP);
            if (trace)
                trace->band = 1;
            if (distance == 0)
                return 0;
            int lead = leading_one(distance);
            uint64_t normal = (uint64_t)distance << (20 - lead);
            int scale = (lead - 20) - (e == 0 ? 23 : 24) - 27;
            return round_pack(e != 0, normal * (uint64_t)g, scale, flush);
        }
        int64_t p = polynomial(tables, TABLE_LOG2, m, trace);
        if (p < 0)
            p = 0;
        if (p >= (1ll << 31))
            p = (1ll << 31) - 1;
        uint64_t magnitude;
        if (e >= 0)
            magnitude = (uint64_t)e << 31 | (uint64_t)p;
        else
            magnitude = (uint64_t)(~e & 0xFF) << 31 | (~(uint64_t)p & 0x7FFFFFFFull);
        return round_pack(e < 0, magnitude, -31, flush);
    }

    case FUNC_EXP2: {
        if (is_inf)
            return sign ? 0 : 0x7F800000u;
        if (is_zero)
            return 0x3F800000u;
        if (e >= 8)
            return sign ? 0 : 0x7F800000u;
        uint64_t window;
        int below;
        fixed_point(0x800000u | m, e, &window, &below);
        uint32_t integer = (uint32_t)(window >> 26);
        uint32_t field = (uint32_t)(window >> 2) & 0xFFFFFF;
        int inexact = below || (window & 3);
        int nonzero = field || inexact;
        int power;
        uint32_t argument;
        if (!sign) {
            power = (int)integer;
            argument = field;
        } else if (nonzero) {
            power = -(int)integer - 1;
            argument = ~field & 0xFFFFFF;
        } else {
            power = -(int)integer;
            argument = 0;
        }
        int64_t p = polynomial(tables, TABLE_EXP2, argument, trace);
        if (p < 0)
            p = 0;
        if (!nonzero)
            p = 1ll << 29;
        return round_pack(0, (uint64_t)p, -29 + power, flush);
    }

    case FUNC_SIN: {
        if (is_inf)
            return DEFAULT_NAN;
        if (is_zero)
            return (uint32_t)sign << 31;
        uint64_t window;
        int below;
        fixed_point(0x800000u | m, e, &window, &below);
        int quadrant = (int)(window >> 24) & 3;
        uint32_t field = (uint32_t)window & 0xFFFFFF;
        int negative = sign ^ (quadrant >> 1);
        int exact = field == 0 && !below;
        uint32_t argument = (quadrant & 1) ? (~field & 0xFFFFFF) : field;
        int64_t p = polynomial(tables, TABLE_SIN, argument, trace);
        if (p < 0)
            p = 0;
        if (exact)
            p = (quadrant & 1) ? 1ll << 29 : 0;
        if (p == 0)
            return 0;
        return round_pack(negative, (uint64_t)p, -29, flush);
    }
    }
    return DEFAULT_NAN;
}
