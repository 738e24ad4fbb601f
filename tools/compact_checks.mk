# ============================================================================
# compact_checks.mk : floorplan and scan checks of release 3.0
# ============================================================================

# Release 3.0's settings over release 1.0's give the check its fixed core,
# west band and placed utilization limit
COMPACT_SETTINGS ?= flow/compact/config.tcl
COMPACT_CHECK     = FLOW_HOME=$(FLOW_HOME) CHECK_SETTINGS=$(COMPACT_SETTINGS) \
                    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: compact-check-floorplan compact-check-final compact-check-cases

# ----------------------------------------------------------------------------
# Floorplan and placed stages
# ----------------------------------------------------------------------------
# The checks read the stages found in the build folder and never make them,
# so that they can run beside a layout trial there. Run make compact-place
# first. A stage that is missing stops the check.
compact-check-floorplan:
	@mkdir -p $(COMPACT_LOGS)
	@for stage in floorplan:1_floorplan placed:6_detail_place; do \
	    CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(COMPACT_PNR)/$${stage#*:}.def \
	        $(COMPACT_CHECK) > $(COMPACT_LOGS)/check_$${stage%%:*}.log 2>&1; status=$$?; \
	    sed -n '/^check /,$$p; /^floorplan check:/p' $(COMPACT_LOGS)/check_$${stage%%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The final layout, with its fill, taps and repair cells: utilization and
# the standard cells' density beside the tables as routed
compact-check-final:
	@mkdir -p $(COMPACT_LOGS)
	@CHECK_STAGE=routed CHECK_DEF=$(COMPACT_FINAL)/sfu_final.def $(COMPACT_CHECK) > $(COMPACT_LOGS)/check_final.log 2>&1; \
	status=$$?; sed -n '/^check /,$$p; /^floorplan check:/p' $(COMPACT_LOGS)/check_final.log; [ $$status -eq 0 ] || exit 1
	@CHECK_STAGE=routed CHECK_DEF=$(COMPACT_FINAL)/sfu_final.def CHECK_CASE=tests/cases/compact_gate_far.tcl \
	    $(COMPACT_CHECK) > $(COMPACT_LOGS)/check_final_gate_far.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^table_clock_gates *FAIL" $(COMPACT_LOGS)/check_final_gate_far.log; then \
	    echo "compact-check-final: a table gate moved away from its clock pin fails the routed check as it should"; \
	else echo "compact-check-final: the moved table gate gave exit $$status (log $(COMPACT_LOGS)/check_final_gate_far.log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Release 1.0's cases must each fail the check. A case of release 3.0 must
# fail the record that its 'expect:' line names, with the words after the
# name in that record's detail. A missing layout or settings file must stop
# the check.
compact-check-cases:
	@mkdir -p $(COMPACT_LOGS)
	@for case in tests/cases/floorplan_*.tcl tests/cases/compact_*.tcl; do \
	    log=$(COMPACT_LOGS)/check_$$(basename $$case .tcl).log; \
	    CHECK_STAGE=placed CHECK_DEF=$(COMPACT_PNR)/6_detail_place.def CHECK_CASE=$$case $(COMPACT_CHECK) > $$log 2>&1; \
	    status=$$?; failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$log); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); record=$${expect%% *}; words=$${expect#"$$record"}; \
	    case $$case in */compact_*) wanted=$$record ;; *) wanted=any ;; esac; \
	    if [ $$status -eq 1 ] && [ -n "$$failed" ] && { [ "$$wanted" = any ] || { [ -n "$$wanted" ] && \
	        awk -v record="$$wanted" '$$1 == record && $$2 == "FAIL"' $$log | grep -qF -- "$${words# }"; }; }; then \
	        echo "compact-check-cases: $$case fails$$failed as it should"; \
	    else echo "compact-check-cases: $$case gave exit $$status, failing '$$failed', expected '$$expect'"; \
	        tail -3 $$log; exit 1; fi; \
	done
	@for input in missing_layout:$(COMPACT_PNR)/missing.def:$(COMPACT_SETTINGS) \
	              missing_settings:$(COMPACT_PNR)/6_detail_place.def:$(COMPACT)/missing_config.tcl; do \
	    name=$${input%%:*}; files=$${input#*:}; log=$(COMPACT_LOGS)/check_$$name.log; \
	    FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=placed CHECK_DEF=$${files%%:*} CHECK_SETTINGS=$${files#*:} \
	        $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 2 ]; then echo "compact-check-cases: $$name stops the check as it should: $$(grep -m1 'cannot run' $$log)"; \
	    else echo "compact-check-cases: $$name gave exit $$status, not 2"; tail -3 $$log; exit 1; fi; \
	done
