# ============================================================================
# handoff.mk : laypnr and OpenROAD command lines of the hand-off views
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CASES   := $(HANDOFF_WORK)/cases
HANDOFF_DB      ?= $(PNR)/$(LAST_STAGE).odb
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift capture mbist

HANDOFF_VIEWS = sfu.gds sfu.v sfu.lef sfu.spef \
                $(HANDOFF_CORNERS:%=sfu_%.lib) $(HANDOFF_MODES:%=sfu_%.sdc) \
                sfu_scan_chains.txt sfu_tap.txt

HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
              HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-cases

handoff: $(HANDOFF)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------
# $(1) log name, $(2) step settings, $(3) files the step writes
define handoff_session
@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
@echo "handoff: $(1)"
@$(HANDOFF_ENV) $(2) $(ROUTER) -exit flow/handoff.tcl > $(LOGS)/handoff_$(1).log 2>&1 || \
    { tail -n 30 $(LOGS)/handoff_$(1).log; rm -f $(3); exit 1; }
@if grep -E "$(SDC_FAULTS)" $(LOGS)/handoff_$(1).log; then rm -f $(3); exit 1; fi
endef

HANDOFF_BASE = $(HANDOFF)/sfu.v $(HANDOFF)/sfu.lef $(HANDOFF)/sfu.spef

$(HANDOFF_BASE) &: $(HANDOFF_DB) flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_session,views,HANDOFF_STEP=views,$(HANDOFF_BASE))

# The functional mode also gives the constraints of the timing models
$(HANDOFF)/sfu_func.sdc $(HANDOFF_WORK)/sfu_model.sdc &: $(HANDOFF)/sfu.spef flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_session,sdc_func,HANDOFF_STEP=sdc HANDOFF_MODE=func,$(HANDOFF)/sfu_func.sdc $(HANDOFF_WORK)/sfu_model.sdc)

$(HANDOFF)/sfu_%.sdc: $(HANDOFF)/sfu.spef flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_session,sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$*,$@)

$(HANDOFF)/sfu_%.lib: $(HANDOFF_WORK)/sfu_model.sdc $(HANDOFF)/sfu.spef flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_session,model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$*,$@)

# ----------------------------------------------------------------------------
# Copies and the TAP table
# ----------------------------------------------------------------------------
$(HANDOFF)/sfu.gds: $(FINAL)/sfu_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The chain file comes with the last stage's database, which has the rule
$(HANDOFF)/sfu_scan_chains.txt: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/sfu_scan_chains.txt $@

$(HANDOFF)/sfu_tap.txt: doc/interface.rst scripts/tap_table.py
	@mkdir -p $(HANDOFF)
	python3 scripts/tap_table.py $< $@

# ----------------------------------------------------------------------------
# Checks and manifest
# ----------------------------------------------------------------------------
HANDOFF_CHECK = FLOW_HOME=$(FLOW_HOME) HANDOFF_NETLIST=$(HANDOFF)/sfu.v HANDOFF_LEF=$(HANDOFF)/sfu.lef \
                HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD) -no_init -exit scripts/check_handoff.tcl

# $(1) folder that must hold every view, none of them empty
handoff_present = for view in $(HANDOFF_VIEWS); do \
    [ -s $(1)/$$view ] || { echo "handoff: $(1)/$$view is missing or empty"; exit 1; }; \
done

# A check fails on its exit status, and on constraints that match nothing.
# $(1) command, $(2) log
handoff_run = ( $(1) ) > $(2) 2>&1 && ! grep -E "$(SDC_FAULTS)" $(2)

# Clock-to-output must fall from SS to TT to FF, which models written with
# several corners loaded can fail by all taking the slow one
# $(1) folder of the check logs
handoff_ordered = set -- $$(for corner in $(HANDOFF_CORNERS); do \
        sed -n 's/.*clock-to-output \([0-9.]*\) ps.*/\1/p' $(1)/handoff_check_$$corner.log; done); \
    [ $$\# -eq 3 ] && awk -v slow=$$1 -v typical=$$2 -v fast=$$3 'BEGIN { exit !(slow > typical && typical > fast) }' || \
    { echo "handoff: clock-to-output at $(HANDOFF_CORNERS) is $$*, not falling"; exit 1; }

# $(1) log name, $(2) kind of check, $(3) its settings
handoff_check = $(call handoff_run,HANDOFF_CHECK=$(2) $(3) $(HANDOFF_CHECK),$(LOGS)/handoff_check_$(1).log); \
    status=$$?; grep -h "^handoff" $(LOGS)/handoff_check_$(1).log; [ $$status -eq 0 ] || exit 1

# The netlist written here must equal the last stage's, and the GDS must be
# newer than its DEF, or the database and the final folder are of two runs
# $(1) final folder
handoff_same_run = cmp -s $(HANDOFF)/sfu.v $(1)/sfu_final.v && \
    [ $(1)/sfu_final.gds -nt $(1)/sfu_final.def ] || \
    { echo "handoff: $(HANDOFF_DB) and $(1) are not of one layout run"; exit 1; }

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/check_handoff.tcl
	@rm -f $@
	@$(call handoff_present,$(HANDOFF))
	@$(call handoff_same_run,$(FINAL))
	@cmp -s $(FINAL)/sfu_final.gds $(HANDOFF)/sfu.gds && cmp -s $(FINAL)/sfu_scan_chains.txt $(HANDOFF)/sfu_scan_chains.txt || \
	    { echo "handoff: the GDS or the scan chains differ from $(FINAL)"; exit 1; }
	@$(call handoff_check,lef,lef,HANDOFF_FILE=$(HANDOFF)/sfu.lef)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,$(corner),lib,HANDOFF_FILE=$(HANDOFF)/sfu_$(corner).lib HANDOFF_CORNER=$(corner));)
	@$(call handoff_ordered,$(LOGS))
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_check,$(mode),sdc,HANDOFF_FILE=$(HANDOFF)/sfu_$(mode).sdc);)
	@{ echo "# sfu hand-off views: file, size in bytes, sha256"; \
	   echo "# from $(HANDOFF_DB), sha256 $$(sha256sum $(HANDOFF_DB) | cut -d ' ' -f 1)"; \
	   echo "# sfu.spef serves SS, TT and FF, since the extraction rules hold one process corner"; \
	   cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	       printf '%-22s %10s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	   done; } > $@.part
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each bad input must make its check fail
# $(1) case name, $(2) command
handoff_expect_failure = if $(call handoff_run,$(2),$(HANDOFF_CASES)/$(1).log); then \
        echo "handoff-cases: $(1) passed the check"; exit 1; \
    else echo "handoff-cases: $(1) fails the check as it should"; fi

handoff-cases: $(HANDOFF)/MANIFEST.txt
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/views
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_CASES)/views/$$view; done
	@rm $(HANDOFF_CASES)/views/sfu_TT.lib && touch $(HANDOFF_CASES)/views/sfu_TT.lib
	@$(call handoff_expect_failure,empty_view,$(call handoff_present,$(HANDOFF_CASES)/views))
	@mkdir -p $(HANDOFF_CASES)/final
	@sed '$$s/endmodule/endmodule\n/' $(FINAL)/sfu_final.v > $(HANDOFF_CASES)/final/sfu_final.v
	@ln -s $(abspath $(FINAL))/sfu_final.def $(abspath $(FINAL))/sfu_final.gds $(HANDOFF_CASES)/final/
	@$(call handoff_expect_failure,other_run,$(call handoff_same_run,$(HANDOFF_CASES)/final))
	@sed '/^  OBS/,/^  END/d' $(HANDOFF)/sfu.lef > $(HANDOFF_CASES)/no_obstructions.lef
	@$(call handoff_expect_failure,no_obstructions,HANDOFF_CHECK=lef HANDOFF_FILE=$(HANDOFF_CASES)/no_obstructions.lef $(HANDOFF_CHECK))
	@head -c 900000 $(HANDOFF)/sfu.lef > $(HANDOFF_CASES)/cut.lef
	@$(call handoff_expect_failure,cut_lef,HANDOFF_CHECK=lef HANDOFF_FILE=$(HANDOFF_CASES)/cut.lef $(HANDOFF_CHECK))
	@$(call handoff_expect_failure,missing_lef,HANDOFF_CHECK=lef HANDOFF_FILE=$(HANDOFF_CASES)/missing.lef $(HANDOFF_CHECK))
	@head -c 1000000 $(HANDOFF)/sfu_SS.lib > $(HANDOFF_CASES)/cut_SS.lib
	@$(call handoff_expect_failure,cut_lib,HANDOFF_CHECK=lib HANDOFF_CORNER=SS HANDOFF_FILE=$(HANDOFF_CASES)/cut_SS.lib $(HANDOFF_CHECK))
	@sed 's/pin("rd_data\[0\]")/pin("rd_data_0")/' $(HANDOFF)/sfu_SS.lib > $(HANDOFF_CASES)/renamed_SS.lib
	@$(call handoff_expect_failure,renamed_pin,HANDOFF_CHECK=lib HANDOFF_CORNER=SS HANDOFF_FILE=$(HANDOFF_CASES)/renamed_SS.lib $(HANDOFF_CHECK))
	@sed 's/u_mbist\.u_request_sync\./u_mbist.u_request_synch./' $(HANDOFF)/sfu_func.sdc > $(HANDOFF_CASES)/unmatched_func.sdc
	@$(call handoff_expect_failure,unmatched_sdc,HANDOFF_CHECK=sdc HANDOFF_FILE=$(HANDOFF_CASES)/unmatched_func.sdc $(HANDOFF_CHECK))
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff lib $$corner: wb_data[0] clock-to-output 403.7 ps" > $(HANDOFF_CASES)/handoff_check_$$corner.log; \
	done
	@$(call handoff_expect_failure,one_clock_to_output,$(call handoff_ordered,$(HANDOFF_CASES)))
	@sed 's/^0010 /00x0 /' doc/interface.rst > $(HANDOFF_CASES)/bad_code.rst
	@$(call handoff_expect_failure,tap_bad_code,python3 scripts/tap_table.py $(HANDOFF_CASES)/bad_code.rst $(HANDOFF_CASES)/tap.txt)
	@$(call handoff_expect_failure,tap_no_section,python3 scripts/tap_table.py README.rst $(HANDOFF_CASES)/tap.txt)
