# ============================================================================
# speed_checks.mk : floorplan and scan checks of release 2.0
# ============================================================================

# Release 2.0 keeps release 1.0's outline and pins, so its layouts are also
# held to release 1.0's. Its power grid stage has them all, supply pins
# included, and CI builds it, where release 1.0's final DEF is not made.
SPEED_REFERENCE_DEF ?= $(PNR)/2_pdn.def
SPEED_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_REFERENCE_DEF=$(SPEED_REFERENCE_DEF) \
              $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: speed-check-floorplan speed-check-cases

# ----------------------------------------------------------------------------
# Floorplan and placed stages
# ----------------------------------------------------------------------------
speed-check-floorplan: $(SPEED_PNR)/1_floorplan.odb $(SPEED_PNR)/6_detail_place.odb
	@mkdir -p $(SPEED_LOGS)
	@for stage in floorplan:1_floorplan placed:6_detail_place; do \
	    CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(SPEED_PNR)/$${stage#*:}.def \
	        $(SPEED_CHECK) > $(SPEED_LOGS)/check_$${stage%%:*}.log 2>&1; status=$$?; \
	    sed -n '/^check /,$$p; /^floorplan check:/p' $(SPEED_LOGS)/check_$${stage%%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Release 1.0's cases and the reference cases must each fail the check, the
# reference cases on a reference record, since they leave the pin plan met.
# A missing layout or reference, or a pin of the reference that cannot be
# read, must stop it.
speed-check-cases: $(SPEED_PNR)/6_detail_place.odb
	@mkdir -p $(SPEED_LOGS)
	@for case in tests/cases/floorplan_*.tcl tests/cases/reference_*.tcl; do \
	    log=$(SPEED_LOGS)/check_$$(basename $$case .tcl).log; \
	    CHECK_STAGE=placed CHECK_DEF=$(SPEED_PNR)/6_detail_place.def CHECK_CASE=$$case $(SPEED_CHECK) > $$log 2>&1; \
	    status=$$?; failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$log); \
	    case $$case in */reference_*) wanted=" reference_" ;; *) wanted=" " ;; esac; \
	    if [ $$status -eq 1 ] && echo "$$failed" | grep -q "$$wanted"; then \
	        echo "speed-check-cases: $$case fails$$failed as it should"; \
	    else echo "speed-check-cases: $$case gave exit $$status, failing '$$failed'"; tail -3 $$log; exit 1; fi; \
	done
	@for input in missing_layout:$(SPEED_PNR)/missing.def:$(SPEED_REFERENCE_DEF) \
	              missing_reference:$(SPEED_PNR)/6_detail_place.def:$(SPEED_PNR)/missing_reference.def \
	              unread_reference:$(SPEED_PNR)/6_detail_place.def:tests/cases/reference_unread_pin.def; do \
	    name=$${input%%:*}; files=$${input#*:}; log=$(SPEED_LOGS)/check_$$name.log; \
	    FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=placed CHECK_DEF=$${files%%:*} CHECK_REFERENCE_DEF=$${files#*:} \
	        $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 2 ]; then echo "speed-check-cases: $$name stops the check as it should: $$(grep -m1 'cannot run' $$log)"; \
	    else echo "speed-check-cases: $$name gave exit $$status, not 2"; tail -3 $$log; exit 1; fi; \
	done
