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

# Images other than the fitted one, each with its own packets and vectors
IMAGES        := zero random
IMAGE_FILES   := $(foreach i,$(IMAGES),$(CASES)/table_$(i)_a.hex $(CASES)/table_$(i)_b.hex \
                   $(CASES)/config_packets_$(i).hex \
                   $(foreach f,$(FUNCTIONS),$(CASES)/vectors_$(i)_$(f).hex))
PACKET_ORDER_zero   := lanes
PACKET_ORDER_random :=

.PHONY: model images fit accuracy flush selftest clean

model: $(CASES)/config_packets.hex $(VECTORS) $(IMAGE_FILES)

images: $(IMAGE_FILES)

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

# ----------------------------------------------------------------------------
# Other table images: all zeros, and pseudo-random words. The zero image is
# loaded lane by lane, the random one by broadcast.
# ----------------------------------------------------------------------------
define image_rules
$(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex &: $(CHECK) $(MAP)
	$(CHECK) image $(1) $(MAP) $(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex

$(CASES)/config_packets_$(1).hex: $(CHECK) $(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex
	$(CHECK) packets $(MAP) $(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex $$@ $(PACKET_ORDER_$(1))

$(foreach f,$(FUNCTIONS),$(CASES)/vectors_$(1)_$(f).hex) &: $(CHECK) $(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex $(MAP)
	$(CHECK) vectors $(MAP) $(CASES)/table_$(1)_a.hex $(CASES)/table_$(1)_b.hex $(CASES) $(1)
endef

$(foreach i,$(IMAGES),$(eval $(call image_rules,$(i))))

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
