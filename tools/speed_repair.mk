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

# ----------------------------------------------------------------------------
# Floorplan checks and pictures
# ----------------------------------------------------------------------------
# Release 2.0's floorplan check and its bad inputs, held to release 1.0's
# power grid stage
.PHONY: speed-repair-check-floorplan speed-repair-check-cases

speed-repair-check-floorplan: speed-repair-synth
	$(SPEED_REPAIR_MAKE) speed-check-floorplan

speed-repair-check-cases: speed-repair-synth
	$(SPEED_REPAIR_MAKE) speed-check-cases

SPEED_REPAIR_PICTURES = $(IMAGES)/sfu_1ghz_repair_placement.png $(IMAGES)/sfu_1ghz_repair_routing.png

speed-repair-pictures: $(SPEED_REPAIR_PICTURES)

$(IMAGES)/sfu_1ghz_repair_placement.png: $(SPEED_REPAIR)/pnr/6_detail_place.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(SPEED_REPAIR)/pnr/6_detail_place.def PICTURE_PNG=$@ PICTURE_MODE=placement $(PICTURE) \
	    > $(SPEED_REPAIR)/logs/picture_placement.log 2>&1
	@$(SHRINK)

$(IMAGES)/sfu_1ghz_repair_routing.png: $(SPEED_REPAIR)/pnr/11_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(SPEED_REPAIR)/final/sfu_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) \
	    > $(SPEED_REPAIR)/logs/picture_routing.log 2>&1
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Reach of the shader reset
# ----------------------------------------------------------------------------
# Release 3.1.1's check on release 2.0.1's final layout, with its 1.0 GHz
# functional mode file. Release 2.0's final layout must fail, and a missing
# layout must stop the check.
SPEED_REPAIR_REACH      = NL_SDC=$(SPEED_REPAIR_SDC_DIR)/sfu_func.sdc $(RESET_REACH)
SPEED_REPAIR_REACH_LOGS = $(SPEED_REPAIR)/reset_reach

.PHONY: speed-repair-check-reset-reach speed-repair-check-reset-reach-cases

speed-repair-check-reset-reach:
	@mkdir -p $(SPEED_REPAIR_REACH_LOGS)
	@NL_DEF=$(SPEED_REPAIR)/final/sfu_final.def $(SPEED_REPAIR_REACH) > $(SPEED_REPAIR_REACH_LOGS)/final.log 2>&1; \
	status=$$?; sed -n '/^check reset reach/,$$p; /cannot run/p' $(SPEED_REPAIR_REACH_LOGS)/final.log; exit $$status

speed-repair-check-reset-reach-cases:
	@mkdir -p $(SPEED_REPAIR_REACH_LOGS)
	@log=$(SPEED_REPAIR_REACH_LOGS)/release_2.0.log; NL_DEF=$(SPEED_FINAL)/sfu_final.def $(SPEED_REPAIR_REACH) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^table_pins *FAIL" $$log; then \
	    echo "$@: release 2.0's layout fails as it should: $$(grep '^table_pins' $$log)"; \
	else echo "$@: release 2.0's layout gave exit $$status (log $$log)"; exit 1; fi
	@log=$(SPEED_REPAIR_REACH_LOGS)/missing.log; NL_DEF=$(SPEED_REPAIR)/missing.def $(SPEED_REPAIR_REACH) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q "cannot run" $$log; then echo "$@: a missing layout stops the check as it should"; \
	else echo "$@: a missing layout gave exit $$status (log $$log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Paths of the MBIST-active register
# ----------------------------------------------------------------------------
# Setup and hold slack from the register in the mbist mode at SS and FF on
# each sign-off run's layout and parasitics, under the repair's mode file
# and under the mode file of the release it replaces, which holds the
# register and times none. A register that is not there must stop the
# report.
#   make speed-repair-register-slack
# $(1) sign-off run folder, $(2) repair's mode file, $(3) replaced release's mode file
define speed_repair_slack
for sdc in $(2) $(3); do for corner in SS FF; do \
    log=$(1)/register_slack_$$(basename $$(dirname $$sdc))_$$corner.txt; \
    $(call REGISTER_SLACK_AT,$(1),u_mbist.mbist_active_reg*,$$sdc,$$corner) > $$log 2>&1 || status=1; \
    echo "== $(1) $$sdc $$corner"; sed -n '/^register slack: from/,$$p' $$log; grep "cannot run" $$log; \
done; done
endef
REGISTER_SLACK_AT = FLOW_HOME=$(FLOW_HOME) SLACK_ODB=$(1)/layout/final.odb SLACK_FROM='$(2)' \
                    SLACK_SDC=$(3) SLACK_CORNER=$(4) SLACK_SPEF=$(1)/parasitics/$(4).spef \
                    timeout 900 $(OPENROAD) -no_init -threads 4 -exit scripts/register_slack.tcl

.PHONY: speed-repair-register-slack

speed-repair-register-slack:
	@status=0; \
	$(call speed_repair_slack,build/signoff/sfu_1ghz_repair,$(SPEED_REPAIR_SDC_DIR)/sfu_mbist.sdc,constraints/1ghz/sfu_mbist.sdc); \
	$(call speed_repair_slack,build/signoff/sfu_eco_repair,constraints/eco_repair/sfu_mbist.sdc,constraints/sfu_mbist.sdc); \
	log=build/signoff/sfu_1ghz_repair/register_slack_missing.txt; \
	$(call REGISTER_SLACK_AT,build/signoff/sfu_1ghz_repair,u_mbist.missing_reg*,$(SPEED_REPAIR_SDC_DIR)/sfu_mbist.sdc,SS) \
	    > $$log 2>&1; \
	if [ $$? -eq 2 ] && grep -q "cannot run" $$log; then echo "a missing register stops the report as it should"; \
	else echo "a missing register did not stop the report (log $$log)"; status=1; fi; exit $$status

# ----------------------------------------------------------------------------
# Stuck-at coverage estimate
# ----------------------------------------------------------------------------
# make coverage-estimate NL_RELEASE=2.0.1 runs on release 2.0.1's final
# netlist
ifeq ($(NL_RELEASE),2.0.1)
COVERAGE_WORK ?= build/coverage_1ghz_repair
endif

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Release 2.0's floorplan checks and hand-off cases on the repair's build
# folders, the reach of the shader reset, the netlist checks of release
# 2.0.1 and the MBIST-active register's slack. Every step runs whatever an
# earlier one gave.
.PHONY: speed-repair-own-checks ci-speed-repair-rtl ci-speed-repair-place

speed-repair-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory speed-repair-check-floorplan speed-repair-check-cases || status=1; \
	$(MAKE) --no-print-directory speed-repair-handoff-cases || status=1; \
	$(MAKE) --no-print-directory speed-repair-check-reset-reach speed-repair-check-reset-reach-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=2.0.1 || status=1; \
	$(MAKE) --no-print-directory speed-repair-register-slack || status=1; \
	echo "speed-repair-own-checks: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-speed-repair-rtl: speed-repair-sources
	signoff run signoff/sfu_1ghz_repair.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_1ghz_repair
	signoff run signoff/sfu_eco_repair.toml --only lock,design,bench --out build/signoff/ci_eco_repair
	$(MAKE) --no-print-directory speed-repair-bench-cases speed-repair-bench-patch-cases

# Through placement, held to the floorplan and scan targets and release
# 1.0's outline and pins with their bad inputs, and the early sign-off
ci-speed-repair-place: $(PNR)/2_pdn.odb
	$(MAKE) --no-print-directory speed-repair-place SPEED_REPAIR_THREADS=4
	$(MAKE) --no-print-directory speed-repair-check-floorplan speed-repair-check-cases SPEED_REPAIR_THREADS=4
	$(MAKE) --no-print-directory speed-repair-early SPEED_REPAIR_THREADS=4
