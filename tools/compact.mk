# ============================================================================
# compact.mk : release 3.0, the compact derivative
# ============================================================================

COMPACT         := build/sfu_compact
COMPACT_SRC     := $(COMPACT)/src
# Release 1.1's patches, then release 3.0's, in name order
COMPACT_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard compact/*.patch))

.PHONY: compact-sources compact-synth compact-layout compact-place compact-global-route compact-route \
        compact-timing compact-gds compact-pictures compact-early compact-congestion compact-drop-map compact-drc-windows

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
compact-sources: $(COMPACT_SRC)/applied

$(COMPACT_SRC)/applied: $(COMPACT_PATCHES) $(ECO_RELEASED)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	    patch -p1 -s -N -d $(COMPACT_SRC) < $$patch || { echo "compact: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(COMPACT_PATCHES)" > $@

# ----------------------------------------------------------------------------
# Synthesis at 937.5 MHz with release 1.0's constraints
# ----------------------------------------------------------------------------
COMPACT_SYNTH := $(COMPACT)/synth
COMPACT_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("compact/design.json"))["files"]))')

compact-synth: $(COMPACT_SYNTH)/sfu_synth.v

ifneq ($(SYNTH_NETLIST),$(COMPACT_SYNTH)/sfu_synth.v)
$(COMPACT_SYNTH)/sfu_synth.v: $(COMPACT_SRC)/applied tools/synth.tcl compact/design.json $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_SYNTH) SYNTH_NETLIST=$@ RTL_FILES="$(COMPACT_RTL)"
endif

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The derivative's own floorplan, and release 1.0's stage scripts with the
# derivative's settings, which reach them through the stage hook, all in a
# build folder of its own. The floorplan reads release 1.0's pins for their
# edges and order.
COMPACT_PNR     := $(COMPACT)/pnr
COMPACT_REPORTS := $(COMPACT)/reports
COMPACT_FINAL   := $(COMPACT)/final
COMPACT_LOGS    := $(COMPACT)/logs
COMPACT_STAMPS  := $(COMPACT)/stamps
COMPACT_THREADS ?= 8
COMPACT_ECO_EDITS ?= flow/speed/eco_edits.tcl

COMPACT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_NETLIST=$(COMPACT_SYNTH)/sfu_synth.v FLOW_SDC=$(FLOW_SDC) \
              FLOW_RESULTS=$(COMPACT_PNR) FLOW_REPORTS=$(COMPACT_REPORTS) FLOW_FINAL=$(COMPACT_FINAL) \
              FLOW_HOOKS=flow/compact/hooks.tcl FLOW_THREADS=$(COMPACT_THREADS) FLOW_ECO_EDITS=$(COMPACT_ECO_EDITS)
COMPACT_COMMON = flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl flow/compact/hooks.tcl flow/compact/config.tcl \
                 $(wildcard constraints/*.sdc)

compact_stamp = $(patsubst %,$(COMPACT_STAMPS)/%.sha,$(1))

$(COMPACT_STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

# $(1) checkpoint, $(2) script, $(3) further inputs
define compact_stage
$(COMPACT_PNR)/$(1).odb: $(call compact_stamp,$(2) $(COMPACT_COMMON) $(3))
	@mkdir -p $(COMPACT_PNR) $(COMPACT_REPORTS) $(COMPACT_LOGS)
	@echo "compact: $(1)"
	@$(COMPACT_ENV) $(ROUTER) -exit $(2) > $(COMPACT_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(COMPACT_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(COMPACT_LOGS)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^$(1) " $(COMPACT_REPORTS)/summary.txt 2>/dev/null | tail -n 1 || true
endef

COMPACT_QUERY = scripts/design_query.tcl

$(eval $(call compact_stage,1_floorplan,flow/compact/floorplan.tcl,$(COMPACT_SYNTH)/sfu_synth.v $(PNR)/1_floorplan.def \
    $(COMPACT_QUERY)))
$(eval $(call compact_stage,2_pdn,flow/pdn.tcl,$(COMPACT_PNR)/1_floorplan.odb $(COMPACT_QUERY)))
$(eval $(call compact_stage,3_scan_swap,flow/scan_swap.tcl,$(COMPACT_PNR)/2_pdn.odb scripts/scan.tcl $(COMPACT_QUERY)))
$(eval $(call compact_stage,4_global_place,flow/global_place.tcl,$(COMPACT_PNR)/3_scan_swap.odb))
$(eval $(call compact_stage,5_scan_stitch,flow/scan_stitch.tcl,$(COMPACT_PNR)/4_global_place.odb scripts/scan.tcl \
    $(COMPACT_QUERY)))
$(eval $(call compact_stage,6_detail_place,flow/detail_place.tcl,$(COMPACT_PNR)/5_scan_stitch.odb))
$(eval $(call compact_stage,7_cts,flow/cts.tcl,$(COMPACT_PNR)/6_detail_place.odb scripts/clock_report.tcl \
    $(COMPACT_QUERY)))
$(eval $(call compact_stage,8_global_route,flow/global_route.tcl,$(COMPACT_PNR)/7_cts.odb))
$(eval $(call compact_stage,9_detail_route,flow/detail_route.tcl,$(COMPACT_PNR)/8_global_route.odb))
$(eval $(call compact_stage,10_final,flow/final.tcl,$(COMPACT_PNR)/9_detail_route.odb scripts/scan.tcl \
    scripts/clock_report.tcl))
$(eval $(call compact_stage,11_eco,flow/eco.tcl,$(COMPACT_PNR)/10_final.odb scripts/scan.tcl $(COMPACT_ECO_EDITS)))

compact-place: $(COMPACT_PNR)/6_detail_place.odb
compact-global-route: $(COMPACT_PNR)/8_global_route.odb
compact-route: $(COMPACT_PNR)/9_detail_route.odb
compact-layout: $(COMPACT_PNR)/11_eco.odb

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
# A layout's netlist and parasitics timed in release 1.0's modes at 937.5 MHz
#   make compact-timing TC_NETLIST=N.v TC_SPEF=S.spef TC_DIR=DIR
compact-timing:
	$(MAKE) --no-print-directory speed-timing SPEED_SDC_DIR=constraints TC_DIR=$(or $(TC_DIR),$(COMPACT)/classes) \
	    TC_NETLIST=$(TC_NETLIST) TC_SPEF=$(TC_SPEF)

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
compact-gds: $(COMPACT_FINAL)/sfu_final.gds

ifneq ($(FINAL),$(COMPACT_FINAL))
$(COMPACT_FINAL)/sfu_final.gds: $(COMPACT_PNR)/11_eco.odb scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PY) scripts/merge_gds.py $(COMPACT_FINAL)/sfu_final.def $@ > $(COMPACT_LOGS)/gds.log 2>&1 || \
	    { tail -n 20 $(COMPACT_LOGS)/gds.log; exit 1; }
endif

COMPACT_PICTURES = $(IMAGES)/sfu_compact_placement.png $(IMAGES)/sfu_compact_routing.png \
                   $(IMAGES)/sfu_compact_congestion.png

compact-pictures: $(COMPACT_PICTURES)

$(IMAGES)/sfu_compact_placement.png: $(COMPACT_PNR)/6_detail_place.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(COMPACT_PNR)/6_detail_place.def PICTURE_PNG=$@ PICTURE_MODE=placement $(PICTURE) \
	    > $(COMPACT_LOGS)/picture_placement.log 2>&1
	@$(SHRINK)

$(IMAGES)/sfu_compact_routing.png: $(COMPACT_PNR)/11_eco.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(COMPACT_FINAL)/sfu_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) \
	    > $(COMPACT_LOGS)/picture_routing.log 2>&1
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Early sign-off of the placed design
# ----------------------------------------------------------------------------
compact-early: $(COMPACT_PNR)/6_detail_place.odb
	signoff run signoff/sfu_compact.toml --early $(COMPACT_PNR)/6_detail_place.def --out build/signoff/early_compact

# ----------------------------------------------------------------------------
# Congestion and density by region
# ----------------------------------------------------------------------------
# The usage map comes from the viewer's heat map, so the session runs under
# an offscreen display, where its exit status is not kept: the report's last
# line is the verdict.
#   make compact-congestion MAP_STAGE=8_global_route
MAP_STAGE ?= 8_global_route
MAP_OUT    = $(COMPACT_REPORTS)/congestion_$(MAP_STAGE)

compact-congestion: $(COMPACT_PNR)/$(MAP_STAGE).odb
	@rm -f $(MAP_OUT).txt $(MAP_OUT).txt.csv
	@MAP_DEF=$(COMPACT_PNR)/$(MAP_STAGE).def MAP_OUT=$(MAP_OUT).txt FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    timeout 900 $(OPENROAD) -gui -no_init -threads 4 scripts/congestion_map.tcl > $(COMPACT_LOGS)/congestion_$(MAP_STAGE).log 2>&1; \
	grep -q "cannot run" $(COMPACT_LOGS)/congestion_$(MAP_STAGE).log && { grep "cannot run" $(COMPACT_LOGS)/congestion_$(MAP_STAGE).log; exit 1; }; \
	tail -n 1 $(MAP_OUT).txt 2>/dev/null | grep -q "^beside the tables" || \
	    { echo "compact-congestion: no verdict in $(MAP_OUT).txt (log $(COMPACT_LOGS)/congestion_$(MAP_STAGE).log)"; exit 1; }
	@cat $(MAP_OUT).txt
	@python3 scripts/congestion_png.py $(MAP_OUT).txt.csv $(COMPACT_PNR)/$(MAP_STAGE).def $(MAP_OUT).png

# The first floorplan's map at global route, for the documents
$(IMAGES)/sfu_compact_congestion.png: $(COMPACT_PNR)/8_global_route.odb scripts/congestion_map.tcl scripts/congestion_png.py
	$(MAKE) --no-print-directory compact-congestion MAP_STAGE=8_global_route
	@mkdir -p $(IMAGES)
	cp $(COMPACT_REPORTS)/congestion_8_global_route.png $@
	@$(SHRINK)

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# Each rail's worst instance and the worst drop by band, from the sign-off's
# drop check, with the picture for the documents
compact-drop-map: build/signoff/sfu_compact/ir/VDD.voltage.csv
	python3 scripts/drop_map.py build/signoff/sfu_compact $(COMPACT_FINAL)/sfu_final.def $(COMPACT_REPORTS)/drop_map
	@mkdir -p $(IMAGES)
	cp $(COMPACT_REPORTS)/drop_map.png $(IMAGES)/sfu_compact_drop.png
	@if command -v convert > /dev/null; then convert $(IMAGES)/sfu_compact_drop.png -colors 16 $(IMAGES)/sfu_compact_drop.png; fi

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------
# The windows that release 3.0's sign-off runs drew, and those that none of
# them checked:
#   make compact-drc-windows COMPACT_DRC_RUNS="build/signoff/sfu_compact build/signoff/drc_compact_seed2"
COMPACT_DRC_RUNS ?= build/signoff/sfu_compact

compact-drc-windows:
	$(KLAYOUT_PY) scripts/drc_windows.py --def $(COMPACT_FINAL)/sfu_final.def --expect 50 $(COMPACT_DRC_RUNS)
