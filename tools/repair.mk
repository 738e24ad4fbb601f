# ============================================================================
# repair.mk : release 3.1.1, the reset repair of release 3.1
# ============================================================================

REPAIR         := build/sfu_repair
REPAIR_SRC     := $(REPAIR)/src
REPAIR_IDCODE  := 0x75F75001
# Release 1.1's patches, then release 3.0's, release 3.1's and the repair's, in name order
REPAIR_PATCHES := $(SPARES_PATCHES) $(sort $(wildcard repair/*.patch))
REPAIR_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("repair/design.json"))["files"]))')
REPAIR_SDC     := constraints/repair/sfu_impl.sdc
REPAIR_THREADS ?= 8

.PHONY: repair-sources repair-synth repair-layout repair-place repair-global-route repair-route repair-gds \
        repair-pictures repair-early repair-congestion

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
repair-sources: $(REPAIR_SRC)/applied

# In release 3.1's make below, which serves the repair's build folder,
# release 3.1's rule makes the same sources
ifneq ($(SPARES),$(REPAIR))
$(REPAIR_SRC)/applied: $(REPAIR_PATCHES) $(ECO_RELEASED)
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r rtl tb $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do \
	    patch -p1 -s -N -d $(REPAIR_SRC) < $$patch || { echo "repair: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(REPAIR_PATCHES)" > $@
endif

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
# Release 3.1's rules, settings and stage scripts in a build folder of their
# own, with the repair's sources and its constraints folder. The layout's
# constraints equal release 3.1's, and the folder also holds the sign-off's
# mode files, which the hand-off reads beside them.
REPAIR_MAKE = $(MAKE) --no-print-directory SPARES=$(REPAIR) SPARES_PATCHES="$(REPAIR_PATCHES)" \
    SPARES_RTL="$(REPAIR_RTL)" FLOW_SDC=$(REPAIR_SDC) SPARES_THREADS=$(REPAIR_THREADS) \
    SPARES_COMMON="flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl flow/compact/hooks.tcl flow/compact/config.tcl \
    flow/spares/hooks.tcl constraints/sfu_common.sdc $(wildcard constraints/repair/*.sdc)"

repair-synth: $(REPAIR_SRC)/applied
	$(REPAIR_MAKE) spares-synth

repair-place: repair-synth
	$(REPAIR_MAKE) spares-place

repair-global-route: repair-synth
	$(REPAIR_MAKE) spares-global-route

repair-route: repair-synth
	$(REPAIR_MAKE) spares-route

repair-layout: repair-synth
	$(REPAIR_MAKE) spares-layout

repair-gds: repair-layout
	$(REPAIR_MAKE) spares-gds

repair-early: repair-place
	signoff run signoff/sfu_repair.toml --early $(REPAIR)/pnr/6_detail_place.def --out build/signoff/early_repair

#   make repair-congestion MAP_STAGE=8_global_route
repair-congestion:
	$(REPAIR_MAKE) spares-congestion MAP_STAGE=$(MAP_STAGE)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
REPAIR_PICTURES = $(IMAGES)/sfu_repair_placement.png $(IMAGES)/sfu_repair_routing.png

repair-pictures: $(REPAIR_PICTURES)

$(IMAGES)/sfu_repair_placement.png: $(REPAIR)/pnr/6_detail_place.odb scripts/spares_png.py
	@mkdir -p $(IMAGES)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/spares_png.py $(REPAIR)/pnr/6_detail_place.def $@
	@$(SHRINK)

$(IMAGES)/sfu_repair_routing.png: $(REPAIR)/pnr/11_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(REPAIR)/final/sfu_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) \
	    > $(REPAIR)/logs/picture_routing.log 2>&1
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Release 3.1's hand-off rules with the repair's IDCODE, release folder and
# parasitics. Its TAP table comes from release 3.1.1's TAP part, since the
# interface document describes releases 3.1.1 and 2.0.1 together. The mode files lie beside the layout's SDC, so
# release 2.0's hand-off script, which reads them there, writes the
# resolved SDC and the timing models.
REPAIR_VIEWS_MAKE = $(REPAIR_MAKE) SPARES_IDCODE=$(REPAIR_IDCODE) SPARES_TAP_DOC=doc/release_3.1.1/interface_tap.rst \
    SPARES_RELEASE_DIR=views/release_3.1.1 SPARES_SPEF_DIR=build/signoff/sfu_repair/parasitics \
    HANDOFF_SCRIPT=flow/speed/handoff.tcl STANDIN_SDC_DIR=constraints/repair \
    HANDOFF_INPUTS="flow/speed/handoff.tcl flow/handoff.tcl flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl \
    constraints/sfu_common.sdc $(wildcard constraints/repair/*.sdc)"

.PHONY: repair-handoff repair-handoff-cases repair-release-views repair-views-at-top

repair-handoff: repair-gds
	$(REPAIR_VIEWS_MAKE) spares-handoff

repair-handoff-cases: repair-handoff
	$(REPAIR_VIEWS_MAKE) spares-handoff-cases

repair-release-views: repair-handoff
	$(REPAIR_VIEWS_MAKE) spares-release-views

repair-views-at-top: repair-handoff
	$(REPAIR_VIEWS_MAKE) spares-views-at-top

# ----------------------------------------------------------------------------
# Testbench before the repair
# ----------------------------------------------------------------------------
# The repair's bench must fail on release 3.1's RTL in the runs and with
# the messages that each case in tests/cases/repair_before_*.txt names,
# and pass on the repair's. Each bench runs in a folder of its own, since
# the simulator reads the bench's includes from the current folder.
REPAIR_BEFORE_CASES := $(sort $(wildcard tests/cases/repair_before_*.txt))
REPAIR_BEFORE       := $(REPAIR)/bench_before
REPAIR_BENCH_CELLS  := $(REPAIR)/bench_cells/asap7_cells.v

ifneq ($(SPARES),$(REPAIR))
$(REPAIR_BENCH_CELLS): scripts/sim_cells.py $(REPAIR_SRC)/applied
	FLOW_HOME=$(FLOW_HOME) python3 scripts/sim_cells.py --project-cells $(REPAIR_SRC)/tb/cells $@
endif

.PHONY: repair-bench-cases

repair-bench-cases: $(REPAIR_SRC)/applied $(SPARES_SRC)/applied $(REPAIR_BENCH_CELLS)
	@[ -n "$(REPAIR_BEFORE_CASES)" ] || { echo "$@: no case found"; exit 1; }
	@rm -rf $(REPAIR_BEFORE); status=0; \
	for case in $(REPAIR_BEFORE_CASES); do \
	    work=$(REPAIR_BEFORE)/$$(basename $$case .txt); \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$run" ] && [ -n "$$word" ] || { echo "$$case: no 'run:' or 'expect:' line"; status=1; continue; }; \
	    for copy in release_3.1 repair; do \
	        mkdir -p $$work/$$copy && ln -s $(CURDIR)/tests $$work/$$copy/tests; \
	        cp -r $(REPAIR_SRC)/tb $$work/$$copy/; \
	    done; \
	    cp -r $(SPARES_SRC)/rtl $$work/release_3.1/; cp -r $(REPAIR_SRC)/rtl $$work/repair/; \
	    sed -i "s/32'h75F7_5001/32'h55F7_5001/" $$work/release_3.1/tb/sfu_tb_tap.svh; \
	    for copy in release_3.1 repair; do \
	        (cd $$work/$$copy && $(RELEASE_BENCH_SIM) $(patsubst $(REPAIR_SRC)/%,%,$(REPAIR_RTL)) tb/sfu_tb.sv \
	            $(CURDIR)/$(REPAIR_BENCH_CELLS) $$run +period_ns=1.066667 > run.log 2>&1); \
	    done; \
	    found=$$(grep "BENCH FAIL" $$work/release_3.1/run.log | grep -F "$$word" | head -n 1 | cut -c1-120); \
	    if grep -q "BENCH FAIL" $$work/repair/run.log || [ "$$(tail -n 1 $$work/repair/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: the repair does not pass '$$run' (log $$work/repair/run.log)"; status=1; \
	    elif [ -z "$$found" ] || [ "$$(tail -n 1 $$work/release_3.1/run.log)" = "BENCH PASS" ]; then \
	        echo "$$case: release 3.1 gives no BENCH FAIL naming '$$word' (log $$work/release_3.1/run.log)"; status=1; \
	    else echo "$$case: release 3.1 fails as it should: $$found"; fi; \
	done; exit $$status

# A check that release 3.1 passes too is held by a patch of the repair's
# RTL instead, which must make the named run fail while the unpatched
# sources pass it
REPAIR_PATCH_CASES := $(sort $(wildcard tests/cases/repair_bench_*.patch))

.PHONY: repair-bench-patch-cases

repair-bench-patch-cases: $(REPAIR_SRC)/applied $(REPAIR_BENCH_CELLS)
	$(call release_bench_cases,$(REPAIR_SRC),$(REPAIR_PATCH_CASES),$(REPAIR)/bench_patch_cases,$(REPAIR_RTL),1.066667,$(REPAIR_BENCH_CELLS))

# ----------------------------------------------------------------------------
# Reach of the shader reset
# ----------------------------------------------------------------------------
# No table pin, table clock gate or MBIST status register may lie behind
# the shader reset's synchronizer without a register between, and every
# table's write enable must lie behind the intake's registered copy of the
# reset, on the final layout. Release 3.1's final layout must fail, and a
# missing layout must stop the check.
RESET_REACH      = FLOW_HOME=$(FLOW_HOME) timeout 900 $(OPENROAD) -no_init -threads 4 -exit scripts/check_reset_reach.tcl
RESET_REACH_LOGS = $(REPAIR)/reset_reach

.PHONY: check-reset-reach check-reset-reach-cases

check-reset-reach:
	@mkdir -p $(RESET_REACH_LOGS)
	@NL_DEF=$(REPAIR)/final/sfu_final.def $(RESET_REACH) > $(RESET_REACH_LOGS)/final.log 2>&1; status=$$?; \
	sed -n '/^check reset reach/,$$p; /cannot run/p' $(RESET_REACH_LOGS)/final.log; exit $$status

check-reset-reach-cases:
	@mkdir -p $(RESET_REACH_LOGS)
	@log=$(RESET_REACH_LOGS)/release_3.1.log; NL_DEF=$(SPARES)/final/sfu_final.def $(RESET_REACH) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^table_pins *FAIL" $$log; then \
	    echo "check-reset-reach-cases: release 3.1's layout fails as it should: $$(grep '^table_pins' $$log)"; \
	else echo "check-reset-reach-cases: release 3.1's layout gave exit $$status (log $$log)"; exit 1; fi
	@log=$(RESET_REACH_LOGS)/missing.log; NL_DEF=$(REPAIR)/missing.def $(RESET_REACH) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "cannot run" $$log; then \
	    echo "check-reset-reach-cases: a missing layout stops the check as it should"; \
	else echo "check-reset-reach-cases: a missing layout gave exit $$status (log $$log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Stuck-at coverage estimate
# ----------------------------------------------------------------------------
# Release 3.1's settings: the spare gates left out of the universe.
# make coverage-estimate NL_RELEASE=3.1.1 runs on release 3.1.1's final
# netlist.
ifeq ($(NL_RELEASE),3.1.1)
COVERAGE_WORK  ?= build/coverage_repair
COVERAGE_FLAGS ?= $(SPARES_COVERAGE_FLAGS)
endif

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Release 3.1's checks of the floorplan, the placed and routed layout, the
# hand-off and the spares on the repair's build folder, with its version,
# then the reach of the shader reset and the netlist checks of release
# 3.1.1. Every step runs whatever an
# earlier one gave.
.PHONY: repair-own-checks ci-repair-rtl ci-repair-place

repair-own-checks:
	@status=0; \
	$(REPAIR_VIEWS_MAKE) spares-check-floorplan spares-check-final spares-check-floorplan-cases \
	    spares-handoff-cases || status=1; \
	$(REPAIR_MAKE) spares-check spares-check-cases SPARES_CHECK_VERSION=7 || status=1; \
	$(MAKE) --no-print-directory check-reset-reach check-reset-reach-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=3.1.1 || status=1; \
	echo "repair-own-checks: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-repair-rtl: repair-sources spares-sources
	signoff run signoff/sfu_repair.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_repair
	$(MAKE) --no-print-directory repair-bench-cases repair-bench-patch-cases

# Through placement with the spare groups and chains, held to the floorplan,
# scan and spare targets with their bad inputs, and the early sign-off
ci-repair-place: $(PNR)/1_floorplan.odb
	$(MAKE) --no-print-directory repair-place REPAIR_THREADS=4
	$(REPAIR_MAKE) SPARES_THREADS=4 spares-check-floorplan spares-check-floorplan-cases
	$(MAKE) --no-print-directory repair-early
	$(REPAIR_MAKE) spares-check spares-check-cases SPARES_CHECK_VERSION=7 SPARES_CHECK_DEF=$(REPAIR)/pnr/6_detail_place.def

# ----------------------------------------------------------------------------
# Paths of the MBIST-active register
# ----------------------------------------------------------------------------
# Setup and hold slack from the register in the mbist mode at SS and FF,
# on a sign-off run's layout and parasitics, under the repair's mode file
# and under release 3.1's, which holds the register and times none. A
# register that is not there must stop the report.
#   make report-register-slack SLACK_RUN=build/signoff/sfu_repair
SLACK_RUN      ?= build/signoff/sfu_repair
REGISTER_SLACK  = FLOW_HOME=$(FLOW_HOME) SLACK_ODB=$(SLACK_RUN)/layout/final.odb SLACK_FROM='$(1)' \
                  SLACK_SDC=$(2) SLACK_CORNER=$(3) SLACK_SPEF=$(SLACK_RUN)/parasitics/$(3).spef \
                  timeout 900 $(OPENROAD) -no_init -threads 4 -exit scripts/register_slack.tcl

.PHONY: report-register-slack

report-register-slack:
	@status=0; for sdc in constraints/repair/sfu_mbist.sdc constraints/sfu_mbist.sdc; do for corner in SS FF; do \
	    log=$(SLACK_RUN)/register_slack_$$(basename $$(dirname $$sdc))_$$corner.txt; \
	    $(call REGISTER_SLACK,u_mbist.mbist_active_reg*,$$sdc,$$corner) > $$log 2>&1 || status=1; \
	    sed -n '/^register slack: from/,$$p' $$log; grep "cannot run" $$log; \
	done; done; \
	log=$(SLACK_RUN)/register_slack_missing.txt; \
	$(call REGISTER_SLACK,u_mbist.missing_reg*,constraints/repair/sfu_mbist.sdc,SS) > $$log 2>&1; \
	if [ $$? -eq 2 ] && grep -q "cannot run" $$log; then echo "a missing register stops the report as it should"; \
	else echo "a missing register did not stop the report (log $$log)"; status=1; fi; exit $$status
