# ============================================================================
# metal.mk : metal-only rehearsal on release 3.1's final layout
# ============================================================================

METAL         ?= build/sfu_metal
METAL_START   ?= build/sfu_spares
METAL_PNR      = $(METAL)/pnr
METAL_REPORTS  = $(METAL)/reports
METAL_FINAL    = $(METAL)/final
METAL_LOGS     = $(METAL)/logs
METAL_THREADS ?= 4
# A trial on another layout names its stand-ins for the spares here
METAL_STANDINS ?=

METAL_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(METAL_PNR) FLOW_REPORTS=$(METAL_REPORTS) \
            FLOW_FINAL=$(METAL_FINAL) FLOW_HOOKS=flow/spares/hooks.tcl FLOW_THREADS=$(METAL_THREADS) \
            FLOW_METAL_START=$(METAL_START) FLOW_METAL_STANDINS=$(METAL_STANDINS)
METAL_COMMON = flow/config.tcl flow/session.tcl flow/metal/config.tcl tools/pnr_hooks.tcl flow/compact/hooks.tcl \
               flow/spares/hooks.tcl $(wildcard constraints/*.sdc)

.PHONY: metal-layout metal-gds metal-handoff metal-drc-windows metal-cases

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The edit of release 3.1's database, the route of the changed nets in a
# session of their own, the splice of their wires into the edited DEF, and
# the database, netlist, chains and parasitics of the spliced DEF
# $(1) log name, $(2) command, $(3) file that a failure removes
define metal_step
	@mkdir -p $(METAL_PNR) $(METAL_REPORTS) $(METAL_FINAL) $(METAL_LOGS)
	@echo "metal: $(1)"
	@$(METAL_ENV) $(2) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -n 30 $(METAL_LOGS)/$(1).log; rm -f $(3); exit 1; }
	@if grep -E "$(SDC_FAULTS)" $(METAL_LOGS)/$(1).log; then rm -f $(3); exit 1; fi
	@grep -h "^metal: " $(METAL_LOGS)/$(1).log || true
endef

$(METAL_PNR)/12_metal_edit.odb: $(METAL_START)/pnr/11_eco.odb flow/metal/edit.tcl $(METAL_COMMON) scripts/design_query.tcl \
                                $(METAL_STANDINS)
	$(call metal_step,12_metal_edit,$(ROUTER) -exit flow/metal/edit.tcl,$@)

$(METAL_PNR)/13_metal_route.def: $(METAL_PNR)/12_metal_edit.odb flow/metal/route.tcl
	$(call metal_step,13_metal_route,$(ROUTER) -exit flow/metal/route.tcl,$@)

$(METAL_FINAL)/sfu_final.def: $(METAL_PNR)/13_metal_route.def $(METAL_START)/final/sfu_final.def flow/metal/splice.tcl
	$(call metal_step,splice,tclsh flow/metal/splice.tcl,$@)

$(METAL_PNR)/14_metal.odb: $(METAL_FINAL)/sfu_final.def flow/metal/final.tcl scripts/scan.tcl
	$(call metal_step,14_metal,$(ROUTER) -exit flow/metal/final.tcl,$@)
	@grep -h "^14_metal " $(METAL_REPORTS)/summary.txt | tail -n 1

metal-layout: $(METAL_PNR)/14_metal.odb

# ----------------------------------------------------------------------------
# GDS and hand-off
# ----------------------------------------------------------------------------
metal-gds: $(METAL_FINAL)/sfu_final.gds

ifneq ($(FINAL),$(METAL_FINAL))
$(METAL_FINAL)/sfu_final.gds: $(METAL_PNR)/14_metal.odb scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PY) scripts/merge_gds.py $(METAL_FINAL)/sfu_final.def $@ > $(METAL_LOGS)/gds.log 2>&1 || \
	    { tail -n 20 $(METAL_LOGS)/gds.log; exit 1; }
endif

# Release 1.0's hand-off script and mode files, as for release 3.1, on the
# rehearsal's own build folder. The views are built and checked, and none
# is released. Release 3.1's TAP part gives its IDCODE, so the rehearsal's
# TAP table is made from a copy with version 6 in its place.
METAL_TAP_DOC = $(METAL)/interface.rst

METAL_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL) LAST_STAGE=14_metal \
    SYNTH_NETLIST=$(METAL)/synth/sfu_synth.v HANDOFF_TAP_DOC=$(METAL_TAP_DOC) \
    layout_stage= speed_stage= compact_stage= spares_stage=

$(METAL_TAP_DOC): doc/release_3.1/interface_tap.rst
	@mkdir -p $(METAL)
	sed 's/IDCODE is 0x55F75001: version 5 /IDCODE is 0x65F75001: version 6 /' $< > $@
	@grep -q "IDCODE is 0x65F75001" $@ || { echo "metal-handoff: no IDCODE of release 3.1 to change in $<"; rm -f $@; exit 1; }

metal-handoff: $(METAL_PNR)/14_metal.odb $(METAL_FINAL)/sfu_final.gds $(METAL_TAP_DOC)
	$(METAL_HANDOFF_MAKE) $(METAL)/handoff/sfu_tap.txt
	@$(call tap_idcode,$(METAL)/handoff/sfu_tap.txt,$(METAL_IDCODE),metal-handoff) || \
	    { rm -f $(METAL)/handoff/sfu_tap.txt; exit 1; }
	$(METAL_HANDOFF_MAKE) handoff

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------
# The windows that hold a change since release 3.1's final DEF, and whether
# the rehearsal's draws checked each; it fails if one is left unchecked
#   make metal-drc-windows METAL_DRC_RUNS="build/signoff/sfu_metal build/signoff/drc_metal_seed2"
METAL_DRC_RUNS ?= build/signoff/sfu_metal

metal-drc-windows:
	$(KLAYOUT_PY) scripts/drc_windows.py --def $(METAL_FINAL)/sfu_final.def --expect 50 \
	    --changed-from $(METAL_START)/final/sfu_final.def $(METAL_DRC_RUNS)

# ----------------------------------------------------------------------------
# Bad inputs of the stage's own checks
# ----------------------------------------------------------------------------
# A start whose held net was moved must stop the splice, and a final DEF
# with a short must stop the final stage at the router's checker. Each case
# runs in a folder of its own with the stage's net list.
METAL_CASES := $(METAL)/cases

# $(1) case name, $(2) command, $(3) log
metal_expect = word=$$(sed -n 's/^\# expect: //p' tests/cases/$(1).tcl); \
    if $(2) > $(3) 2>&1; then echo "metal-cases: $(1) passed the check"; exit 1; \
    elif grep -qF "$$word" $(3); then echo "metal-cases: $(1) fails as it should: $$(grep -m1 -F "$$word" $(3))"; \
    else echo "metal-cases: $(1) failed without '$$word' (log $(3))"; tail -n 5 $(3); exit 1; fi

metal-cases: $(METAL_PNR)/14_metal.odb
	@rm -rf $(METAL_CASES) && mkdir -p $(METAL_CASES)/start/final $(METAL_CASES)/pnr $(METAL_CASES)/final $(METAL_CASES)/reports
	@tclsh tests/cases/metal_held_net_moved.tcl $(METAL_START)/final/sfu_final.def $(METAL_PNR)/metal_nets.txt \
	    $(METAL_CASES)/start/final/sfu_final.def
	@$(call metal_expect,metal_held_net_moved,$(METAL_ENV) FLOW_METAL_START=$(METAL_CASES)/start \
	    FLOW_FINAL=$(METAL_CASES)/final tclsh flow/metal/splice.tcl,$(METAL_CASES)/held_net_moved.log)
	@tclsh tests/cases/metal_drc_short.tcl $(METAL_FINAL)/sfu_final.def $(METAL_PNR)/metal_nets.txt \
	    $(METAL_CASES)/final/sfu_final.def
	@cp $(METAL_PNR)/metal_paths.txt $(METAL_CASES)/pnr/
	@$(call metal_expect,metal_drc_short,$(METAL_ENV) FLOW_RESULTS=$(METAL_CASES)/pnr FLOW_FINAL=$(METAL_CASES)/final \
	    FLOW_REPORTS=$(METAL_CASES)/reports $(ROUTER) -exit flow/metal/final.tcl,$(METAL_CASES)/drc_short.log)
