# ============================================================================
# speed_handoff.mk : hand-off views of release 2.0 at 1.0 GHz
# ============================================================================

SPEED_HANDOFF_BUILD  ?= $(SPEED)
SPEED_HANDOFF         = $(SPEED_HANDOFF_BUILD)/handoff
SPEED_CASES           = $(SPEED_HANDOFF_BUILD)/handoff_work/speed_cases
SPEED_TAP_DOC        ?= doc/release_2.0/interface_tap.rst
SPEED_IDCODE         := 0x35F75001
SPEED_RELEASE_DIR    ?= views/release_2.0
SPEED_SPEF_DIR       ?= build/signoff/sfu_1ghz/parasitics
SPEED_HANDOFF_INPUTS  = flow/speed/handoff.tcl flow/handoff.tcl flow/config.tcl flow/session.tcl tools/pnr_hooks.tcl \
                        constraints/sfu_common.sdc $(wildcard $(SPEED_SDC_DIR)/*.sdc)

.PHONY: speed-handoff speed-handoff-cases speed-release-views speed-views-at-top speed-standin-cases

# ----------------------------------------------------------------------------
# Hand-off's make
# ----------------------------------------------------------------------------
# The hand-off rules serve the speed grade with its own build folder, script,
# constraints, interface document and release folder. Release 1.0's stage
# rules and the speed grade's would both name this folder's checkpoints,
# with other inputs, so the hand-off's make is given neither and takes the
# layout as it stands. speed-handoff brings the layout up to date first.
SPEED_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(SPEED_HANDOFF_BUILD) LAST_STAGE=11_eco \
    SYNTH_NETLIST=$(SPEED_HANDOFF_BUILD)/synth/sfu_synth.v FLOW_SDC=$(SPEED_SDC) \
    HANDOFF_SCRIPT=flow/speed/handoff.tcl HANDOFF_INPUTS="$(SPEED_HANDOFF_INPUTS)" \
    HANDOFF_TAP_DOC=$(SPEED_TAP_DOC) RELEASE_DIR=$(SPEED_RELEASE_DIR) \
    STANDIN_SDC_DIR=$(SPEED_SDC_DIR) STANDIN_SPEF_DIR=$(SPEED_SPEF_DIR) \
    layout_stage= speed_stage=

# Wherever a TAP table reads "IDCODE is 0x...", it must give the release's
# IDCODE and no other value
# $(1) table, $(2) IDCODE, $(3) target named in the message
tap_idcode = found=$$(tr '\n' ' ' < $(1) | grep -o 'IDCODE is 0x[0-9A-Fa-f]*' | sed 's/IDCODE is //' | tr a-f A-F | sort -u); \
    [ "$$found" = "$(2)" ] || \
    { echo "$(3): $(1) gives the IDCODE as $$(echo $${found:-nothing}), not $(2)"; false; }

speed_idcode = $(call tap_idcode,$(1),$(SPEED_IDCODE),speed-handoff)

# ----------------------------------------------------------------------------
# Views, checks and release
# ----------------------------------------------------------------------------
speed-handoff: $(SPEED_HANDOFF_BUILD)/pnr/11_eco.odb
	$(SPEED_HANDOFF_MAKE) $(SPEED_HANDOFF)/sfu_tap.txt
	@$(call speed_idcode,$(SPEED_HANDOFF)/sfu_tap.txt) || { rm -f $(SPEED_HANDOFF)/sfu_tap.txt; exit 1; }
	$(SPEED_HANDOFF_MAKE) handoff

speed-release-views: speed-handoff
	$(SPEED_HANDOFF_MAKE) release-views

# Release 1.0's bad inputs on the speed grade's views, then the IDCODE of
# release 1.1's table, and release 1.0's mode files, whose common file lies
# beside them, at the speed grade's sdc step
speed-handoff-cases: speed-handoff
	$(SPEED_HANDOFF_MAKE) handoff-cases
	@rm -rf $(SPEED_CASES) && mkdir -p $(SPEED_CASES)
	@if ( $(call speed_idcode,views/sfu_tap.txt) ) > $(SPEED_CASES)/idcode.log 2>&1; then \
	    echo "speed-handoff-cases: release 1.1's TAP table passed the IDCODE check"; exit 1; \
	else echo "speed-handoff-cases: release 1.1's TAP table fails the IDCODE check as it should: $$(cat $(SPEED_CASES)/idcode.log)"; fi
	@FLOW_HOME=$(FLOW_HOME) FLOW_SDC=constraints/sfu_impl.sdc HANDOFF_STEP=sdc HANDOFF_MODE=func \
	    HANDOFF_DIR=$(SPEED_CASES) HANDOFF_WORK=$(SPEED_CASES) HANDOFF_THREADS=1 \
	    $(ROUTER) -exit flow/speed/handoff.tcl > $(SPEED_CASES)/release_sdc.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "does not source a file one folder up" $(SPEED_CASES)/release_sdc.log; then \
	    echo "speed-handoff-cases: release 1.0's mode files stop the sdc step as they should"; \
	else echo "speed-handoff-cases: release 1.0's mode files gave exit $$status (log $(SPEED_CASES)/release_sdc.log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Views at a stand-in top
# ----------------------------------------------------------------------------
# With the sign-off's parasitics of release 2.0 and the mode files at 1.0 GHz
speed-views-at-top: speed-handoff
	$(SPEED_HANDOFF_MAKE) views-at-top

# A mode file without its clk period must stop the stand-in timing
# $(1) folder of the mode files, $(2) folder of the case, $(3) target named in the message
define standin_no_period
@mkdir -p $(2)/no_period
@sed '/^ *set  *sfu_clk_period /d' $(1)/sfu_func.sdc > $(2)/no_period/sfu_func.sdc
@STANDIN_STEP=top STANDIN_MODE=func STANDIN_CORNER=SS STANDIN_OUT=$(2)/no_period.tsv \
    STANDIN_SDC_DIR=$(2)/no_period FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/standin_top.tcl \
    > $(2)/no_period.log 2>&1; status=$$?; \
if [ $$status -eq 1 ] && grep -q "does not set sfu_clk_period" $(2)/no_period.log; then \
    echo "$(3): a mode file without its period stops the timing as it should"; \
else echo "$(3): a mode file without its period gave exit $$status (log $(2)/no_period.log)"; exit 1; fi
endef

speed-standin-cases: speed-handoff
	$(SPEED_HANDOFF_MAKE) standin-cases
	$(call standin_no_period,$(SPEED_SDC_DIR),$(SPEED_CASES),speed-standin-cases)
