# ============================================================================
# compact_handoff.mk : hand-off views of release 3.0, the compact die
# ============================================================================

COMPACT_HANDOFF      = $(COMPACT)/handoff
COMPACT_CASES        = $(COMPACT)/handoff_work/compact_cases
COMPACT_TAP_DOC     ?= doc/release_3.0/interface_tap.rst
COMPACT_IDCODE      := 0x45F75001
COMPACT_OUTLINE     ?= 181.872 x 121.500 um
COMPACT_RELEASE_DIR ?= views/release_3.0
COMPACT_SPEF_DIR    ?= build/signoff/sfu_compact/parasitics

.PHONY: compact-handoff compact-handoff-cases compact-release-views compact-views-at-top compact-standin-cases

# ----------------------------------------------------------------------------
# Hand-off's make
# ----------------------------------------------------------------------------
# Release 3.0 keeps release 1.0's constraints, so release 1.0's hand-off
# script and mode files serve it as they stand, in its own build folder.
# Release 1.0's stage rules would name this folder's checkpoints with other
# scripts, so as for the speed grade the hand-off's make is given no stage
# rules and takes the layout as it stands. compact-handoff brings the
# layout up to date first.
COMPACT_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) LAST_STAGE=11_eco \
    SYNTH_NETLIST=$(COMPACT_SYNTH)/sfu_synth.v HANDOFF_TAP_DOC=$(COMPACT_TAP_DOC) \
    RELEASE_DIR=$(COMPACT_RELEASE_DIR) STANDIN_SPEF_DIR=$(COMPACT_SPEF_DIR) \
    layout_stage= speed_stage= compact_stage=

compact_idcode = $(call tap_idcode,$(1),$(COMPACT_IDCODE),compact-handoff)

# The abstract's check must read the compact outline, which a top level
# places by. A die grown to close the layout changes COMPACT_OUTLINE.
# $(1) log of the abstract's check
compact_outline = grep -q "^handoff lef: .*, $(COMPACT_OUTLINE)$$" $(1) || \
    { echo "compact-handoff: $(1) does not give the outline $(COMPACT_OUTLINE)"; false; }

# ----------------------------------------------------------------------------
# Views, checks and release
# ----------------------------------------------------------------------------
compact-handoff: $(COMPACT_PNR)/11_eco.odb
	$(COMPACT_HANDOFF_MAKE) $(COMPACT_HANDOFF)/sfu_tap.txt
	@$(call compact_idcode,$(COMPACT_HANDOFF)/sfu_tap.txt) || { rm -f $(COMPACT_HANDOFF)/sfu_tap.txt; exit 1; }
	$(COMPACT_HANDOFF_MAKE) handoff
	@$(call compact_outline,$(COMPACT_LOGS)/handoff_check_lef.log) || { rm -f $(COMPACT_HANDOFF)/MANIFEST.txt; exit 1; }

compact-release-views: compact-handoff
	$(COMPACT_HANDOFF_MAKE) release-views

# Release 1.0's bad inputs on release 3.0's views, then release 2.0's TAP
# table at the IDCODE check and release 2.0's abstract at the outline check
compact-handoff-cases: compact-handoff
	$(COMPACT_HANDOFF_MAKE) handoff-cases
	@rm -rf $(COMPACT_CASES) && mkdir -p $(COMPACT_CASES)
	@if ( $(call compact_idcode,views/release_2.0/sfu_tap.txt) ) > $(COMPACT_CASES)/idcode.log 2>&1; then \
	    echo "compact-handoff-cases: release 2.0's TAP table passed the IDCODE check"; exit 1; \
	else echo "compact-handoff-cases: release 2.0's TAP table fails the IDCODE check as it should: $$(cat $(COMPACT_CASES)/idcode.log)"; fi
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK=lef HANDOFF_FILE=views/release_2.0/sfu.lef HANDOFF_NETLIST=$(COMPACT_HANDOFF)/sfu.v \
	    $(OPENROAD) -no_init -exit scripts/check_handoff.tcl > $(COMPACT_CASES)/release_lef.log 2>&1 || \
	    { echo "compact-handoff-cases: release 2.0's abstract does not read (log $(COMPACT_CASES)/release_lef.log)"; exit 1; }
	@if ( $(call compact_outline,$(COMPACT_CASES)/release_lef.log) ) > $(COMPACT_CASES)/outline.log 2>&1; then \
	    echo "compact-handoff-cases: release 2.0's abstract passed the outline check"; exit 1; \
	else echo "compact-handoff-cases: release 2.0's abstract fails the outline check as it should: $$(grep -o '[0-9.]* x [0-9.]* um' $(COMPACT_CASES)/release_lef.log)"; fi

# ----------------------------------------------------------------------------
# Views at a stand-in top
# ----------------------------------------------------------------------------
# With the sign-off's parasitics of release 3.0 and release 1.0's mode
# files at 937.5 MHz
compact-views-at-top: compact-handoff
	$(COMPACT_HANDOFF_MAKE) views-at-top

compact-standin-cases: compact-handoff
	$(COMPACT_HANDOFF_MAKE) standin-cases
	$(call standin_no_period,constraints,$(COMPACT_CASES),compact-standin-cases)
