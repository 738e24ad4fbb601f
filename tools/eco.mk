# ============================================================================
# eco.mk : release 1.1, the test ECO on release 1.0's routed database
# ============================================================================

ECO          := build/sfu_eco
ECO_SRC      := $(ECO)/src
# Applied in name order to a copy of the released rtl/ and tb/
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(shell find rtl tb -type f)

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_RELEASED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES)" > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The sign-off proves the ECO's netlist against this one
ECO_SYNTH  := $(ECO)/synth
ECO_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth eco eco-layout eco-handoff eco-release-views eco-lef-cases eco-picture report-enable-slack \
        eco-bench-cases

eco-synth: $(ECO_SYNTH)/sfu_synth.v

# The hand-off's make, which names this netlist as its own, has the rule of
# synth.mk for it
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH)/sfu_synth.v)
$(ECO_SYNTH)/sfu_synth.v: $(ECO_SRC)/applied tools/synth.tcl eco/design.json $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL)"
endif

# ----------------------------------------------------------------------------
# Layout stages on release 1.0's database
# ----------------------------------------------------------------------------
ECO_PNR     := $(ECO)/pnr
ECO_REPORTS := $(ECO)/reports
ECO_FINAL   := $(ECO)/final
ECO_LOGS    := $(ECO)/logs
ECO_START   := build/sfu/pnr/11_eco.odb
ECO_STAMPS  := $(ECO)/stamps

ECO_KEEPOUT := $(ECO)/keepout.txt
ECO_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(ECO_PNR) FLOW_REPORTS=$(ECO_REPORTS) \
          FLOW_FINAL=$(ECO_FINAL) FLOW_HOOKS=tools/pnr_hooks.tcl FLOW_ECO_START=$(ECO_START) \
          FLOW_ECO_KEEPOUT=$(ECO_KEEPOUT)
ECO_COMMON = $(FLOW_COMMON) flow/eco_config.tcl scripts/eco_sites.tcl scripts/design_query.tcl

# Stamps of their own, so that the hand-off's make, which has another
# build folder, finds the same ones
eco_stamp = $(patsubst %,$(ECO_STAMPS)/%.sha,$(1))

$(ECO_STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

# $(1) checkpoint, $(2) script, $(3) further inputs
define eco_stage
$(ECO_PNR)/$(1).odb: $(call eco_stamp,flow/$(2).tcl $(ECO_COMMON) $(3))
	@mkdir -p $(ECO_PNR) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: $(1)"
	@$(ECO_ENV) $(ROUTER) -exit flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(ECO_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(ECO_LOGS)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^eco: [0-9]" $(ECO_LOGS)/$(1).log || true
	@grep -h "^$(1) " $(ECO_REPORTS)/summary.txt 2>/dev/null | tail -n 1 || true
endef

# Where release 1.0's abstract has no metal, shrunk by the margins that
# flow/eco_config.tcl explains
ECO_KEEPOUT_MARGINS = $(shell sed -n 's/^set eco_keepout_margins *{\(.*\)}/\1/p' flow/eco_config.tcl | tr ' ' ',')

$(ECO_KEEPOUT): views/release_1.0/sfu.lef scripts/lef_regions.py flow/eco_config.tcl
	@mkdir -p $(ECO)
	$(KLAYOUT_PY) scripts/lef_regions.py keepout $< $(ECO_KEEPOUT_MARGINS) $@

$(eval $(call eco_stage,12_eco_edit,eco_edit,$(ECO_START)))
$(eval $(call eco_stage,13_eco_route,eco_route,$(ECO_PNR)/12_eco_edit.odb $(ECO_KEEPOUT)))
$(eval $(call eco_stage,14_eco_final,eco_final,$(ECO_PNR)/13_eco_route.odb scripts/scan.tcl scripts/clock_report.tcl))

eco-layout: $(ECO_PNR)/14_eco_final.odb

# ----------------------------------------------------------------------------
# GDS and hand-off of release 1.1
# ----------------------------------------------------------------------------
# The hand-off rules serve the ECO with its own build folder, its last stage
# and the interface document of release 1.1
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) LAST_STAGE=14_eco_final SYNTH_NETLIST=$(ECO_SYNTH)/sfu_synth.v \
           HANDOFF_TAP_DOC=doc/release_1.1/interface_tap.rst RELEASE_DIR=views
ECO_HANDOFF  := $(ECO)/handoff
LEF_REGIONS   = $(KLAYOUT_PY) scripts/lef_regions.py
RELEASED_LEF := views/release_1.0/sfu.lef

# The ECO's own abstract, as the views step writes it, must lie within
# release 1.0's on every layer, with the same pins. Release 1.0's abstract
# is then release 1.1's too, so a top level keeps the one it has.
eco-handoff: eco-layout
	$(ECO_MAKE) $(ECO_FINAL)/sfu_final.gds $(ECO_HANDOFF)/sfu.v
	@mkdir -p $(ECO_LOGS)
	@$(LEF_REGIONS) within $(RELEASED_LEF) $(ECO)/handoff_work/sfu.lef > $(ECO_LOGS)/lef_within.log 2>&1; \
	    status=$$?; tail -n 1 $(ECO_LOGS)/lef_within.log; [ $$status -eq 0 ]
	@cmp -s $(RELEASED_LEF) $(ECO_HANDOFF)/sfu.lef || cp $(RELEASED_LEF) $(ECO_HANDOFF)/sfu.lef
	$(ECO_MAKE) handoff

eco-release-views: eco-handoff
	$(ECO_MAKE) release-views

eco: eco-synth eco-handoff

# An obstruction beyond the released abstract, a moved pin and a missing
# file must each stop the check of the abstract
ECO_LEF_CASES := $(ECO)/lef_cases

eco-lef-cases:
	@mkdir -p $(ECO_LEF_CASES)
	@awk '{print} /^    LAYER M6 ;/ && !done {print "     RECT  40.0 60.0 44.0 61.0 ;"; done=1}' \
	    $(ECO)/handoff_work/sfu.lef > $(ECO_LEF_CASES)/outside.lef
	@awk '/^  PIN clk$$/{pin=1} pin && /RECT/ && !done {$$2 = $$2 + 0.5; $$4 = $$4 + 0.5; done=1} {print}' \
	    $(ECO)/handoff_work/sfu.lef > $(ECO_LEF_CASES)/moved_pin.lef
	@for case in outside:1 moved_pin:1 missing:2; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    $(LEF_REGIONS) within $(RELEASED_LEF) $(ECO_LEF_CASES)/$$name.lef > $(ECO_LEF_CASES)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq $$expected ]; then echo "eco-lef-cases: $$name stops the check as it should: $$(tail -n 1 $(ECO_LEF_CASES)/$$name.log)"; \
	    else echo "eco-lef-cases: $$name gave exit $$status, not $$expected"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Picture of the ECO's cells
# ----------------------------------------------------------------------------
# Gates red and scan_en inverters cyan on the placement
ECO_PICTURE := doc/images/sfu_eco_cells.png
ECO_MARKS   := $(ECO)/picture_marks.txt

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_PNR)/14_eco_final.odb scripts/eco_picture.tcl
	@command -v convert > /dev/null || { echo "eco-picture: ImageMagick's convert is needed for the markers"; exit 1; }
	PICTURE_DEF=$(ECO_FINAL)/sfu_final.def PICTURE_PNG=$(ECO)/picture.png PICTURE_MARKS=$(ECO_MARKS) \
	    QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) timeout 600 $(OPENROAD) -no_init -exit scripts/eco_picture.tcl \
	    > $(ECO_LOGS)/picture.log 2>&1 || { tail -n 5 $(ECO_LOGS)/picture.log; exit 1; }
	@set --; while read x y name; do \
	    case $$name in *scan_en*) colour=cyan ;; *) colour=red ;; esac; \
	    set -- "$$@" -stroke $$colour -strokewidth 2 -fill none -draw "circle $$x,$$y $$((x + 7)),$$y"; \
	done < $(ECO_MARKS); \
	convert $(ECO)/picture.png "$$@" -colors 32 $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Slack of the tables' enable paths
# ----------------------------------------------------------------------------
# From a sign-off's layout and parasitics, at SS in the modes that time the
# tables:  make report-enable-slack SLACK_RUN=build/signoff/sfu
SLACK_RUN ?= build/signoff/sfu_eco

report-enable-slack:
	@for mode in func capture mbist; do \
	    SLACK_ODB=$(SLACK_RUN)/layout/final.odb SLACK_SPEF=$(SLACK_RUN)/parasitics/SS.spef SLACK_MODE=$$mode \
	    SLACK_CORNER=SS FLOW_HOME=$(FLOW_HOME) timeout 900 $(OPENROAD) -no_init -exit scripts/enable_slack.tcl \
	        > $(SLACK_RUN)/enable_slack_$$mode.txt 2>&1; status=$$?; \
	    grep -A 3 "^enable slack: mode" $(SLACK_RUN)/enable_slack_$$mode.txt || grep "cannot run" $(SLACK_RUN)/enable_slack_$$mode.txt; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bad inputs of release 1.1's bench checks
# ----------------------------------------------------------------------------
# Each case patches a copy of the patched sources, runs the one bench run
# that its 'run:' line names, and must end in a BENCH FAIL that names the
# text of its 'expect:' line. The simulator looks for the bench's includes
# (tb/...) in the current folder ahead of -I, so each copy runs in its own
# folder, with a link to the bench's data in tests/; run from the project
# root, the cases read the released headers, whose IDCODE is release 1.0's.
ECO_BENCH_CASES := $(sort $(wildcard tests/cases/eco_bench_*.patch))
ECO_BENCH_WORK  := $(ECO)/bench_cases

eco-bench-cases: $(ECO_SRC)/applied
	@status=0; for case in $(ECO_BENCH_CASES); do \
	    name=$$(basename $$case .patch); work=$(ECO_BENCH_WORK)/$$name; \
	    rm -rf $$work && mkdir -p $$work && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$work/; \
	    patch -s -p1 -d $$work < $$case || { echo "$$case: does not apply"; status=1; continue; }; \
	    run=$$(sed -n 's/^# run: //p' $$case); word=$$(sed -n 's/^# expect: //p' $$case); \
	    files="tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v \
	        $$(echo $(ECO_RTL) | sed 's#$(ECO_SRC)/##g') tb/sfu_tb.sv"; \
	    ln -s $(CURDIR)/tests $$work/tests; \
	    (cd $$work && timeout 300 poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -I . --top sfu_tb $$files \
	        $$run +period_ns=1.066667 > run.log 2>&1); \
	    if [ -n "$$word" ] && grep "BENCH FAIL" $$work/run.log | grep -qF "$$word" && \
	        [ "$$(tail -n 1 $$work/run.log)" != "BENCH PASS" ]; then \
	        echo "$$case: fails as it should: $$(grep "BENCH FAIL" $$work/run.log | grep -F "$$word" | head -n 1 | cut -c1-120)"; \
	    else echo "$$case: no BENCH FAIL naming '$$word' (log $$work/run.log)"; status=1; fi; \
	done; [ -n "$(ECO_BENCH_CASES)" ] || { echo "eco-bench-cases: no case found"; status=1; }; exit $$status
