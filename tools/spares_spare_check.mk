# ============================================================================
# spares_spare_check.mk : spare and revision cell check of release 3.1
# ============================================================================

# The final layout by default. A stage can be checked instead, such as
# SPARES_CHECK_DEF=build/sfu_spares/pnr/4_spares.def, and the netlist and
# its chain file are then left out unless they are named too.
SPARES_CHECK_DEF     ?= $(SPARES)/final/sfu_final.def
SPARES_CHECK_NETLIST ?= $(if $(filter $(SPARES)/final/sfu_final.def,$(SPARES_CHECK_DEF)),$(SPARES)/final/sfu_final.v)
SPARES_CHECK_CHAINS  ?= $(if $(SPARES_CHECK_NETLIST),$(dir $(SPARES_CHECK_NETLIST))sfu_scan_chains.txt)
SPARES_CHECK_VERSION ?= 5
SPARES_CHECK_LOGS    := $(SPARES)/spare_check
SPARES_CHECK_RUN      = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/check_spares.tcl

.PHONY: spares-check spares-check-cases

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# The layout's chains are traced in the database, the netlist's are read
# from the chain file beside it. The check reads what it is given and never
# makes it, so a missing file stops it.
spares-check:
	@mkdir -p $(SPARES_CHECK_LOGS)
	@log=$(SPARES_CHECK_LOGS)/check_$(basename $(notdir $(SPARES_CHECK_DEF))).log; \
	CHECK_DEF=$(SPARES_CHECK_DEF) SPARE_VERSION=$(SPARES_CHECK_VERSION) $(SPARES_CHECK_RUN) > $$log 2>&1; status=$$?; \
	sed -n '/^check /,$$p; /cannot run/p' $$log; verdict=0; \
	[ $$status -eq 0 ] || { echo "spares-check: exit $$status (log $$log)"; verdict=1; }; \
	if [ -n "$(SPARES_CHECK_NETLIST)" ]; then \
	    log=$(SPARES_CHECK_LOGS)/check_$(basename $(notdir $(SPARES_CHECK_NETLIST)))_netlist.log; \
	    CHECK_NETLIST=$(SPARES_CHECK_NETLIST) CHECK_CHAINS=$(SPARES_CHECK_CHAINS) SPARE_VERSION=$(SPARES_CHECK_VERSION) \
	        $(SPARES_CHECK_RUN) > $$log 2>&1; status=$$?; \
	    echo; sed -n '/^check /,/^$$/p; /^spare check/p; /cannot run/p' $$log; \
	    [ $$status -eq 0 ] || { echo "spares-check: exit $$status (log $$log)"; verdict=1; }; \
	fi; exit $$verdict

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case must fail the record that its 'expect:' line names, with the
# words after the name in that record's detail. Release 3.0's synthesized
# netlist, whose version synthesis folded into the TAP, release 3.1's with
# its revision cells folded by the case, and release 3.1's read as the
# rehearsal's version 6 must fail the revision record. A missing layout or
# chain file must stop the check.
SPARES_CHECK_CASES_DEF ?= $(SPARES_CHECK_DEF)
SPARES_CHECK_CASES     = $(sort $(wildcard tests/cases/spares_*.tcl))

spares-check-cases:
	@mkdir -p $(SPARES_CHECK_LOGS)
	@[ -n "$(SPARES_CHECK_CASES)" ] || { echo "spares-check-cases: no case found"; exit 1; }
	@CHECK_DEF=$(SPARES_CHECK_CASES_DEF) SPARE_VERSION=$(SPARES_CHECK_VERSION) $(SPARES_CHECK_RUN) > $(SPARES_CHECK_LOGS)/case_base.log 2>&1; \
	base=$$(awk '$$2 == "FAIL" {printf " %s ", $$1}' $(SPARES_CHECK_LOGS)/case_base.log); \
	for case in $(SPARES_CHECK_CASES) \
	        netlist:$(COMPACT_SYNTH)/sfu_synth.v:5:revision_no_revision_cells \
	        netlist:$(SPARES_SYNTH)/sfu_synth.v:6:revision_version_6_wants \
	        netlist:$(SPARES_SYNTH)/sfu_synth.v:5:revision_no_revision_cells:tests/cases/spares_folded_version.tcl; do \
	    case $$case in \
	    netlist:*) set -- $$(echo $$case | tr : ' '); name=$$(basename $$(dirname $$(dirname $$2)))_$$3$${5:+_folded}; \
	        log=$(SPARES_CHECK_LOGS)/case_$$name.log; expect=$$(echo $$4 | tr _ ' '); \
	        CHECK_NETLIST=$$2 CHECK_CASE=$$5 SPARE_VERSION=$$3 $(SPARES_CHECK_RUN) > $$log 2>&1; status=$$?; \
	        label="$$2 at version $$3$${5:+ with $$5}"; altered=0 ;; \
	    *) log=$(SPARES_CHECK_LOGS)/case_$$(basename $$case .tcl).log; expect=$$(sed -n 's/^# expect: //p' $$case); \
	        CHECK_DEF=$(SPARES_CHECK_CASES_DEF) CHECK_CASE=$$case SPARE_VERSION=$(SPARES_CHECK_VERSION) \
	            $(SPARES_CHECK_RUN) > $$log 2>&1; status=$$?; label=$$case; altered=1 ;; \
	    esac; \
	    record=$${expect%% *}; words=$${expect#"$$record"}; \
	    failed=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$log); \
	    if [ $$status -eq 1 ] && [ -n "$$record" ] && \
	        awk -v record="$$record" '$$1 == record && $$2 == "FAIL"' $$log | grep -qF -- "$${words# }"; then \
	        echo "spares-check-cases: $$label fails$$failed as it should"; \
	        case "$$altered$$base" in 1*" $$record "*) \
	            echo "    $$record fails on the unaltered $(SPARES_CHECK_CASES_DEF) too, so this case proves little there" ;; esac; \
	    else echo "spares-check-cases: $$label gave exit $$status, failing '$$failed', expected '$$expect'"; \
	        tail -3 $$log; exit 1; fi; \
	done
	@for input in missing_layout:$(SPARES)/missing.def: missing_chains:$(SPARES_CHECK_CASES_DEF):$(SPARES)/missing_chains.txt; do \
	    name=$${input%%:*}; files=$${input#*:}; log=$(SPARES_CHECK_LOGS)/case_$$name.log; \
	    CHECK_DEF=$${files%%:*} CHECK_CHAINS=$${files#*:} SPARE_VERSION=$(SPARES_CHECK_VERSION) $(SPARES_CHECK_RUN) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 2 ]; then echo "spares-check-cases: $$name stops the check as it should: $$(grep -m1 'cannot run' $$log)"; \
	    else echo "spares-check-cases: $$name gave exit $$status, not 2"; tail -3 $$log; exit 1; fi; \
	done
