# ============================================================================
# sim.mk : netlist simulations and own checks of the final layout
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow

# Release whose final netlist is checked: 1.0, 1.1 (the test ECO), 2.0
# (the 1.0 GHz speed grade), 3.0 (the compact derivative), 3.1 (the
# compact derivative with spare cells), 3.1.1 (its reset repair) or 2.0.1
# (the reset repair in release 1.0's outline). Releases after 1.0 run the
# patched benches of their own build folders' src/.
NL_RELEASE     ?= 1.0
NL_ECO_SRC     := build/sfu_eco/src
NL_SPEED_SRC   := build/sfu_1ghz/src
NL_COMPACT_SRC := build/sfu_compact/src
NL_SPARES_SRC  := build/sfu_spares/src
ifeq ($(NL_RELEASE),1.1)
NL_FINAL        ?= build/sfu_eco/final
NL_WORK         ?= build/nl_eco
NL_SPEF_DIR     ?= build/signoff/sfu_eco/parasitics
NL_REFERENCE    ?= build/sfu_eco/synth/sfu_synth.v
NL_TB           ?= $(NL_ECO_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_ECO_SRC)/applied
else ifeq ($(NL_RELEASE),2.0)
NL_FINAL        ?= build/sfu_1ghz/final
NL_WORK         ?= build/nl_1ghz
NL_SPEF_DIR     ?= build/signoff/sfu_1ghz/parasitics
NL_REFERENCE    ?= build/sfu_1ghz/synth/sfu_synth.v
NL_TB           ?= $(NL_SPEED_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_SPEED_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_SPEED_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_SPEED_SRC)/applied
NL_SDC          ?= constraints/1ghz/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/1ghz/sfu_shift.sdc
# The layout's own SLVT target, below the limit
NL_SLVT_TARGET  ?= 20
# The table gates come from the RTL, with names of synthesis, so the checks
# find them on the scan_en tree
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release11.txt
else ifeq ($(NL_RELEASE),3.0)
NL_FINAL        ?= build/sfu_compact/final
NL_WORK         ?= build/nl_compact
NL_SPEF_DIR     ?= build/signoff/sfu_compact/parasitics
NL_REFERENCE    ?= build/sfu_compact/synth/sfu_synth.v
NL_TB           ?= $(NL_COMPACT_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_COMPACT_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_COMPACT_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_COMPACT_SRC)/applied
NL_SDC          ?= constraints/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/sfu_shift.sdc
NL_SLVT_TARGET  ?= 20
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release20.txt
# Lane 2's branch holds no port or address register here, so the mixed
# branch is made on lane 1 and judged at FF, where the tables are not held
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_lane1.tcl
NL_MIXED_CORNER ?= fast
NL_MIXED_SPEF   ?= $(NL_SPEF_FAST)
else ifeq ($(NL_RELEASE),3.1)
NL_FINAL        ?= build/sfu_spares/final
NL_WORK         ?= build/nl_spares
NL_SPEF_DIR     ?= build/signoff/sfu_spares/parasitics
NL_SYNTH        ?= build/sfu_spares/synth/sfu_synth.v
NL_TB           ?= $(NL_SPARES_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_SPARES_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_SPARES_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_SPARES_SRC)/applied
NL_SDC          ?= constraints/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/sfu_shift.sdc
NL_SLVT_TARGET  ?= 20
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release30.txt
# The spare cells are counted apart in the SLVT share. Synthesis never saw
# the spare flops, so the capture check's reference is synthesis with them
# added, tied as in the layout.
NL_SPARE_CELLS  ?= spare_*
NL_REFERENCE    ?= $(NL_WORK)/reference/sfu_synth_spares.v
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_lane1.tcl
NL_MIXED_CORNER ?= fast
NL_MIXED_SPEF   ?= $(NL_SPEF_FAST)
else ifeq ($(NL_RELEASE),metal)
# Release 3.1's metal-only rehearsal, whose patched bench expects IDCODE
# version 6, with release 3.1's own netlist as the MBIST check's bad input
NL_METAL_SRC    := build/sfu_metal/src
NL_FINAL        ?= build/sfu_metal/final
NL_WORK         ?= build/nl_metal
NL_SPEF_DIR     ?= build/signoff/sfu_metal/parasitics
NL_SYNTH        ?= build/sfu_metal/synth/sfu_synth.v
NL_TB           ?= $(NL_METAL_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_METAL_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_METAL_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_METAL_SRC)/applied
NL_SDC          ?= constraints/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/sfu_shift.sdc
NL_SLVT_TARGET  ?= 20
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release31.txt
NL_SPARE_CELLS  ?= spare_*
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_lane1.tcl
NL_MIXED_CORNER ?= fast
NL_MIXED_SPEF   ?= $(NL_SPEF_FAST)
else ifeq ($(NL_RELEASE),3.1.1)
# Release 3.1.1, the reset repair, laid out by release 3.1's flow with its
# own mode files, and with release 3.1's netlist as the MBIST check's bad
# input
NL_REPAIR_SRC   := build/sfu_repair/src
NL_FINAL        ?= build/sfu_repair/final
NL_WORK         ?= build/nl_repair
NL_SPEF_DIR     ?= build/signoff/sfu_repair/parasitics
NL_SYNTH        ?= build/sfu_repair/synth/sfu_synth.v
NL_TB           ?= $(NL_REPAIR_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_REPAIR_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_REPAIR_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_REPAIR_SRC)/applied
NL_SDC          ?= constraints/repair/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/repair/sfu_shift.sdc
NL_SLVT_TARGET  ?= 20
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release31_repair.txt
NL_SPARE_CELLS  ?= spare_*
# Release 3.1's netlist holds spares, so the capture reference's bad input
# without them is release 3.0's synthesized netlist
NL_NO_SPARES    ?= build/sfu_compact/synth/sfu_synth.v
NL_REFERENCE    ?= $(NL_WORK)/reference/sfu_synth_spares.v
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_lane1.tcl
NL_MIXED_CORNER ?= fast
NL_MIXED_SPEF   ?= $(NL_SPEF_FAST)
else ifeq ($(NL_RELEASE),2.0.1)
# Release 2.0.1, the reset repair in release 1.0's outline, laid out by
# release 2.0's flow with its own 1.0 GHz mode files, and with release
# 2.0's netlist as the MBIST check's bad input. The same layout is signed
# off at 937.5 MHz; these checks run on the 1.0 GHz sign-off's parasitics.
NL_SPEED_REPAIR_SRC := build/sfu_1ghz_repair/src
NL_FINAL        ?= build/sfu_1ghz_repair/final
NL_WORK         ?= build/nl_1ghz_repair
NL_SPEF_DIR     ?= build/signoff/sfu_1ghz_repair/parasitics
NL_REFERENCE    ?= build/sfu_1ghz_repair/synth/sfu_synth.v
NL_TB           ?= $(NL_SPEED_REPAIR_SRC)/tb
NL_GATED_TABLES ?= 12
NL_TB_READY     := $(NL_SPEED_REPAIR_SRC)/applied
NL_ACCESS_BENCH ?= $(NL_SPEED_REPAIR_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY := $(NL_SPEED_REPAIR_SRC)/applied
NL_SDC          ?= constraints/1ghz_repair/sfu_func.sdc
NL_SHIFT_SDC    ?= constraints/1ghz_repair/sfu_shift.sdc
NL_SLVT_TARGET  ?= 20
NL_TABLE_GATES  ?= traced
NL_MBIST_EARLIER := tests/cases/bad_mbist_release20_repair.txt
# Release 2.0's case on lane 2 (19 ps at SS) leaves this layout's port
# registers within the plan's 25 ps, so the mixed branch is made on lane 1
# and judged at FF, as for release 3.0
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_lane1.tcl
NL_MIXED_CORNER ?= fast
NL_MIXED_SPEF   ?= $(NL_SPEF_FAST)
else ifneq ($(NL_RELEASE),1.0)
$(error NL_RELEASE is $(NL_RELEASE), not 1.0, 1.1, 2.0, 3.0, 3.1, 3.1.1, 2.0.1 or metal)
endif

NL_FINAL     ?= build/sfu/final
NL_NETLIST   ?= $(NL_FINAL)/sfu_final.v
NL_DEF       ?= $(NL_FINAL)/sfu_final.def
NL_CHAINS    ?= $(NL_FINAL)/sfu_scan_chains.txt
NL_WORK      ?= build/nl
NL_THREADS   ?= 3
NL_CELLS     := $(NL_WORK)/cells/asap7_cells.v

# The sign-off's extracted parasitics of each corner when it has run, else
# an own extraction
NL_SPEF_DIR  ?= build/signoff/sfu/parasitics
NL_SPEF      ?= $(wildcard $(NL_SPEF_DIR)/SS.spef)
NL_SPEF_TYPICAL ?= $(or $(wildcard $(NL_SPEF_DIR)/TT.spef),$(NL_SPEF))
NL_SPEF_FAST ?= $(or $(wildcard $(NL_SPEF_DIR)/FF.spef),$(NL_SPEF))
# spef, extract, or estimate for a placed layout while developing
NL_PARASITICS ?= $(if $(NL_SPEF),spef,extract)
NL_SDC       ?= constraints/sfu_func.sdc
# The capture check's reference, whose registers keep the final netlist's names
NL_REFERENCE ?= build/sfu/synth/sfu_synth.v
NL_PATTERNS  ?= 48
NL_TB        ?= tb
NL_BENCH_DIR ?= $(NL_TB)/netlist
NL_MACRO     ?= $(NL_TB)/fakeram_256x64.v

# The table access bench exists only in the patched copies, so release 1.0
# runs release 1.1's
NL_ACCESS_BENCH    ?= $(NL_ECO_SRC)/tb/netlist/sfu_nl_access_tb.sv
NL_ACCESS_READY    ?= $(NL_ECO_SRC)/applied
NL_ACCESS_PATTERNS ?= 64

# Scan enable delay at SS, and the number of tables whose gate scan_en
# must reach
NL_SHIFT_SDC    ?= constraints/sfu_shift.sdc
NL_SPEF_SLOW    ?= $(NL_SPEF_DIR)/SS.spef
NL_GATED_TABLES ?= 0

# The scripts fill in {top}, {files} and {plusargs}
NL_SIMULATOR  = poppy sim -nospecify --threads $(NL_THREADS) --seed 1 --top {top} {files} {plusargs}
NL_OPENROAD   = openroad -no_init -threads $(NL_THREADS) -exit
NL_TIMEOUT   ?= 900

NL_RUN   = NL_SIMULATOR='$(NL_SIMULATOR)' python3
# $(1) DEF, $(2) folder for reports and the extraction
NL_CLOCK = FLOW_HOME=$(FLOW_HOME) NL_DEF=$(1) NL_SDC=$(NL_SDC) NL_WORK=$(2) \
           timeout $(NL_TIMEOUT) $(NL_OPENROAD) scripts/check_clock.tcl
# $(1) DEF, $(2) SPEF, $(3) folder for the report, $(4) tables that must be gated
NL_SCAN_ENABLE = FLOW_HOME=$(FLOW_HOME) NL_DEF=$(1) NL_SPEF=$(2) NL_SDC=$(NL_SHIFT_SDC) NL_WORK=$(3) \
                 NL_GATED_TABLES=$(4) $(if $(NL_TABLE_GATES),NL_TABLE_GATES=$(NL_TABLE_GATES) )timeout $(NL_TIMEOUT) \
                 $(NL_OPENROAD) scripts/scan_enable_delay.tcl

NL_MODELS   = --cells $(NL_CELLS) --macro-model $(NL_MACRO)
NL_SLVT_SPARES = $(if $(NL_SPARE_CELLS), --spares '$(NL_SPARE_CELLS)')
CHECK_SCAN  = $(NL_RUN) scripts/check_scan.py --netlist $(NL_NETLIST) --chains $(NL_CHAINS) $(NL_MODELS) \
              --bench $(NL_BENCH_DIR)/sfu_nl_scan_tb.sv --timeout $(NL_TIMEOUT)
CHECK_MBIST = $(NL_RUN) scripts/check_mbist.py --netlist $(NL_NETLIST) $(NL_MODELS) \
              --bench $(NL_BENCH_DIR)/sfu_nl_tb.sv --timeout $(NL_TIMEOUT)
CHECK_XPROP = $(NL_RUN) scripts/check_xprop.py --netlist $(NL_NETLIST) $(NL_MODELS) \
              --bench $(NL_BENCH_DIR)/sfu_nl_tb.sv --timeout $(NL_TIMEOUT)
CHECK_SLVT  = python3 scripts/check_slvt.py$(if $(NL_SLVT_TARGET), --target $(NL_SLVT_TARGET))
CHECK_CAPTURE = $(NL_RUN) scripts/check_capture.py --netlist $(NL_NETLIST) --chains $(NL_CHAINS) \
                --reference $(NL_REFERENCE) $(NL_MODELS) --bench $(NL_BENCH_DIR)/sfu_nl_capture_tb.sv \
                --reference-bench $(NL_BENCH_DIR)/sfu_nl_capture_ref_tb.sv --patterns $(NL_PATTERNS) \
                --timeout $(NL_TIMEOUT)
CHECK_TABLE_ACCESS = $(NL_RUN) scripts/check_table_access.py --chains $(NL_CHAINS) $(NL_MODELS) \
                     --bench $(NL_ACCESS_BENCH) --patterns $(NL_ACCESS_PATTERNS) \
                     --timeout $(NL_TIMEOUT)$(if $(NL_TABLE_GATES), --gates $(NL_TABLE_GATES))

NL_CHECKS = check-scan check-mbist check-xprop check-slvt check-clock check-capture
NL_CASES  = check-scan-cases check-mbist-cases check-xprop-cases check-slvt-cases check-clock-cases check-tap-cases \
            check-capture-cases
ifneq ($(NL_RELEASE),1.0)
NL_CHECKS += check-table-access report-scan-enable
NL_CASES  += check-table-access-cases report-scan-enable-cases
endif

.PHONY: check-own check-own-cases nl-stitched $(NL_CHECKS) $(NL_CASES) check-table-access report-scan-enable \
        check-table-access-cases report-scan-enable-cases

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(NL_CELLS): scripts/sim_cells.py $(wildcard tb/cells/*.v)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/sim_cells.py $@

# A stage's layout as a netlist with its traced chains, for work before the
# final one exists:
#   make nl-stitched NL_STAGE_DEF=build/sfu/pnr/6_detail_place.def
#   make check-scan NL_NETLIST=build/nl/stitched/sfu.v NL_CHAINS=build/nl/stitched/sfu_scan_chains.txt
NL_STAGE_DEF ?= build/sfu/pnr/6_detail_place.def
nl-stitched:
	@mkdir -p $(NL_WORK)
	FLOW_HOME=$(FLOW_HOME) NL_DEF=$(NL_STAGE_DEF) NL_VERILOG=$(NL_WORK)/stitched/sfu.v \
	    NL_CHAINS_OUT=$(NL_WORK)/stitched/sfu_scan_chains.txt \
	    timeout $(NL_TIMEOUT) $(NL_OPENROAD) scripts/sim_write_netlist.tcl > $(NL_WORK)/stitched.log 2>&1 \
	    || { tail -5 $(NL_WORK)/stitched.log; exit 1; }
	@tail -1 $(NL_WORK)/stitched.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-own:
	@failed=""; \
	for target in $(NL_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL$$failed"; exit 1; fi; \
	echo "check-own: PASS $(NL_CHECKS)"

check-scan: $(NL_CELLS) $(NL_TB_READY)
	$(CHECK_SCAN) --work $(NL_WORK)/scan

check-mbist: $(NL_CELLS) $(NL_TB_READY)
	$(CHECK_MBIST) --work $(NL_WORK)/mbist

check-xprop: $(NL_CELLS) $(NL_TB_READY)
	$(CHECK_XPROP) --work $(NL_WORK)/xprop

check-slvt:
	$(CHECK_SLVT)$(NL_SLVT_SPARES) --def $(NL_DEF) --netlist $(NL_NETLIST)

check-capture: $(NL_CELLS) $(NL_TB_READY)
	$(CHECK_CAPTURE) --work $(NL_WORK)/capture

# The capture check's reference with the layout's spare flops, which
# synthesis never saw. A new synthesis always brings a new final netlist,
# so the synthesis netlist is not a prerequisite and a check never starts
# synthesis.
ifneq ($(NL_SPARE_CELLS),)
check-capture check-capture-cases: $(NL_REFERENCE)

$(NL_REFERENCE): $(NL_NETLIST) scripts/capture_reference.py
	python3 scripts/capture_reference.py --synth $(NL_SYNTH) --final $(NL_NETLIST) --spares '$(NL_SPARE_CELLS)' --out $@
endif

check-table-access: $(NL_CELLS) $(NL_ACCESS_READY)
	$(CHECK_TABLE_ACCESS) --netlist $(NL_NETLIST) --work $(NL_WORK)/table_access

# A crash or a time-out of the timer is reported as a check that could not run
report-scan-enable:
	@mkdir -p $(NL_WORK)/scan_enable
	@log=$(NL_WORK)/scan_enable/report.log; \
	$(call NL_SCAN_ENABLE,$(NL_DEF),$(NL_SPEF_SLOW),$(NL_WORK)/scan_enable,$(NL_GATED_TABLES)) > $$log 2>&1; \
	status=$$?; sed -n '/^pin  /,$$p' $$log; \
	if [ $$status -gt 1 ] && ! grep -q "cannot run" $$log; then \
	    echo "scan enable report: cannot run: the timer stopped with exit $$status (log $$log)"; status=2; fi; \
	exit $$status

# Without the sign-off's parasitics, the typical and fast corners reuse the
# slow corner's own extraction
check-clock:
	@mkdir -p $(NL_WORK)/clock
	@NL_CORNER=slow NL_PARASITICS=$(NL_PARASITICS) NL_SPEF=$(NL_SPEF) \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/clock) > $(NL_WORK)/clock/slow.log 2>&1; \
	status=$$?; sed -n '/^clock check: corner/,$$p' $(NL_WORK)/clock/slow.log; \
	[ $$status -eq 0 ] || { grep -m3 "cannot run\|ERROR" $(NL_WORK)/clock/slow.log; exit 1; }
	@for corner in typical fast; do \
	    if [ "$(NL_PARASITICS)" = extract ]; then parasitics=spef; spef=$(NL_WORK)/clock/sfu_slow.spef; \
	    elif [ $$corner = typical ]; then parasitics=$(NL_PARASITICS); spef=$(NL_SPEF_TYPICAL); \
	    else parasitics=$(NL_PARASITICS); spef=$(NL_SPEF_FAST); fi; \
	    NL_CORNER=$$corner NL_PARASITICS=$$parasitics NL_SPEF=$$spef \
	        $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/clock) > $(NL_WORK)/clock/$$corner.log 2>&1; \
	    status=$$?; sed -n '/^clock check: corner/,$$p' $(NL_WORK)/clock/$$corner.log; \
	    [ $$status -eq 0 ] || { grep -m3 "cannot run\|ERROR" $(NL_WORK)/clock/$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case must make its check find a fault (exit 1) whose report line names
# the word on the case's 'expect:' line. A missing input must stop the check
# as unable to run.
# $(1) case file, $(2) command
define expect_fault
	@mkdir -p $(NL_WORK)/cases
	@word=$$(sed -n 's/^# expect: //p' $(1)); log=$(NL_WORK)/cases/$(notdir $(1)).log; \
	$(2) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && [ -n "$$word" ] && grep -q ": FAIL.*$$word" $$log; then \
	    echo "$(1): fails as it should: $$(grep -m1 ": FAIL.*$$word" $$log)"; \
	else echo "$(1): exit $$status, expected a fault naming '$$word' (log $$log)"; tail -5 $$log; exit 1; fi
endef

# $(1) name, $(2) command
define expect_no_run
	@mkdir -p $(NL_WORK)/cases
	@log=$(NL_WORK)/cases/$(1).log; $(2) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "cannot run" $$log; then \
	    echo "$(1): stops as it should: $$(grep -m1 "cannot run" $$log)"; \
	else echo "$(1): exit $$status on a missing input (log $$log)"; tail -5 $$log; exit 1; fi
endef

NL_MISSING = $(NL_WORK)/cases/missing

check-own-cases: $(NL_CASES)

check-scan-cases: $(NL_CELLS) $(NL_TB_READY)
	$(call expect_fault,tests/cases/bad_scan_enable_held.txt,$(CHECK_SCAN) --work $(NL_WORK)/cases/scan \
	    --case tests/cases/bad_scan_enable_held.txt)
	$(call expect_fault,tests/cases/bad_scan_chains.txt,$(NL_RUN) scripts/check_scan.py --netlist $(NL_NETLIST) \
	    --chains tests/cases/bad_scan_chains.txt --cells $(NL_CELLS) --work $(NL_WORK)/cases/scan)
	$(call expect_no_run,scan_unread_line,$(NL_RUN) scripts/check_scan.py --netlist $(NL_NETLIST) \
	    --chains tests/cases/bad_slvt.def --cells $(NL_CELLS) --work $(NL_WORK)/cases/scan)
	$(call expect_no_run,scan_missing_netlist,$(NL_RUN) scripts/check_scan.py --netlist $(NL_MISSING).v \
	    --chains $(NL_CHAINS) --cells $(NL_CELLS) --work $(NL_WORK)/cases/scan)

check-mbist-cases: $(NL_CELLS) $(NL_TB_READY)
	$(call expect_fault,tests/cases/bad_mbist_stuck_read.txt,$(CHECK_MBIST) --work $(NL_WORK)/cases/mbist \
	    --case tests/cases/bad_mbist_stuck_read.txt)
	$(call expect_fault,tests/cases/bad_mbist_lost_flag.txt,$(CHECK_MBIST) --work $(NL_WORK)/cases/mbist \
	    --case tests/cases/bad_mbist_lost_flag.txt)
	$(call expect_no_run,mbist_missing_netlist,$(NL_RUN) scripts/check_mbist.py --netlist $(NL_MISSING).v \
	    --cells $(NL_CELLS) --work $(NL_WORK)/cases/mbist)
ifneq ($(NL_MBIST_EARLIER),)
	$(call expect_fault,$(NL_MBIST_EARLIER),$(NL_RUN) scripts/check_mbist.py \
	    --netlist $(call case_file,$(NL_MBIST_EARLIER),netlist) $(NL_MODELS) --bench $(NL_BENCH_DIR)/sfu_nl_tb.sv \
	    --timeout $(NL_TIMEOUT) --work $(NL_WORK)/cases/mbist_$(subst bad_mbist_,,$(basename $(notdir $(NL_MBIST_EARLIER)))))
endif

check-xprop-cases: $(NL_CELLS) $(NL_TB_READY)
	$(call expect_fault,tests/cases/bad_xprop_reset.txt,$(CHECK_XPROP) --work $(NL_WORK)/cases/xprop \
	    --case tests/cases/bad_xprop_reset.txt)
	$(call expect_fault,tests/cases/bad_xprop_pair_valid.txt,$(CHECK_XPROP) --work $(NL_WORK)/cases/xprop \
	    --case tests/cases/bad_xprop_pair_valid.txt)
	$(call expect_no_run,xprop_missing_netlist,$(NL_RUN) scripts/check_xprop.py --netlist $(NL_MISSING).v \
	    --cells $(NL_CELLS) --work $(NL_WORK)/cases/xprop)
	$(call expect_no_run,xprop_time_out,$(CHECK_XPROP) --work $(NL_WORK)/cases/xprop --timeout 0)
	$(call expect_no_run,xprop_missing_simulator,NL_SIMULATOR='$(NL_MISSING)/simulator {top} {files}' \
	    python3 scripts/check_xprop.py --netlist $(NL_NETLIST) --cells $(NL_CELLS) --work $(NL_WORK)/cases/xprop)

# A share between the release's target and the limit must fail the target
check-slvt-cases:
	$(call expect_fault,tests/cases/bad_slvt.def,$(CHECK_SLVT) --def tests/cases/bad_slvt.def)
ifneq ($(NL_SLVT_TARGET),)
	$(call expect_fault,tests/cases/bad_slvt_target.def,$(CHECK_SLVT) --def tests/cases/bad_slvt_target.def)
endif
	$(call expect_no_run,slvt_missing_def,$(CHECK_SLVT) --def $(NL_MISSING).def)
ifneq ($(NL_SPARE_CELLS),)
	$(call expect_fault,tests/cases/bad_slvt_spares.def,$(CHECK_SLVT)$(NL_SLVT_SPARES) --def tests/cases/bad_slvt_spares.def)
	$(call expect_no_run,slvt_no_spares,$(CHECK_SLVT)$(NL_SLVT_SPARES) --def tests/cases/bad_slvt_target.def)
endif

check-capture-cases: $(NL_CELLS) $(NL_TB_READY)
	$(call expect_fault,tests/cases/bad_capture_chain_swap.txt,$(CHECK_CAPTURE) --work $(NL_WORK)/cases/capture \
	    --case tests/cases/bad_capture_chain_swap.txt)
	$(call expect_fault,tests/cases/bad_capture_gate_closed.txt,$(CHECK_CAPTURE) --work $(NL_WORK)/cases/capture \
	    --case tests/cases/bad_capture_gate_closed.txt)
	$(call expect_no_run,capture_unknown_register,$(CHECK_CAPTURE) --work $(NL_WORK)/cases/capture \
	    --case tests/cases/bad_capture_unknown_register.txt)
	$(call expect_no_run,capture_missing_reference,$(NL_RUN) scripts/check_capture.py --netlist $(NL_NETLIST) \
	    --chains $(NL_CHAINS) --reference $(NL_MISSING).v --cells $(NL_CELLS) --work $(NL_WORK)/cases/capture)
	$(call expect_no_run,capture_time_out,$(CHECK_CAPTURE) --work $(NL_WORK)/cases/capture --timeout 0)
	$(call expect_no_run,capture_missing_simulator,NL_SIMULATOR='$(NL_MISSING)/simulator {top} {files}' \
	    python3 scripts/check_capture.py --netlist $(NL_NETLIST) --chains $(NL_CHAINS) --reference $(NL_REFERENCE) \
	    --cells $(NL_CELLS) --work $(NL_WORK)/cases/capture)
ifneq ($(NL_SPARE_CELLS),)
	$(call expect_no_run,capture_synthesis_alone,$(NL_RUN) scripts/check_capture.py --netlist $(NL_NETLIST) \
	    --chains $(NL_CHAINS) --reference $(NL_SYNTH) --cells $(NL_CELLS) --work $(NL_WORK)/cases/capture)
	$(call expect_no_run,capture_reference_no_spares,python3 scripts/capture_reference.py --synth $(NL_SYNTH) \
	    --final $(or $(NL_NO_SPARES),$(call case_file,$(NL_MBIST_EARLIER),netlist)) --spares '$(NL_SPARE_CELLS)' \
	    --out $(NL_WORK)/cases/capture/reference_no_spares.v)
endif

# The weak leaf buffer shows most at the slow corner, and the table edge is
# held at the typical one
NL_MIXED_CASE   ?= tests/cases/bad_clock_mixed_branch.tcl
NL_MIXED_CORNER ?= slow
NL_MIXED_SPEF   ?= $(NL_SPEF)
check-clock-cases:
	$(call expect_fault,tests/cases/bad_clock_late_branch.tcl,NL_CORNER=slow NL_PARASITICS=$(NL_PARASITICS) \
	    NL_SPEF=$(NL_SPEF) NL_CASE=tests/cases/bad_clock_late_branch.tcl \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/cases/clock))
	$(call expect_fault,tests/cases/bad_clock_early_table.tcl,NL_CORNER=slow NL_PARASITICS=$(NL_PARASITICS) \
	    NL_SPEF=$(NL_SPEF) NL_CASE=tests/cases/bad_clock_early_table.tcl \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/cases/clock))
	$(call expect_fault,tests/cases/bad_clock_table_edge.tcl,NL_CORNER=typical NL_PARASITICS=$(NL_PARASITICS) \
	    NL_SPEF=$(NL_SPEF_TYPICAL) NL_CASE=tests/cases/bad_clock_table_edge.tcl \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/cases/clock))
	$(call expect_fault,$(NL_MIXED_CASE),NL_CORNER=$(NL_MIXED_CORNER) NL_PARASITICS=$(NL_PARASITICS) \
	    NL_SPEF=$(NL_MIXED_SPEF) NL_CASE=$(NL_MIXED_CASE) \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/cases/clock))
	$(call expect_fault,tests/cases/bad_clock_trunk_layer.tcl,NL_CORNER=slow NL_PARASITICS=$(NL_PARASITICS) \
	    NL_SPEF=$(NL_SPEF) NL_CASE=tests/cases/bad_clock_trunk_layer.tcl \
	    $(call NL_CLOCK,$(NL_DEF),$(NL_WORK)/cases/clock))
	$(call expect_no_run,clock_missing_def,NL_CORNER=slow NL_PARASITICS=$(NL_PARASITICS) NL_SPEF=$(NL_SPEF) \
	    $(call NL_CLOCK,$(NL_MISSING).def,$(NL_WORK)/cases/clock))

# Release 1.0's final netlist and layout are bad inputs of the table access
# and scan enable checks of releases 1.1, 2.0 and 3.0. The release before
# 2.0 and 3.0 gives a netlist of another IDCODE to their MBIST check. The
# case files give the files to run on.
NL_ACCESS_RELEASE10 = tests/cases/bad_table_access_release10.txt
NL_ACCESS_TIED      = tests/cases/bad_table_access_enable_tied.txt
case_file = $$(sed -n 's/^\# $(2): //p' $(1))

check-table-access-cases: $(NL_CELLS) $(NL_ACCESS_READY)
	$(call expect_fault,$(NL_ACCESS_RELEASE10),$(CHECK_TABLE_ACCESS) --work $(NL_WORK)/cases/table_access \
	    --netlist $(call case_file,$(NL_ACCESS_RELEASE10),netlist) \
	    --chains $(call case_file,$(NL_ACCESS_RELEASE10),chains))
	@grep -h "accesses:" $(NL_WORK)/cases/$(notdir $(NL_ACCESS_RELEASE10)).log
	$(call expect_fault,$(NL_ACCESS_TIED),$(CHECK_TABLE_ACCESS) --netlist $(NL_NETLIST) \
	    --work $(NL_WORK)/cases/table_access --case $(NL_ACCESS_TIED))
	$(call expect_no_run,table_access_missing_netlist,$(CHECK_TABLE_ACCESS) --netlist $(NL_MISSING).v \
	    --work $(NL_WORK)/cases/table_access)
	$(call expect_no_run,table_access_time_out,$(CHECK_TABLE_ACCESS) --netlist $(NL_NETLIST) \
	    --work $(NL_WORK)/cases/table_access --timeout 0)
	$(call expect_no_run,table_access_missing_simulator,NL_SIMULATOR='$(NL_MISSING)/simulator {top} {files}' \
	    python3 scripts/check_table_access.py --netlist $(NL_NETLIST) --chains $(NL_CHAINS) $(NL_MODELS) \
	    --bench $(NL_ACCESS_BENCH) --work $(NL_WORK)/cases/table_access)

NL_ENABLE_SLOW      = tests/cases/bad_scan_enable_slow.tcl
NL_ENABLE_RELEASE10 = tests/cases/bad_scan_enable_release10.txt
NL_ENABLE_CASES     = $(NL_WORK)/cases/scan_enable
NL_ENABLE_OLD_DEF   = $(call case_file,$(NL_ENABLE_RELEASE10),def)
NL_ENABLE_OLD_SPEF  = $(call case_file,$(NL_ENABLE_RELEASE10),spef)
report-scan-enable-cases:
	$(call expect_fault,$(NL_ENABLE_SLOW),NL_CASE=$(NL_ENABLE_SLOW) \
	    $(call NL_SCAN_ENABLE,$(NL_DEF),$(NL_SPEF_SLOW),$(NL_ENABLE_CASES),$(NL_GATED_TABLES)))
	$(call expect_fault,$(NL_ENABLE_RELEASE10),\
	    $(call NL_SCAN_ENABLE,$(NL_ENABLE_OLD_DEF),$(NL_ENABLE_OLD_SPEF),$(NL_ENABLE_CASES),12))
	$(call expect_no_run,scan_enable_missing_def,\
	    $(call NL_SCAN_ENABLE,$(NL_MISSING).def,$(NL_SPEF_SLOW),$(NL_ENABLE_CASES),$(NL_GATED_TABLES)))
	$(call expect_no_run,scan_enable_missing_spef,\
	    $(call NL_SCAN_ENABLE,$(NL_DEF),$(NL_MISSING).spef,$(NL_ENABLE_CASES),$(NL_GATED_TABLES)))

# The TAP table must refuse a document that still gives the MBIST register
# another length than the design's 16 bits
NL_STALE_DOC = $(NL_WORK)/cases/stale_mbist.rst
check-tap-cases:
	@mkdir -p $(NL_WORK)/cases
	@sed 's/^\(1000  *MBIST  *\)16 /\112 /' doc/interface.rst > $(NL_STALE_DOC)
	@grep -q "^1000  *MBIST  *12 " $(NL_STALE_DOC) || { echo "tap_stale_mbist: no MBIST row to change"; exit 1; }
	@if python3 scripts/tap_table.py $(NL_STALE_DOC) $(NL_WORK)/cases/tap.txt 2> $(NL_WORK)/cases/tap.log; then \
	    echo "tap_stale_mbist: the table passed a 12-bit MBIST register"; exit 1; \
	else echo "tap_stale_mbist: fails as it should: $$(head -1 $(NL_WORK)/cases/tap.log)"; fi
