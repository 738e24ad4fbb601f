# ============================================================================
# compact_bench.mk : release 3.0 testbench checks and bad inputs
# ============================================================================

COMPACT_IDCODE  := 0x45F75001
COMPACT_TB_DIFF  = python3 scripts/tb_diff.py --idcode $(COMPACT_IDCODE)

.PHONY: compact-tb-diff compact-tb-diff-cases compact-bench-cases ci-compact-rtl

# ----------------------------------------------------------------------------
# Testbench against release 1.1's
# ----------------------------------------------------------------------------
compact-tb-diff: $(COMPACT_SRC)/applied $(ECO_SRC)/applied
	$(COMPACT_TB_DIFF) $(ECO_SRC)/tb $(COMPACT_SRC)/tb

# Each case patches a copy of the patched testbench and must fail the check
# with exit 1 and the text of its 'expect:' line. The folder 'missing' is
# never made and must stop the check with exit 2.
COMPACT_TB_CASES := $(sort $(wildcard tests/cases/compact_tb_*.patch))
COMPACT_TB_WORK  := $(COMPACT)/tb_diff_cases

compact-tb-diff-cases: $(COMPACT_SRC)/applied $(ECO_SRC)/applied
	@[ -n "$(COMPACT_TB_CASES)" ] || { echo "compact-tb-diff-cases: no case found"; exit 1; }
	@rm -rf $(COMPACT_TB_WORK) && mkdir -p $(COMPACT_TB_WORK); status=0; \
	for case in $(COMPACT_TB_CASES) missing; do \
	    work=$(COMPACT_TB_WORK)/$$(basename $$case .patch); want=2; word="cannot run"; \
	    if [ $$case != missing ]; then \
	        want=1; word=$$(sed -n 's/^# expect: //p' $$case); \
	        [ -n "$$word" ] || { echo "$$case: no 'expect:' line"; status=1; continue; }; \
	        mkdir -p $$work && cp -r $(COMPACT_SRC)/tb $$work/ && patch -s -p1 -d $$work < $$case || \
	            { echo "$$case: does not apply"; status=1; continue; }; \
	    fi; \
	    $(COMPACT_TB_DIFF) $(ECO_SRC)/tb $$work/tb > $$work.log 2>&1; code=$$?; \
	    if [ $$code -eq $$want ] && grep -qF "$$word" $$work.log; then \
	        echo "$$case: exit $$code as it should: $$(tail -n 1 $$work.log)"; \
	    else echo "$$case: exit $$code, not $$want naming '$$word' (log $$work.log)"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs of release 3.0's bench checks
# ----------------------------------------------------------------------------
# Each case names one bench run and the text its BENCH FAIL must hold. The
# run goes once on an unpatched copy of the sources, which must pass, and
# once on a copy with the case applied. Each copy runs in its own folder,
# since the simulator reads the bench's includes from the current folder
# ahead of -I, and starts from random values, as the sign-off's does.
COMPACT_BENCH_CASES := $(sort $(wildcard tests/cases/compact_bench_*.patch))
COMPACT_BENCH_WORK  := $(COMPACT)/bench_cases
COMPACT_BENCH_FILES  = tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v $(patsubst $(COMPACT_SRC)/%,%,$(COMPACT_RTL)) \
                       tb/sfu_tb.sv
COMPACT_PERIOD_NS   := 1.066667
COMPACT_BENCH_SIM    = timeout 300 poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --two-state=random:1 \
                       --two-state-module sfu -I . --top sfu_tb $(COMPACT_BENCH_FILES)

compact-bench-cases: $(COMPACT_SRC)/applied
	@[ -n "$(COMPACT_BENCH_CASES)" ] || { echo "compact-bench-cases: no case found"; exit 1; }
	@rm -rf $(COMPACT_BENCH_WORK); status=0; \
	for case in $(COMPACT_BENCH_CASES); do \
	    work=$(COMPACT_BENCH_WORK)/$$(basename $$case .patch); \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$run" ] && [ -n "$$word" ] || { echo "$$case: no 'run:' or 'expect:' line"; status=1; continue; }; \
	    for copy in good bad; do \
	        mkdir -p $$work/$$copy && cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $$work/$$copy/ && \
	        ln -s $(CURDIR)/tests $$work/$$copy/tests; \
	    done; \
	    patch -s -p1 -d $$work/bad < $$case || { echo "$$case: does not apply"; status=1; continue; }; \
	    for copy in good bad; do \
	        (cd $$work/$$copy && $(COMPACT_BENCH_SIM) $$run +period_ns=$(COMPACT_PERIOD_NS) > run.log 2>&1); \
	    done; \
	    found=$$(grep "BENCH FAIL" $$work/bad/run.log | grep -F "$$word" | head -n 1 | cut -c1-120); \
	    if grep -q "BENCH FAIL" $$work/good/run.log || [ "$$(tail -n 1 $$work/good/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: the unpatched copy does not pass '$$run' (log $$work/good/run.log)"; status=1; \
	    elif [ -z "$$found" ] || [ "$$(tail -n 1 $$work/bad/run.log)" = "BENCH PASS" ]; then \
	        echo "$$case: no BENCH FAIL naming '$$word' (log $$work/bad/run.log)"; status=1; \
	    else echo "$$case: fails as it should: $$found"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-compact-rtl: compact-sources
	signoff run signoff/sfu_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_compact
	$(MAKE) --no-print-directory compact-tb-diff compact-tb-diff-cases compact-bench-cases
