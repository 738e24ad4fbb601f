# ============================================================================
# speed.mk : release 2.0, the 1.0 GHz speed grade
# ============================================================================

SPEED         := build/sfu_1ghz
SPEED_SRC     := $(SPEED)/src
SPEED_SDC_DIR := constraints/1ghz
SPEED_SDC     := $(SPEED_SDC_DIR)/sfu_impl.sdc
# Release 1.1's patches, then release 2.0's, in name order
SPEED_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard speed/*.patch))

.PHONY: speed-sources speed-synth speed-layout speed-place speed-route speed-timing speed-first

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
speed-sources: $(SPEED_SRC)/applied

$(SPEED_SRC)/applied: $(SPEED_PATCHES) $(ECO_RELEASED)
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -r rtl tb $(SPEED_SRC)/
	for patch in $(SPEED_PATCHES); do \
	    patch -p1 -s -N -d $(SPEED_SRC) < $$patch || { echo "speed: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(SPEED_PATCHES)" > $@

# ----------------------------------------------------------------------------
# Synthesis at 1.0 GHz
# ----------------------------------------------------------------------------
SPEED_SYNTH := $(SPEED)/synth
SPEED_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("speed/design.json"))["files"]))')

speed-synth: $(SPEED_SYNTH)/sfu_synth.v

ifneq ($(SYNTH_NETLIST),$(SPEED_SYNTH)/sfu_synth.v)
$(SPEED_SYNTH)/sfu_synth.v: $(SPEED_SRC)/applied tools/synth.tcl speed/design.json constraints/sfu_common.sdc \
                            $(wildcard $(SPEED_SDC_DIR)/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SPEED_SYNTH) SYNTH_NETLIST=$@ RTL_FILES="$(SPEED_RTL)" \
	    SYNTH_SDC=$(SPEED_SDC)
endif

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Release 1.0's stage scripts where they serve as they stand, and the speed
# grade's own in flow/speed/, all in a build folder of its own. The speed
# grade's settings reach release 1.0's scripts through the stage hook, which
# each stage calls once its database is loaded.
SPEED_PNR     := $(SPEED)/pnr
SPEED_REPORTS := $(SPEED)/reports
SPEED_FINAL   := $(SPEED)/final
SPEED_LOGS    := $(SPEED)/logs
SPEED_STAMPS  := $(SPEED)/stamps
SPEED_THREADS ?= 8

SPEED_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_NETLIST=$(SPEED_SYNTH)/sfu_synth.v FLOW_SDC=$(SPEED_SDC) \
            FLOW_RESULTS=$(SPEED_PNR) FLOW_REPORTS=$(SPEED_REPORTS) FLOW_FINAL=$(SPEED_FINAL) \
            FLOW_HOOKS=flow/speed/hooks.tcl FLOW_THREADS=$(SPEED_THREADS) FLOW_ECO_EDITS=$(SPEED_ECO_EDITS)
SPEED_COMMON = flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl flow/speed/hooks.tcl flow/speed/config.tcl \
               constraints/sfu_common.sdc $(wildcard $(SPEED_SDC_DIR)/*.sdc)
SPEED_ECO_EDITS ?= flow/speed/eco_edits.tcl

speed_stamp = $(patsubst %,$(SPEED_STAMPS)/%.sha,$(1))

$(SPEED_STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

# $(1) checkpoint, $(2) script, $(3) further inputs
define speed_stage
$(SPEED_PNR)/$(1).odb: $(call speed_stamp,$(2) $(SPEED_COMMON) $(3))
	@mkdir -p $(SPEED_PNR) $(SPEED_REPORTS) $(SPEED_LOGS)
	@echo "speed: $(1)"
	@$(SPEED_ENV) $(ROUTER) -exit $(2) > $(SPEED_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(SPEED_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(SPEED_LOGS)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^$(1) " $(SPEED_REPORTS)/summary.txt 2>/dev/null | tail -n 1 || true
endef

SPEED_QUERY = scripts/design_query.tcl

$(eval $(call speed_stage,1_floorplan,flow/speed/floorplan.tcl,$(SPEED_SYNTH)/sfu_synth.v $(PNR)/1_floorplan.def))
$(eval $(call speed_stage,2_pdn,flow/pdn.tcl,$(SPEED_PNR)/1_floorplan.odb $(SPEED_QUERY)))
$(eval $(call speed_stage,3_scan_swap,flow/scan_swap.tcl,$(SPEED_PNR)/2_pdn.odb scripts/scan.tcl $(SPEED_QUERY)))
$(eval $(call speed_stage,4_global_place,flow/global_place.tcl,$(SPEED_PNR)/3_scan_swap.odb $(SPEED_QUERY)))
$(eval $(call speed_stage,5_scan_stitch,flow/scan_stitch.tcl,$(SPEED_PNR)/4_global_place.odb scripts/scan.tcl \
    $(SPEED_QUERY)))
$(eval $(call speed_stage,6_detail_place,flow/detail_place.tcl,$(SPEED_PNR)/5_scan_stitch.odb))
$(eval $(call speed_stage,7_cts,flow/cts.tcl,$(SPEED_PNR)/6_detail_place.odb \
    scripts/clock_report.tcl $(SPEED_QUERY)))
$(eval $(call speed_stage,8_global_route,flow/speed/global_route.tcl,$(SPEED_PNR)/7_cts.odb))
$(eval $(call speed_stage,9_detail_route,flow/detail_route.tcl,$(SPEED_PNR)/8_global_route.odb))
$(eval $(call speed_stage,10_final,flow/final.tcl,$(SPEED_PNR)/9_detail_route.odb scripts/scan.tcl \
    scripts/clock_report.tcl))
$(eval $(call speed_stage,11_eco,flow/eco.tcl,$(SPEED_PNR)/10_final.odb scripts/scan.tcl \
    $(SPEED_ECO_EDITS)))

speed-place: $(SPEED_PNR)/6_detail_place.odb
speed-route: $(SPEED_PNR)/9_detail_route.odb
speed-layout: $(SPEED_PNR)/11_eco.odb

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
# A layout's netlist and parasitics timed at one corner in one mode of the
# speed grade, with the failing endpoints counted by class
#   make speed-timing TC_NETLIST=N.v TC_SPEF=S.spef TC_DIR=DIR
TC_MODES   ?= func shift capture mbist
TC_CORNERS ?= SS FF
TC_DIR     ?= $(SPEED)/classes
TC_THREADS ?= 2
TC_MARGIN  ?=

speed-timing:
	@mkdir -p $(TC_DIR)
	@for mode in $(TC_MODES); do for corner in $(TC_CORNERS); do \
	    TC_NETLIST=$(TC_NETLIST) TC_SPEF=$(TC_SPEF) TC_SDC=$(SPEED_SDC_DIR)/sfu_$$mode.sdc TC_CORNER=$$corner TC_MARGIN=$(TC_MARGIN) \
	    TC_OUT=$(TC_DIR)/$${mode}_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    timeout 3600 $(OPENROAD) -no_init -threads $(TC_THREADS) -exit scripts/timing_classes.tcl \
	        > $(TC_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; status=0; \
	for mode in $(TC_MODES); do for corner in $(TC_CORNERS); do \
	    log=$(TC_DIR)/$${mode}_$$corner.log; echo "== $$mode $$corner"; \
	    grep -E "^(class|cones|worst|output)" $$log || { echo "speed-timing: $$log has no figures"; status=1; }; \
	done; done; exit $$status

# Release 1.1's final layout at 1.0 GHz, before any change
speed-first:
	$(MAKE) --no-print-directory speed-timing TC_NETLIST=$(ECO_FINAL)/sfu_final.v TC_SPEF=$(ECO_FINAL)/sfu_final.spef \
	    TC_DIR=$(SPEED)/first

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
.PHONY: speed-gds speed-pictures

speed-gds: $(SPEED_FINAL)/sfu_final.gds

# The hand-off's make, whose build folder is this one, has pnr.mk's rule
ifneq ($(FINAL),$(SPEED_FINAL))
$(SPEED_FINAL)/sfu_final.gds: $(SPEED_PNR)/11_eco.odb scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PY) scripts/merge_gds.py $(SPEED_FINAL)/sfu_final.def $@ > $(SPEED_LOGS)/gds.log 2>&1 || \
	    { tail -n 20 $(SPEED_LOGS)/gds.log; exit 1; }
endif

SPEED_PICTURES = $(IMAGES)/sfu_1ghz_placement.png $(IMAGES)/sfu_1ghz_routing.png

speed-pictures: $(SPEED_PICTURES)

$(IMAGES)/sfu_1ghz_placement.png: $(SPEED_PNR)/6_detail_place.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(SPEED_PNR)/6_detail_place.def PICTURE_PNG=$@ PICTURE_MODE=placement $(PICTURE) \
	    > $(SPEED_LOGS)/picture_placement.log 2>&1
	@$(SHRINK)

$(IMAGES)/sfu_1ghz_routing.png: $(SPEED_PNR)/11_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(SPEED_FINAL)/sfu_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) \
	    > $(SPEED_LOGS)/picture_routing.log 2>&1
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Early sign-off of the placed design
# ----------------------------------------------------------------------------
.PHONY: speed-early

speed-early: $(SPEED_PNR)/6_detail_place.odb
	signoff run signoff/sfu_1ghz.toml --early $(SPEED_PNR)/6_detail_place.def --out build/signoff/early_1ghz
