# ============================================================================
# speed_repair.mk : release 2.0.1, the reset repair in release 1.0's outline
# ============================================================================
# One layout, made by release 2.0's flow at 1.0 GHz, signed off at 1.0 GHz
# (signoff/sfu_1ghz_repair.toml, the 1.0 GHz chip) and at 937.5 MHz
# (signoff/sfu_eco_repair.toml, the chip that took release 1.1).

SPEED_REPAIR         := build/sfu_1ghz_repair
SPEED_REPAIR_SRC     := $(SPEED_REPAIR)/src
SPEED_REPAIR_IDCODE  := 0x85F75001
# Release 1.1's patches, then release 2.0's and the repair's, in name order
SPEED_REPAIR_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard speed/*.patch)) \
                        $(sort $(wildcard speed_repair/*.patch))
SPEED_REPAIR_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("speed_repair/design.json"))["files"]))')
SPEED_REPAIR_SDC_DIR := constraints/1ghz_repair
SPEED_REPAIR_THREADS ?= 8

.PHONY: speed-repair-sources speed-repair-synth speed-repair-place speed-repair-global-route speed-repair-route \
        speed-repair-layout speed-repair-gds speed-repair-early speed-repair-pictures

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
# Release 2.0's rules, settings and stage scripts in a build folder of their
# own, with the repair's patches and constraints folder. The layout's
# constraints equal release 2.0's; the folder also holds the 1.0 GHz
# sign-off's mode files, which the hand-off reads beside them.
SPEED_REPAIR_MAKE = $(MAKE) --no-print-directory SPEED=$(SPEED_REPAIR) SPEED_PATCHES="$(SPEED_REPAIR_PATCHES)" \
    SPEED_RTL="$(SPEED_REPAIR_RTL)" SPEED_SDC_DIR=$(SPEED_REPAIR_SDC_DIR) \
    SPEED_SDC=$(SPEED_REPAIR_SDC_DIR)/sfu_impl.sdc SPEED_THREADS=$(SPEED_REPAIR_THREADS)

speed-repair-sources:
	$(SPEED_REPAIR_MAKE) speed-sources

speed-repair-synth:
	$(SPEED_REPAIR_MAKE) speed-synth

speed-repair-place: speed-repair-synth
	$(SPEED_REPAIR_MAKE) speed-place

speed-repair-global-route: speed-repair-synth
	$(SPEED_REPAIR_MAKE) $(SPEED_REPAIR)/pnr/8_global_route.odb

speed-repair-route: speed-repair-synth
	$(SPEED_REPAIR_MAKE) speed-route

speed-repair-layout: speed-repair-synth
	$(SPEED_REPAIR_MAKE) speed-layout

speed-repair-gds: speed-repair-layout
	$(SPEED_REPAIR_MAKE) speed-gds

speed-repair-early: speed-repair-place
	signoff run signoff/sfu_1ghz_repair.toml --early $(SPEED_REPAIR)/pnr/6_detail_place.def \
	    --out build/signoff/early_1ghz_repair

# ----------------------------------------------------------------------------
# Testbench before the repair
# ----------------------------------------------------------------------------
# Release 3.1.1's cases (tests/cases/repair_before_*.txt): the repair's bench
# must fail on release 1.1's RTL at 937.5 MHz and on release 2.0's at
# 1.0 GHz, each with its own IDCODE, in the run and with the message that
# each case names, and pass on the repair's RTL at both clocks. Each bench
# runs in a folder of its own, since the simulator reads the bench's
# includes from the current folder.
SPEED_REPAIR_BEFORE := $(SPEED_REPAIR)/bench_before
SPEED_REPAIR_CELLS  := $(SPEED_REPAIR)/bench_cells/asap7_cells.v
# copy:sources:IDCODE in the bench, after 32'h:period in ns
SPEED_REPAIR_COPIES := release_1.1:$(ECO_SRC):25F7_5001:1.066667 release_2.0:$(SPEED_SRC):35F7_5001:0.995 \
                       repair_937:$(SPEED_REPAIR_SRC):85F7_5001:1.066667 repair_1ghz:$(SPEED_REPAIR_SRC):85F7_5001:0.995

$(SPEED_REPAIR_CELLS): scripts/sim_cells.py
	$(MAKE) --no-print-directory speed-repair-sources
	FLOW_HOME=$(FLOW_HOME) python3 scripts/sim_cells.py --project-cells $(SPEED_REPAIR_SRC)/tb/cells $@

.PHONY: speed-repair-bench-cases speed-repair-bench-patch-cases

speed-repair-bench-cases: speed-repair-sources eco-sources speed-sources $(SPEED_REPAIR_CELLS)
	@[ -n "$(REPAIR_BEFORE_CASES)" ] || { echo "$@: no case found"; exit 1; }
	@rm -rf $(SPEED_REPAIR_BEFORE); status=0; \
	for case in $(REPAIR_BEFORE_CASES); do \
	    work=$(SPEED_REPAIR_BEFORE)/$$(basename $$case .txt); \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$run" ] && [ -n "$$word" ] || { echo "$$case: no 'run:' or 'expect:' line"; status=1; continue; }; \
	    for copy in $(SPEED_REPAIR_COPIES); do \
	        name=$${copy%%:*}; rest=$${copy#*:}; src=$${rest%%:*}; rest=$${rest#*:}; idcode=$${rest%%:*}; period=$${rest#*:}; \
	        mkdir -p $$work/$$name && ln -s $(CURDIR)/tests $$work/$$name/tests; \
	        cp -r $(SPEED_REPAIR_SRC)/tb $$src/rtl $$work/$$name/; \
	        sed -i "s/32'h85F7_5001/32'h$$idcode/" $$work/$$name/tb/sfu_tb_tap.svh; \
	        (cd $$work/$$name && $(RELEASE_BENCH_SIM) $(patsubst $(SPEED_REPAIR_SRC)/%,%,$(SPEED_REPAIR_RTL)) tb/sfu_tb.sv \
	            $(CURDIR)/$(SPEED_REPAIR_CELLS) $$run +period_ns=$$period > run.log 2>&1) & \
	    done; wait; \
	    for name in repair_937 repair_1ghz; do \
	        if grep -q "BENCH FAIL" $$work/$$name/run.log || [ "$$(tail -n 1 $$work/$$name/run.log)" != "BENCH PASS" ]; then \
	            echo "$$case: the repair ($$name) does not pass '$$run' (log $$work/$$name/run.log)"; status=1; fi; \
	    done; \
	    for name in release_1.1 release_2.0; do \
	        found=$$(grep "BENCH FAIL" $$work/$$name/run.log | grep -F "$$word" | head -n 1 | cut -c1-120); \
	        if [ -z "$$found" ] || [ "$$(tail -n 1 $$work/$$name/run.log)" = "BENCH PASS" ]; then \
	            echo "$$case: $$name gives no BENCH FAIL naming '$$word' (log $$work/$$name/run.log)"; status=1; \
	        else echo "$$case: $$name fails as it should: $$found"; fi; \
	    done; \
	done; exit $$status

# Release 3.1.1's patch cases on the repair's sources: each must make its
# run fail at 1.0 GHz while the unpatched sources pass it
speed-repair-bench-patch-cases: speed-repair-sources $(SPEED_REPAIR_CELLS)
	$(call release_bench_cases,$(SPEED_REPAIR_SRC),$(REPAIR_PATCH_CASES),$(SPEED_REPAIR)/bench_patch_cases,$(SPEED_REPAIR_RTL),0.995,$(SPEED_REPAIR_CELLS))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Release 2.0's hand-off rules with the repair's IDCODE, TAP part, release
# folder and parasitics, once at 1.0 GHz on the layout's build folder and
# once at 937.5 MHz on a folder of its own whose layout, synthesis and
# sources are links to the layout's, with the 937.5 MHz mode files beside
# their own implementation file.
SPEED_REPAIR_ECO := build/sfu_eco_repair
SPEED_REPAIR_VIEWS_MAKE = $(SPEED_REPAIR_MAKE) SPEED_IDCODE=$(SPEED_REPAIR_IDCODE) \
    SPEED_TAP_DOC=doc/release_2.0.1/interface_tap.rst SPEED_RELEASE_DIR=views/release_2.0.1_1ghz \
    SPEED_SPEF_DIR=build/signoff/sfu_1ghz_repair/parasitics
SPEED_REPAIR_ECO_VIEWS_MAKE = $(SPEED_REPAIR_VIEWS_MAKE) SPEED_HANDOFF_BUILD=$(SPEED_REPAIR_ECO) \
    SPEED_SDC_DIR=constraints/eco_repair SPEED_SDC=constraints/eco_repair/sfu_impl.sdc \
    SPEED_RELEASE_DIR=views/release_2.0.1_937mhz SPEED_SPEF_DIR=build/signoff/sfu_eco_repair/parasitics

.PHONY: speed-repair-handoff speed-repair-handoff-cases speed-repair-release-views speed-repair-views-at-top \
        speed-repair-eco-folder

speed-repair-eco-folder: speed-repair-gds
	@mkdir -p $(SPEED_REPAIR_ECO)/logs
	@for part in pnr final synth src; do \
	    [ -L $(SPEED_REPAIR_ECO)/$$part ] || ln -sfn $(CURDIR)/$(SPEED_REPAIR)/$$part $(SPEED_REPAIR_ECO)/$$part; \
	done

speed-repair-handoff: speed-repair-gds speed-repair-eco-folder
	$(SPEED_REPAIR_VIEWS_MAKE) speed-handoff
	$(SPEED_REPAIR_ECO_VIEWS_MAKE) speed-handoff

speed-repair-release-views: speed-repair-handoff
	$(SPEED_REPAIR_VIEWS_MAKE) speed-release-views
	$(SPEED_REPAIR_ECO_VIEWS_MAKE) speed-release-views

speed-repair-handoff-cases: speed-repair-handoff
	$(SPEED_REPAIR_VIEWS_MAKE) speed-handoff-cases
	$(SPEED_REPAIR_ECO_VIEWS_MAKE) speed-handoff-cases

speed-repair-views-at-top: speed-repair-handoff
	$(SPEED_REPAIR_VIEWS_MAKE) speed-views-at-top
	$(SPEED_REPAIR_ECO_VIEWS_MAKE) speed-views-at-top
