/* ============================================================================
 * sfu_model.h : bit-exact model of one evaluator lane
 * ============================================================================ */
#ifndef SFU_MODEL_H
#define SFU_MODEL_H

#include <stdint.h>

enum { FUNC_RCP = 0, FUNC_RSQ = 1, FUNC_LOG2 = 2, FUNC_EXP2 = 3, FUNC_SIN = 4 };

enum {
    TABLE_RCP, TABLE_RSQ_EVEN, TABLE_RSQ_ODD, TABLE_LOG2,
    TABLE_EXP2, TABLE_SIN, TABLE_NEAR_ONE, TABLE_FUNCTIONS
};

typedef struct {
    uint64_t word[2][256];
    /* per table function and index: table, base address, width */
    int table[TABLE_FUNCTIONS][16];
    int base[TABLE_FUNCTIONS][16];
    int width[TABLE_FUNCTIONS][16];
} sfu_tables;

/* intermediate values, for tracing a beat through the pipeline */
typedef struct {
    int table_function;
    int table;
    int address;
    int64_t offset;
    int64_t square;
    int64_t poly;
    int band;
} sfu_trace;

int sfu_load_word_map(sfu_tables *tables, const char *path);
int sfu_load_table(sfu_tables *tables, int table, const char *path);
uint32_t sfu_evaluate(const sfu_tables *tables, int func, uint32_t operand, int flush, sfu_trace *trace);

#endif
