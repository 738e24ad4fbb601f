# ============================================================================
# metal_bench.mk : metal-only rehearsal on release 3.1, sources and checks
# ============================================================================

METAL         := build/sfu_metal
METAL_SRC     := $(METAL)/src
METAL_IDCODE  := 0x65F75001
METAL_TB_DIFF  = python3 scripts/tb_diff.py --idcode $(METAL_IDCODE)
# Release 1.1's patches, then release 3.0's, release 3.1's and the rehearsal's, in name order
METAL_PATCHES := $(SPARES_PATCHES) $(sort $(wildcard metal/*.patch))

.PHONY: metal-sources metal-synth metal-tb-diff metal-tb-diff-cases metal-bench-cases ci-metal-rtl

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(METAL_PATCHES) $(ECO_RELEASED)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    patch -p1 -s -N -d $(METAL_SRC) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(METAL_PATCHES)" > $@

# ----------------------------------------------------------------------------
# Synthesis at 937.5 MHz with release 1.0's constraints
# ----------------------------------------------------------------------------
METAL_SYNTH := $(METAL)/synth
METAL_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')

metal-synth: $(METAL_SYNTH)/sfu_synth.v

ifneq ($(SYNTH_NETLIST),$(METAL_SYNTH)/sfu_synth.v)
$(METAL_SYNTH)/sfu_synth.v: $(METAL_SRC)/applied tools/synth.tcl metal/design.json $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH) SYNTH_NETLIST=$@ RTL_FILES="$(METAL_RTL)"
endif

# ----------------------------------------------------------------------------
# Testbench against release 3.1's
# ----------------------------------------------------------------------------
metal-tb-diff: $(METAL_SRC)/applied $(SPARES_SRC)/applied
	$(METAL_TB_DIFF) $(SPARES_SRC)/tb $(METAL_SRC)/tb

METAL_TB_CASES := $(sort $(wildcard tests/cases/metal_tb_*.patch))

metal-tb-diff-cases: $(METAL_SRC)/applied $(SPARES_SRC)/applied
	$(call release_tb_diff_cases,$(SPARES_SRC),$(METAL_SRC),$(METAL_TB_DIFF),$(METAL_TB_CASES),$(METAL)/tb_diff_cases)

# ----------------------------------------------------------------------------
# Bad inputs of the rehearsal's bench checks
# ----------------------------------------------------------------------------
METAL_BENCH_CASES := $(sort $(wildcard tests/cases/metal_bench_*.patch))
METAL_BENCH_CELLS := $(METAL)/bench_cells/asap7_cells.v

$(METAL_BENCH_CELLS): scripts/sim_cells.py $(METAL_SRC)/applied
	FLOW_HOME=$(FLOW_HOME) python3 scripts/sim_cells.py --project-cells $(METAL_SRC)/tb/cells $@

metal-bench-cases: $(METAL_SRC)/applied $(METAL_BENCH_CELLS)
	$(call release_bench_cases,$(METAL_SRC),$(METAL_BENCH_CASES),$(METAL)/bench_cases,$(METAL_RTL),1.066667,$(METAL_BENCH_CELLS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-metal-rtl: metal-sources
	signoff run signoff/sfu_metal.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_metal
	$(MAKE) --no-print-directory metal-tb-diff metal-tb-diff-cases metal-bench-cases
