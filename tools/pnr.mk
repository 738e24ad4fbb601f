# ============================================================================
# pnr.mk : laypnr and OpenROAD command lines of the layout stages
# ============================================================================

ROUTER       ?= laypnr
OPENROAD     ?= openroad
KLAYOUT_PY   ?= $(PYTHON_EXE)
FLOW_HOME    ?= /opt/orfs/flow

PNR          := $(BUILD)/pnr
REPORTS      := $(BUILD)/reports
FINAL        := $(BUILD)/final
LOGS         := $(BUILD)/logs
STAMPS       := $(BUILD)/stamps

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
           FLOW_RESULTS=$(PNR) FLOW_REPORTS=$(REPORTS) FLOW_FINAL=$(FINAL) \
           FLOW_HOOKS=tools/pnr_hooks.tcl FLOW_ECO_EDITS=$(ECO_EDITS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when its file's content changes, so a stage runs
# again when what it reads changes, not when a file is merely touched
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
FLOW_COMMON = flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl $(wildcard constraints/*.sdc)

# Constraints that match nothing stop the stage that reads them
SDC_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# $(1) checkpoint, $(2) script, $(3) further inputs
define layout_stage
$(PNR)/$(1).odb: $(call stamp,flow/$(2).tcl $(FLOW_COMMON) $(3))
	@mkdir -p $(PNR) $(REPORTS) $(LOGS)
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(ROUTER) -exit flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(LOGS)/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(LOGS)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^$(1) " $(REPORTS)/summary.txt | tail -n 1 || true
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) scripts/design_query.tcl))
$(eval $(call layout_stage,2_pdn,pdn,$(PNR)/1_floorplan.odb scripts/design_query.tcl))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(PNR)/2_pdn.odb scripts/scan.tcl scripts/design_query.tcl))
$(eval $(call layout_stage,4_global_place,global_place,$(PNR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(PNR)/4_global_place.odb scripts/scan.tcl scripts/design_query.tcl))
$(eval $(call layout_stage,6_detail_place,detail_place,$(PNR)/5_scan_stitch.odb))
$(eval $(call layout_stage,7_cts,cts,$(PNR)/6_detail_place.odb scripts/clock_report.tcl scripts/design_query.tcl))
$(eval $(call layout_stage,8_global_route,global_route,$(PNR)/7_cts.odb))
$(eval $(call layout_stage,9_detail_route,detail_route,$(PNR)/8_global_route.odb))
$(eval $(call layout_stage,10_final,final,$(PNR)/9_detail_route.odb scripts/scan.tcl scripts/clock_report.tcl))
$(eval $(call layout_stage,11_eco,eco,$(PNR)/10_final.odb scripts/scan.tcl $(ECO_EDITS)))

# ----------------------------------------------------------------------------
# Checks, pictures and GDS
# ----------------------------------------------------------------------------
CHECK = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR)/1_floorplan.odb $(PNR)/$(CHECK_PLACED).odb
	@for stage in floorplan:1_floorplan placed:$(CHECK_PLACED); do \
	    FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(PNR)/$${stage#*:}.def \
	        $(CHECK) > $(LOGS)/check_$${stage%%:*}.log 2>&1; status=$$?; \
	    sed -n '/^check /,$$p; /^floorplan check:/p' $(LOGS)/check_$${stage%%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Each case must make the check fail, and so must a layout that is missing
check-cases: $(PNR)/$(CHECK_PLACED).odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=placed CHECK_DEF=$(PNR)/$(CHECK_PLACED).def CHECK_CASE=$$case \
	        $(CHECK) > $(LOGS)/check_$$(basename $$case .tcl).log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ]; then echo "check-cases: $$case fails the check as it should"; \
	    else echo "check-cases: $$case gave exit $$status, not a fault"; tail -3 $(LOGS)/check_$$(basename $$case .tcl).log; exit 1; fi; \
	done
	@FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=placed CHECK_DEF=$(PNR)/missing.def $(CHECK) > $(LOGS)/check_missing.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ]; then echo "check-cases: a missing layout stops the check as it should"; \
	else echo "check-cases: a missing layout gave exit $$status, not 2"; exit 1; fi

# Pictures for the documents; a trial build can send them elsewhere
IMAGES  ?= doc/images

PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) timeout 600 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl
# Sixteen colours keep a committed picture small, where ImageMagick is there
SHRINK  = if command -v convert > /dev/null; then convert $@ -colors 16 $@; fi

$(IMAGES)/sfu_placement.png: $(PNR)/6_detail_place.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(PNR)/6_detail_place.def PICTURE_PNG=$@ PICTURE_MODE=placement $(PICTURE) > $(LOGS)/picture_placement.log 2>&1
	@$(SHRINK)

$(IMAGES)/sfu_routing.png: $(PNR)/10_final.odb scripts/layout_picture.tcl
	@mkdir -p $(IMAGES)
	PICTURE_DEF=$(PNR)/10_final.def PICTURE_PNG=$@ PICTURE_MODE=routing $(PICTURE) > $(LOGS)/picture_routing.log 2>&1
	@$(SHRINK)

$(FINAL)/sfu_final.gds: $(PNR)/$(LAST_STAGE).odb scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PY) scripts/merge_gds.py $(FINAL)/sfu_final.def $@ > $(LOGS)/gds.log 2>&1 || \
	    { tail -n 20 $(LOGS)/gds.log; exit 1; }

early: $(PNR)/6_detail_place.odb
	signoff run signoff/sfu.toml --early $(PNR)/6_detail_place.def
