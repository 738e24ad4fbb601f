# ============================================================================
# Makefile : coefficient fit, accuracy proof and generated test files
# ============================================================================
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL   := $(ROOT)/model
BUILD   := $(ROOT)/build/lane/model
CASES   := $(ROOT)/tests/cases
MAP     := $(MODEL)/wordmap.txt
TABLE_A := $(CASES)/table_a.hex
TABLE_B := $(CASES)/table_b.hex
CHECK   := $(BUILD)/sfu_check
THREADS := 8
PYTHON  ?= python3
CC      := gcc
CFLAGS  := -O2 -Wall -fopenmp

FUNCTIONS := rcp rsq log2 exp2 sin
VECTORS   := $(foreach f,$(FUNCTIONS),$(CASES)/vectors_$(f).hex $(CASES)/vectors_$(f)_ftz.hex)

.PHONY: model fit accuracy flush selftest clean

model: $(CASES)/config_packets.hex $(VECTORS)

fit: $(TABLE_A) $(TABLE_B)

# ----------------------------------------------------------------------------
# Coefficient fit
# ----------------------------------------------------------------------------
$(TABLE_A) $(TABLE_B) &: $(MODEL)/fit.py $(MODEL)/datapath.py $(MAP)
	cd $(MODEL) && OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 $(PYTHON) fit.py --out $(CASES)

# ----------------------------------------------------------------------------
# Bit-exact model and its checks
# ----------------------------------------------------------------------------
$(CHECK): $(MODEL)/sfu_check.c $(MODEL)/sfu_model.c $(MODEL)/sfu_model.h
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(MODEL)/sfu_check.c $(MODEL)/sfu_model.c -lm

$(CASES)/config_packets.hex: $(CHECK) $(TABLE_A) $(TABLE_B)
	$(CHECK) packets $(MAP) $(TABLE_A) $(TABLE_B) $@

$(VECTORS) &: $(CHECK) $(TABLE_A) $(TABLE_B) $(MAP)
	$(CHECK) vectors $(MAP) $(TABLE_A) $(TABLE_B) $(CASES)

accuracy: $(CHECK) $(TABLE_A) $(TABLE_B)
	OMP_NUM_THREADS=$(THREADS) $(CHECK) accuracy $(MAP) $(TABLE_A) $(TABLE_B) $(THREADS)

flush: $(CHECK) $(TABLE_A) $(TABLE_B)
	OMP_NUM_THREADS=$(THREADS) $(CHECK) flush $(MAP) $(TABLE_A) $(TABLE_B) $(THREADS)

# The proof must reject a table with one damaged coefficient: 256 LSBs
# added to C0 of RCP word 5
selftest: $(CHECK) $(TABLE_A) $(TABLE_B)
	mkdir -p $(BUILD)
	$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	    lines[6] = "%016x" % (int(lines[6], 16) + (1 << 44)); \
	    open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    $(TABLE_A) $(BUILD)/table_a_damaged.hex
	if OMP_NUM_THREADS=$(THREADS) $(CHECK) accuracy $(MAP) $(BUILD)/table_a_damaged.hex $(TABLE_B) $(THREADS) 0; then \
	    echo "SELFTEST FAIL: damaged table passed"; exit 1; \
	else \
	    echo "SELFTEST PASS: damaged table rejected"; \
	fi

clean:
	rm -rf $(BUILD)
