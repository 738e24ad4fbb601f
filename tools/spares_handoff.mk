# ============================================================================
# spares_handoff.mk : hand-off views of release 3.1, with spare cells
# ============================================================================

SPARES_HANDOFF      = $(SPARES)/handoff
SPARES_CASES        = $(SPARES)/handoff_work/spares_cases
SPARES_TAP_DOC     ?= doc/release_3.1/interface_tap.rst
SPARES_IDCODE      := 0x55F75001
SPARES_OUTLINE     ?= 181.872 x 121.500 um
SPARES_RELEASE_DIR ?= views/release_3.1
SPARES_SPEF_DIR    ?= build/signoff/sfu_spares/parasitics

.PHONY: spares-handoff spares-handoff-cases spares-release-views spares-views-at-top spares-standin-cases

# ----------------------------------------------------------------------------
# Hand-off's make
# ----------------------------------------------------------------------------
# Release 3.1 keeps release 1.0's constraints, so release 1.0's hand-off
# script and mode files serve it in its own build folder. As for release
# 3.0 the hand-off's make is given no stage rules and takes the layout as
# it stands, and spares-handoff brings the layout up to date first.
SPARES_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES) LAST_STAGE=11_eco \
    SYNTH_NETLIST=$(SPARES_SYNTH)/sfu_synth.v HANDOFF_TAP_DOC=$(SPARES_TAP_DOC) \
    RELEASE_DIR=$(SPARES_RELEASE_DIR) STANDIN_SPEF_DIR=$(SPARES_SPEF_DIR) \
    layout_stage= speed_stage= compact_stage= spares_stage=

spares_idcode = $(call tap_idcode,$(1),$(SPARES_IDCODE),spares-handoff)

# The outline is release 3.0's, which a top level places by
# $(1) log of the abstract's check
spares_outline = grep -q "^handoff lef: .*, $(SPARES_OUTLINE)$$" $(1) || \
    { echo "spares-handoff: $(1) does not give the outline $(SPARES_OUTLINE)"; false; }

# ----------------------------------------------------------------------------
# Views, checks and release
# ----------------------------------------------------------------------------
spares-handoff: $(SPARES_PNR)/11_eco.odb
	$(SPARES_HANDOFF_MAKE) $(SPARES_HANDOFF)/sfu_tap.txt
	@$(call spares_idcode,$(SPARES_HANDOFF)/sfu_tap.txt) || { rm -f $(SPARES_HANDOFF)/sfu_tap.txt; exit 1; }
	$(SPARES_HANDOFF_MAKE) handoff
	@$(call spares_outline,$(SPARES_LOGS)/handoff_check_lef.log) || { rm -f $(SPARES_HANDOFF)/MANIFEST.txt; exit 1; }

spares-release-views: spares-handoff
	$(SPARES_HANDOFF_MAKE) release-views

# Release 1.0's bad inputs on release 3.1's views, then release 3.0's TAP
# table at the IDCODE check. Release 3.0's abstract has this outline, so
# release 2.0's stands as the abstract the outline check must refuse.
spares-handoff-cases: spares-handoff
	$(SPARES_HANDOFF_MAKE) handoff-cases
	@rm -rf $(SPARES_CASES) && mkdir -p $(SPARES_CASES)
	@if ( $(call spares_idcode,views/release_3.0/sfu_tap.txt) ) > $(SPARES_CASES)/idcode.log 2>&1; then \
	    echo "spares-handoff-cases: release 3.0's TAP table passed the IDCODE check"; exit 1; \
	else echo "spares-handoff-cases: release 3.0's TAP table fails the IDCODE check as it should: $$(cat $(SPARES_CASES)/idcode.log)"; fi
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK=lef HANDOFF_FILE=views/release_2.0/sfu.lef HANDOFF_NETLIST=$(SPARES_HANDOFF)/sfu.v \
	    $(OPENROAD) -no_init -exit scripts/check_handoff.tcl > $(SPARES_CASES)/release_lef.log 2>&1 || \
	    { echo "spares-handoff-cases: release 2.0's abstract does not read (log $(SPARES_CASES)/release_lef.log)"; exit 1; }
	@if ( $(call spares_outline,$(SPARES_CASES)/release_lef.log) ) > $(SPARES_CASES)/outline.log 2>&1; then \
	    echo "spares-handoff-cases: release 2.0's abstract passed the outline check"; exit 1; \
	else echo "spares-handoff-cases: release 2.0's abstract fails the outline check as it should: $$(grep -o '[0-9.]* x [0-9.]* um' $(SPARES_CASES)/release_lef.log)"; fi

# ----------------------------------------------------------------------------
# Views at a stand-in top
# ----------------------------------------------------------------------------
# With the sign-off's parasitics of release 3.1 and release 1.0's mode
# files at 937.5 MHz
spares-views-at-top: spares-handoff
	$(SPARES_HANDOFF_MAKE) views-at-top

spares-standin-cases: spares-handoff
	$(SPARES_HANDOFF_MAKE) standin-cases
	$(call standin_no_period,constraints,$(SPARES_CASES),spares-standin-cases)
