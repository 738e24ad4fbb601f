# ============================================================================
# spares_bench.mk : release 3.1 testbench checks and bad inputs
# ============================================================================

SPARES_IDCODE  := 0x55F75001
SPARES_TB_DIFF  = python3 scripts/tb_diff.py --idcode $(SPARES_IDCODE)

.PHONY: spares-tb-diff spares-tb-diff-cases spares-bench-cases ci-spares-rtl

# ----------------------------------------------------------------------------
# Shared recipes
# ----------------------------------------------------------------------------
# Testbench diff cases. Each case patches a copy of the patched testbench
# and must fail the check with exit 1 and the text of its 'expect:' line.
# The folder 'missing' is never made and must stop the check with exit 2.
#   $(1) earlier release's sources, $(2) patched sources, $(3) check, $(4) cases, $(5) work folder
define release_tb_diff_cases
	@[ -n "$(4)" ] || { echo "$@: no case found"; exit 1; }
	@rm -rf $(5) && mkdir -p $(5); status=0; \
	for case in $(4) missing; do \
	    work=$(5)/$$(basename $$case .patch); want=2; word="cannot run"; \
	    if [ $$case != missing ]; then \
	        want=1; word=$$(sed -n 's/^# expect: //p' $$case); \
	        [ -n "$$word" ] || { echo "$$case: no 'expect:' line"; status=1; continue; }; \
	        mkdir -p $$work && cp -r $(2)/tb $$work/ && patch -s -p1 -d $$work < $$case || \
	            { echo "$$case: does not apply"; status=1; continue; }; \
	    fi; \
	    $(3) $(1)/tb $$work/tb > $$work.log 2>&1; code=$$?; \
	    if [ $$code -eq $$want ] && grep -qF "$$word" $$work.log; then \
	        echo "$$case: exit $$code as it should: $$(tail -n 1 $$work.log)"; \
	    else echo "$$case: exit $$code, not $$want naming '$$word' (log $$work.log)"; status=1; fi; \
	done; exit $$status
endef

# Bench cases. Each case names one bench run and the text its BENCH FAIL
# must hold. The run goes once on an unpatched copy of the sources, which
# must pass, and once on a copy with the case applied, each in its own
# folder, since the simulator reads the bench's includes from the current
# folder ahead of -I. The design starts from random values, as in the
# sign-off's simulator.
#   $(1) patched sources, $(2) cases, $(3) work folder, $(4) RTL files, $(5) clock period in ns,
#   $(6) cell models
RELEASE_BENCH_SIM = timeout 300 poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --two-state=random:1 \
                    --two-state-module sfu -I . --top sfu_tb tb/fakeram_256x64.v

define release_bench_cases
	@[ -n "$(2)" ] || { echo "$@: no case found"; exit 1; }
	@rm -rf $(3); status=0; \
	for case in $(2); do \
	    work=$(3)/$$(basename $$case .patch); \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$run" ] && [ -n "$$word" ] || { echo "$$case: no 'run:' or 'expect:' line"; status=1; continue; }; \
	    for copy in good bad; do \
	        mkdir -p $$work/$$copy && cp -r $(1)/rtl $(1)/tb $$work/$$copy/ && \
	        ln -s $(CURDIR)/tests $$work/$$copy/tests; \
	    done; \
	    patch -s -p1 -d $$work/bad < $$case || { echo "$$case: does not apply"; status=1; continue; }; \
	    for copy in good bad; do \
	        (cd $$work/$$copy && $(RELEASE_BENCH_SIM) $(patsubst $(1)/%,%,$(4)) tb/sfu_tb.sv $(CURDIR)/$(6) \
	            $$run +period_ns=$(5) > run.log 2>&1); \
	    done; \
	    found=$$(grep "BENCH FAIL" $$work/bad/run.log | grep -F "$$word" | head -n 1 | cut -c1-120); \
	    if grep -q "BENCH FAIL" $$work/good/run.log || [ "$$(tail -n 1 $$work/good/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: the unpatched copy does not pass '$$run' (log $$work/good/run.log)"; status=1; \
	    elif [ -z "$$found" ] || [ "$$(tail -n 1 $$work/bad/run.log)" = "BENCH PASS" ]; then \
	        echo "$$case: no BENCH FAIL naming '$$word' (log $$work/bad/run.log)"; status=1; \
	    else echo "$$case: fails as it should: $$found"; fi; \
	done; exit $$status
endef

# ----------------------------------------------------------------------------
# Testbench against release 3.0's
# ----------------------------------------------------------------------------
spares-tb-diff: $(SPARES_SRC)/applied $(COMPACT_SRC)/applied
	$(SPARES_TB_DIFF) $(COMPACT_SRC)/tb $(SPARES_SRC)/tb

SPARES_TB_CASES := $(sort $(wildcard tests/cases/spares_tb_*.patch))

spares-tb-diff-cases: $(SPARES_SRC)/applied $(COMPACT_SRC)/applied
	$(call release_tb_diff_cases,$(COMPACT_SRC),$(SPARES_SRC),$(SPARES_TB_DIFF),$(SPARES_TB_CASES),$(SPARES)/tb_diff_cases)

# ----------------------------------------------------------------------------
# Bad inputs of release 3.1's bench checks
# ----------------------------------------------------------------------------
# The revision cells are kit cells with no model among the bench's own, so
# the runs read the kit's models, made with the bench's clock gate in place
# of the kit's. The model file goes last because it sets its own timescale.
SPARES_BENCH_CASES := $(sort $(wildcard tests/cases/spares_bench_*.patch))
SPARES_BENCH_CELLS := $(SPARES)/bench_cells/asap7_cells.v

$(SPARES_BENCH_CELLS): scripts/sim_cells.py $(SPARES_SRC)/applied
	FLOW_HOME=$(FLOW_HOME) python3 scripts/sim_cells.py --project-cells $(SPARES_SRC)/tb/cells $@

spares-bench-cases: $(SPARES_SRC)/applied $(SPARES_BENCH_CELLS)
	$(call release_bench_cases,$(SPARES_SRC),$(SPARES_BENCH_CASES),$(SPARES)/bench_cases,$(SPARES_RTL),1.066667,$(SPARES_BENCH_CELLS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-spares-rtl: spares-sources
	signoff run signoff/sfu_spares.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_spares
	$(MAKE) --no-print-directory spares-tb-diff spares-tb-diff-cases spares-bench-cases
