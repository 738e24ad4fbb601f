# ============================================================================
# speed_bench.mk : release 2.0 testbench checks and bad inputs
# ============================================================================

SPEED_IDCODE := 0x35F75001
TB_DIFF       = python3 scripts/tb_diff.py --idcode $(SPEED_IDCODE)

.PHONY: speed-tb-diff speed-tb-diff-cases speed-bench-cases

# ----------------------------------------------------------------------------
# Testbench against release 1.1's
# ----------------------------------------------------------------------------
speed-tb-diff: $(SPEED_SRC)/applied $(ECO_SRC)/applied
	$(TB_DIFF) $(ECO_SRC)/tb $(SPEED_SRC)/tb

# Each case patches a copy of the patched testbench and must fail the
# check, and a missing folder must stop it
SPEED_TB_CASES := $(sort $(wildcard tests/cases/speed_tb_*.patch))
SPEED_TB_WORK  := $(SPEED)/tb_diff_cases

speed-tb-diff-cases: $(SPEED_SRC)/applied $(ECO_SRC)/applied
	@status=0; for case in $(SPEED_TB_CASES); do \
	    name=$$(basename $$case .patch); work=$(SPEED_TB_WORK)/$$name; \
	    rm -rf $$work && mkdir -p $$work && cp -r $(SPEED_SRC)/tb $$work/; \
	    patch -s -p1 -d $$work < $$case || { echo "$$case: does not apply"; status=1; continue; }; \
	    $(TB_DIFF) $(ECO_SRC)/tb $$work/tb > $$work.log 2>&1; code=$$?; \
	    if [ $$code -eq 1 ]; then echo "$$case: fails as it should: $$(tail -n 1 $$work.log)"; \
	    else echo "$$case: exit $$code, not 1 (log $$work.log)"; status=1; fi; \
	done; [ -n "$(SPEED_TB_CASES)" ] || { echo "speed-tb-diff-cases: no case found"; status=1; }; \
	mkdir -p $(SPEED_TB_WORK) && rm -rf $(SPEED_TB_WORK)/missing; \
	$(TB_DIFF) $(ECO_SRC)/tb $(SPEED_TB_WORK)/missing/tb > $(SPEED_TB_WORK)/missing.log 2>&1; code=$$?; \
	if [ $$code -eq 2 ]; then echo "speed-tb-diff-cases: a missing folder stops the check as it should: $$(tail -n 1 $(SPEED_TB_WORK)/missing.log)"; \
	else echo "speed-tb-diff-cases: a missing folder gave exit $$code, not 2"; status=1; fi; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs of release 2.0's bench checks
# ----------------------------------------------------------------------------
# Each case patches a copy of the patched sources and runs the one bench run
# that its 'run:' line names at 1.0 GHz. The unpatched copy must pass that
# run, and the patched one must end in a BENCH FAIL that names the text of
# its 'expect:' line.
SPEED_BENCH_CASES := $(sort $(wildcard tests/cases/speed_bench_*.patch))
SPEED_BENCH_WORK  := $(SPEED)/bench_cases
SPEED_BENCH_FILES  = tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v $(patsubst $(SPEED_SRC)/%,%,$(SPEED_RTL)) \
                     tb/sfu_tb.sv

# Poppy looks for the bench's includes (tb/...) in the current folder ahead
# of -I, so each copy runs in its own folder, with a link to the bench's data
# in tests/. The design starts from random values, as in the sign-off's
# simulator, because the bench rejects outputs that are X during reset.
SPEED_BENCH_SIM = timeout 300 poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --two-state=random:1 \
                  --two-state-module sfu -I . --top sfu_tb $(SPEED_BENCH_FILES)

speed-bench-cases: $(SPEED_SRC)/applied
	@status=0; for case in $(SPEED_BENCH_CASES); do \
	    name=$$(basename $$case .patch); cases=$(SPEED_BENCH_WORK)/$$name; \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$run" ] && [ -n "$$word" ] || { echo "$$case: no 'run:' or 'expect:' line"; status=1; continue; }; \
	    for copy in good bad; do \
	        rm -rf $$cases/$$copy && mkdir -p $$cases/$$copy && cp -r $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $$cases/$$copy/ && \
	        ln -s $(CURDIR)/tests $$cases/$$copy/tests; \
	    done; \
	    patch -s -p1 -d $$cases/bad < $$case || { echo "$$case: does not apply"; status=1; continue; }; \
	    for copy in good bad; do \
	        (cd $$cases/$$copy && $(SPEED_BENCH_SIM) $$run +period_ns=1.0 > run.log 2>&1); \
	    done; \
	    if grep -q "BENCH FAIL" $$cases/good/run.log || [ "$$(tail -n 1 $$cases/good/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: the unpatched copy does not pass '$$run' (log $$cases/good/run.log)"; status=1; \
	    elif grep "BENCH FAIL" $$cases/bad/run.log | grep -qF "$$word" && \
	        [ "$$(tail -n 1 $$cases/bad/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: fails as it should: $$(grep "BENCH FAIL" $$cases/bad/run.log | grep -F "$$word" | head -n 1 | cut -c1-120)"; \
	    else echo "$$case: no BENCH FAIL naming '$$word' (log $$cases/bad/run.log)"; status=1; fi; \
	done; [ -n "$(SPEED_BENCH_CASES)" ] || { echo "speed-bench-cases: no case found"; status=1; }; exit $$status
