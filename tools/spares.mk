# ============================================================================
# spares.mk : release 3.1, the compact die with spare cells
# ============================================================================

SPARES         := build/sfu_spares
SPARES_SRC     := $(SPARES)/src
# Release 1.1's patches, then release 3.0's, then release 3.1's, in name order
SPARES_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard compact/*.patch)) $(sort $(wildcard spares/*.patch))

.PHONY: spares-sources spares-synth spares-layout spares-place spares-global-route spares-route \
        spares-gds spares-pictures spares-early spares-congestion spares-drc-windows

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
spares-sources: $(SPARES_SRC)/applied

$(SPARES_SRC)/applied: $(SPARES_PATCHES) $(ECO_RELEASED)
	rm -rf $(SPARES_SRC)
	mkdir -p $(SPARES_SRC)
	cp -r rtl tb $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do \
	    patch -p1 -s -N -d $(SPARES_SRC) < $$patch || { echo "spares: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(SPARES_PATCHES)" > $@

# ----------------------------------------------------------------------------
# Synthesis at 937.5 MHz with release 1.0's constraints
# ----------------------------------------------------------------------------
# The revision cells carry the dont_touch attribute in the RTL, so the
# synthesis script is release 1.0's
SPARES_SYNTH := $(SPARES)/synth
SPARES_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("spares/design.json"))["files"]))')

spares-synth: $(SPARES_SYNTH)/sfu_synth.v

ifneq ($(SYNTH_NETLIST),$(SPARES_SYNTH)/sfu_synth.v)
$(SPARES_SYNTH)/sfu_synth.v: $(SPARES_SRC)/applied tools/synth.tcl spares/design.json $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SPARES_SYNTH) SYNTH_NETLIST=$@ RTL_FILES="$(SPARES_RTL)"
endif

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Release 3.0's floorplan and stage scripts with release 3.1's settings,
# which reach them through the stage hook, release 2.0's global route with
# its SLVT recovery, and release 3.1's own stages for the spare groups and
# the chains that take their flops, in a build folder of its own
SPARES_PNR     := $(SPARES)/pnr
SPARES_REPORTS := $(SPARES)/reports
SPARES_FINAL   := $(SPARES)/final
SPARES_LOGS    := $(SPARES)/logs
SPARES_STAMPS  := $(SPARES)/stamps
SPARES_THREADS ?= 8
SPARES_ECO_EDITS ?= flow/speed/eco_edits.tcl

SPARES_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_NETLIST=$(SPARES_SYNTH)/sfu_synth.v FLOW_SDC=$(FLOW_SDC) \
             FLOW_RESULTS=$(SPARES_PNR) FLOW_REPORTS=$(SPARES_REPORTS) FLOW_FINAL=$(SPARES_FINAL) \
             FLOW_HOOKS=flow/spares/hooks.tcl FLOW_THREADS=$(SPARES_THREADS) FLOW_ECO_EDITS=$(SPARES_ECO_EDITS)
SPARES_COMMON = flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl flow/compact/hooks.tcl flow/compact/config.tcl \
                flow/spares/hooks.tcl $(wildcard constraints/*.sdc)

spares_stamp = $(patsubst %,$(SPARES_STAMPS)/%.sha,$(1))

$(SPARES_STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

# $(1) checkpoint, $(2) script, $(3) further inputs
define spares_stage
$(SPARES_PNR)/$(1).odb: $(call spares_stamp,$(2) $(SPARES_COMMON) $(3))
	@mkdir -p $(SPARES_PNR) $(SPARES_REPORTS) $(SPARES_LOGS)
	@echo "spares: $(1)"
	@$(SPARES_ENV) $(ROUTER) -exit $(2) > $(SPARES_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(SPARES_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(SPARES_LOGS)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^$(1) " $(SPARES_REPORTS)/summary.txt 2>/dev/null | tail -n 1 || true
endef

SPARES_QUERY = scripts/design_query.tcl

$(eval $(call spares_stage,1_floorplan,flow/compact/floorplan.tcl,$(SPARES_SYNTH)/sfu_synth.v $(PNR)/1_floorplan.def \
    $(SPARES_QUERY)))
$(eval $(call spares_stage,2_pdn,flow/pdn.tcl,$(SPARES_PNR)/1_floorplan.odb $(SPARES_QUERY)))
$(eval $(call spares_stage,3_scan_swap,flow/scan_swap.tcl,$(SPARES_PNR)/2_pdn.odb scripts/scan.tcl $(SPARES_QUERY)))
$(eval $(call spares_stage,4_global_place,flow/global_place.tcl,$(SPARES_PNR)/3_scan_swap.odb))
$(eval $(call spares_stage,4_spares,flow/spares/spares.tcl,$(SPARES_PNR)/4_global_place.odb flow/spares/config.tcl \
    $(SPARES_QUERY)))
$(eval $(call spares_stage,5_scan_stitch,flow/spares/scan_stitch.tcl,$(SPARES_PNR)/4_spares.odb scripts/scan.tcl \
    flow/spares/config.tcl $(SPARES_QUERY)))
$(eval $(call spares_stage,6_detail_place,flow/detail_place.tcl,$(SPARES_PNR)/5_scan_stitch.odb))
$(eval $(call spares_stage,7_cts,flow/cts.tcl,$(SPARES_PNR)/6_detail_place.odb scripts/clock_report.tcl flow/spares/port_group.tcl \
    $(SPARES_QUERY)))
$(eval $(call spares_stage,8_global_route,flow/speed/global_route.tcl,$(SPARES_PNR)/7_cts.odb flow/speed/config.tcl))
$(eval $(call spares_stage,9_detail_route,flow/detail_route.tcl,$(SPARES_PNR)/8_global_route.odb))
$(eval $(call spares_stage,10_final,flow/final.tcl,$(SPARES_PNR)/9_detail_route.odb scripts/scan.tcl \
    scripts/clock_report.tcl))
$(eval $(call spares_stage,11_eco,flow/eco.tcl,$(SPARES_PNR)/10_final.odb scripts/scan.tcl $(SPARES_ECO_EDITS)))

spares-place: $(SPARES_PNR)/6_detail_place.odb
spares-global-route: $(SPARES_PNR)/8_global_route.odb
spares-route: $(SPARES_PNR)/9_detail_route.odb
spares-layout: $(SPARES_PNR)/11_eco.odb

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
#   make spares-timing TC_NETLIST=N.v TC_SPEF=S.spef TC_DIR=DIR
spares-timing:
	$(MAKE) --no-print-directory speed-timing SPEED_SDC_DIR=constraints TC_DIR=$(or $(TC_DIR),$(SPARES)/classes) \
	    TC_NETLIST=$(TC_NETLIST) TC_SPEF=$(TC_SPEF)

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
spares-gds: $(SPARES_FINAL)/sfu_final.gds

ifneq ($(FINAL),$(SPARES_FINAL))
$(SPARES_FINAL)/sfu_final.gds: $(SPARES_PNR)/11_eco.odb scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PY) scripts/merge_gds.py $(SPARES_FINAL)/sfu_final.def $@ > $(SPARES_LOGS)/gds.log 2>&1 || \
	    { tail -n 20 $(SPARES_LOGS)/gds.log; exit 1; }
endif

SPARES_PICTURES = $(IMAGES)/sfu_spares_placement.png $(IMAGES)/sfu_spares_routing.png

spares-pictures: $(SPARES_PICTURES)

# The placement with the spare groups and revision cells marked
$(IMAGES)/sfu_spares_placement.png: $(SPARES_PNR)/6_detail_place.odb scripts/spares_png.py
	@mkdir -p $(IMAGES)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/spares_png.py $(SPARES_PNR)/6_detail_place.def $@
	@$(SHRINK)

$(IMAGES)/sfu_spares_routing.png: $(SPARES_PNR)/11_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(SPARES_FINAL)/sfu_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) \
	    > $(SPARES_LOGS)/picture_routing.log 2>&1
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Early sign-off of the placed design
# ----------------------------------------------------------------------------
spares-early: $(SPARES_PNR)/6_detail_place.odb
	signoff run signoff/sfu_spares.toml --early $(SPARES_PNR)/6_detail_place.def --out build/signoff/early_spares

# ----------------------------------------------------------------------------
# Congestion and density by region
# ----------------------------------------------------------------------------
#   make spares-congestion MAP_STAGE=8_global_route
SPARES_MAP_OUT = $(SPARES_REPORTS)/congestion_$(MAP_STAGE)

spares-congestion: $(SPARES_PNR)/$(MAP_STAGE).odb
	@rm -f $(SPARES_MAP_OUT).txt $(SPARES_MAP_OUT).txt.csv
	@MAP_DEF=$(SPARES_PNR)/$(MAP_STAGE).def MAP_OUT=$(SPARES_MAP_OUT).txt FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    timeout 900 $(OPENROAD) -gui -no_init -threads 4 scripts/congestion_map.tcl > $(SPARES_LOGS)/congestion_$(MAP_STAGE).log 2>&1; \
	grep -q "cannot run" $(SPARES_LOGS)/congestion_$(MAP_STAGE).log && { grep "cannot run" $(SPARES_LOGS)/congestion_$(MAP_STAGE).log; exit 1; }; \
	tail -n 1 $(SPARES_MAP_OUT).txt 2>/dev/null | grep -q "^beside the tables" || \
	    { echo "spares-congestion: no verdict in $(SPARES_MAP_OUT).txt (log $(SPARES_LOGS)/congestion_$(MAP_STAGE).log)"; exit 1; }
	@cat $(SPARES_MAP_OUT).txt

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------
#   make spares-drc-windows SPARES_DRC_RUNS="build/signoff/sfu_spares build/signoff/drc_spares_seed2"
SPARES_DRC_RUNS ?= build/signoff/sfu_spares

spares-drc-windows:
	$(KLAYOUT_PY) scripts/drc_windows.py --def $(SPARES_FINAL)/sfu_final.def --expect 50 $(SPARES_DRC_RUNS)
