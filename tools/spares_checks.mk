# ============================================================================
# spares_checks.mk : floorplan and own checks of release 3.1
# ============================================================================

# Release 3.1's settings over release 3.0's give the check its fixed core,
# west band and placed utilization limit. The spare cells are counted in
# the utilization and density, as the layout must hold them, and reported
# apart.
SPARES_SETTINGS ?= flow/spares/config.tcl
SPARES_CELLS    ?= spare_*
SPARES_CHECK     = FLOW_HOME=$(FLOW_HOME) CHECK_SETTINGS=$(SPARES_SETTINGS) CHECK_SPARES='$(SPARES_CELLS)' \
                   $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: spares-check-floorplan spares-check-final spares-check-floorplan-cases spares-coverage-cases spares-own-checks

# ----------------------------------------------------------------------------
# Floorplan and placed stages
# ----------------------------------------------------------------------------
# The checks read the stages found in the build folder and never make them,
# so that they can run beside a layout trial there. Run make spares-place
# first. A stage that is missing stops the check.
spares-check-floorplan:
	@mkdir -p $(SPARES_LOGS)
	@for stage in floorplan:1_floorplan placed:6_detail_place; do \
	    CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(SPARES_PNR)/$${stage#*:}.def \
	        $(SPARES_CHECK) > $(SPARES_LOGS)/check_$${stage%%:*}.log 2>&1; status=$$?; \
	    sed -n '/^check /,$$p; /^floorplan check:/p' $(SPARES_LOGS)/check_$${stage%%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The final layout, with its fill, taps and repair cells
spares-check-final:
	@mkdir -p $(SPARES_LOGS)
	@CHECK_STAGE=routed CHECK_DEF=$(SPARES_FINAL)/sfu_final.def $(SPARES_CHECK) > $(SPARES_LOGS)/check_final.log 2>&1; \
	status=$$?; sed -n '/^check /,$$p; /^floorplan check:/p' $(SPARES_LOGS)/check_final.log; [ $$status -eq 0 ] || exit 1
	@CHECK_STAGE=routed CHECK_DEF=$(SPARES_FINAL)/sfu_final.def CHECK_CASE=tests/cases/compact_gate_far.tcl \
	    $(SPARES_CHECK) > $(SPARES_LOGS)/check_final_gate_far.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^table_clock_gates *FAIL" $(SPARES_LOGS)/check_final_gate_far.log; then \
	    echo "spares-check-final: a table gate moved away from its clock pin fails the routed check as it should"; \
	else echo "spares-check-final: the moved table gate gave exit $$status (log $(SPARES_LOGS)/check_final_gate_far.log)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The spare check's own bad inputs are spares-check-cases, so these are
# named after the floorplan check. Release 1.0's cases must each fail the
# check, and release 3.0's the record
# that its 'expect:' line names, with the words after the name in that
# record's detail. A missing layout or settings file must stop the check,
# and so must a placed layout without spare cells (release 3.0's).
spares-check-floorplan-cases:
	@mkdir -p $(SPARES_LOGS)
	@for case in tests/cases/floorplan_*.tcl tests/cases/compact_*.tcl; do \
	    log=$(SPARES_LOGS)/check_$$(basename $$case .tcl).log; \
	    CHECK_STAGE=placed CHECK_DEF=$(SPARES_PNR)/6_detail_place.def CHECK_CASE=$$case $(SPARES_CHECK) > $$log 2>&1; \
	    status=$$?; failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$log); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); record=$${expect%% *}; words=$${expect#"$$record"}; \
	    case $$case in */compact_*) wanted=$$record ;; *) wanted=any ;; esac; \
	    if [ $$status -eq 1 ] && [ -n "$$failed" ] && { [ "$$wanted" = any ] || { [ -n "$$wanted" ] && \
	        awk -v record="$$wanted" '$$1 == record && $$2 == "FAIL"' $$log | grep -qF -- "$${words# }"; }; }; then \
	        echo "spares-check-floorplan-cases: $$case fails$$failed as it should"; \
	    else echo "spares-check-floorplan-cases: $$case gave exit $$status, failing '$$failed', expected '$$expect'"; \
	        tail -3 $$log; exit 1; fi; \
	done
	@for input in missing_layout:$(SPARES_PNR)/missing.def:$(SPARES_SETTINGS) \
	              missing_settings:$(SPARES_PNR)/6_detail_place.def:$(SPARES)/missing_config.tcl \
	              no_spares:$(COMPACT_PNR)/6_detail_place.def:$(SPARES_SETTINGS); do \
	    name=$${input%%:*}; files=$${input#*:}; log=$(SPARES_LOGS)/check_$$name.log; \
	    FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=placed CHECK_DEF=$${files%%:*} CHECK_SETTINGS=$${files#*:} \
	        CHECK_SPARES='$(SPARES_CELLS)' $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 2 ]; then echo "spares-check-floorplan-cases: $$name stops the check as it should: $$(grep -m1 'cannot run' $$log)"; \
	    else echo "spares-check-floorplan-cases: $$name gave exit $$status, not 2"; tail -3 $$log; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Stuck-at coverage estimate
# ----------------------------------------------------------------------------
# The spare gates' outputs are open, so no pattern can see their faults and
# they are left out of the universe. The spare flops stay, since they are
# on the chains, and so do the tie cells, whose faults reach the flops'
# data inputs. make coverage-estimate NL_RELEASE=3.1 runs on release 3.1's
# final netlist with these settings.
SPARES_GATES          = inv buf nand nor aoi oai xor
SPARES_COVERAGE_FLAGS = $(foreach kind,$(SPARES_GATES),--leave-out 'spare_*_$(kind)[0-9]')
ifeq ($(NL_RELEASE),3.1)
COVERAGE_WORK  ?= build/coverage_spares
COVERAGE_FLAGS ?= $(SPARES_COVERAGE_FLAGS)
endif

# A pattern that matches no cell must stop the estimate, as it does on
# release 3.0's netlist, which holds no spare
spares-coverage-cases:
	@mkdir -p $(COVERAGE_WORK)/cases
	@log=$(COVERAGE_WORK)/cases/no_spares.log; \
	$(FAULT_SAMPLE) --netlist $(COMPACT_FINAL)/sfu_final.v --chains $(COMPACT_FINAL)/sfu_scan_chains.txt \
	    $(SPARES_COVERAGE_FLAGS) > $$log 2>&1; code=$$?; \
	if [ $$code -eq 2 ] && grep -q "cannot run: no cell .* to leave out" $$log; then \
	    echo "spares-coverage-cases: release 3.0's netlist stops as it should: $$(grep -m1 'cannot run' $$log)"; \
	else echo "spares-coverage-cases: release 3.0's netlist gave exit $$code (log $$log)"; tail -3 $$log; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Every own check of release 3.1 after its sign-off, in the order of make
# signoff: the floorplan checks of the placed and routed layout with their
# bad inputs, the hand-off's bad inputs, the spare check, then the netlist
# checks. Every step runs whatever an earlier one gave.
spares-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory spares-check-floorplan spares-check-final spares-check-floorplan-cases \
	    spares-handoff-cases || status=1; \
	$(MAKE) --no-print-directory spares-check spares-check-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=3.1 || status=1; \
	echo "spares-own-checks: exit $$status"; exit $$status
