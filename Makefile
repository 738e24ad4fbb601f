# ============================================================================
# Makefile : synthesis, layout and checks of the transcendental slot
# ============================================================================

DESIGN        ?= sfu
# ASAP7 platform of the flow scripts, passed on to every tool that a rule starts
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
BUILD         ?= build/$(DESIGN)
SYNTH_NETLIST ?= build/$(DESIGN)/synth/sfu_synth.v
FLOW_SDC      ?= constraints/sfu_impl.sdc
ECO_EDITS     ?=

# The stage whose database becomes the final DEF and GDS
LAST_STAGE    ?= 11_eco
# The placed stage held to the floorplan and scan targets
CHECK_PLACED  ?= 6_detail_place

.PHONY: all layout place route final eco-round gds pictures check ci ci-rtl ci-place ci-equivalence ci-speed-rtl ci-speed-place \
        ci-compact-place floorplan pdn scan-swap global-place scan-stitch detail-place cts \
        global-route detail-route check-floorplan check-cases early clean-layout signoff \
        handoff model accuracy drc-windows drc-windows-cases drc-eco-windows drc-eco-windows-cases coverage-estimate coverage-estimate-cases

all: layout

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include tools/eco.mk
include tools/speed.mk
include tools/speed_bench.mk
include tools/speed_checks.mk
include tools/speed_handoff.mk
include tools/compact.mk
include tools/compact_bench.mk
include tools/compact_handoff.mk
include tools/compact_checks.mk
include tools/spares.mk
include tools/spares_bench.mk
include tools/metal_bench.mk
include tools/spares_spare_check.mk
include tools/spares_checks.mk
include tools/spares_handoff.mk
include tools/metal.mk
include tools/repair.mk
include tools/speed_repair.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
floorplan:     $(PNR)/1_floorplan.odb
pdn:           $(PNR)/2_pdn.odb
scan-swap:     $(PNR)/3_scan_swap.odb
global-place:  $(PNR)/4_global_place.odb
scan-stitch:   $(PNR)/5_scan_stitch.odb
detail-place:  $(PNR)/6_detail_place.odb
cts:           $(PNR)/7_cts.odb
global-route:  $(PNR)/8_global_route.odb
detail-route:  $(PNR)/9_detail_route.odb
final:         $(PNR)/10_final.odb
eco-round:     $(PNR)/11_eco.odb

place:  detail-place
route:  detail-route
gds:    $(FINAL)/sfu_final.gds
layout: final gds pictures handoff

pictures: doc/images/sfu_placement.png doc/images/sfu_routing.png

# Continuous integration: through placement and the chains, held to
# the floorplan and scan targets, with the check seen to fail on bad input
ci-place: detail-place check-floorplan check-cases

check: check-floorplan check-cases

# Continuous integration: the sign-off's checks of the RTL and bench, of
# release 1.0 and of the patched RTL and bench of releases 1.1, 2.0, 3.0,
# 3.1, 3.1.1 and 2.0.1, the flow through placement and scan stitching of
# releases 1.0, 2.0, 3.0, 3.1, 3.1.1 and 2.0.1 held to the floorplan and
# scan targets, release 1.0's placed netlist proved equal to the RTL, and
# the early sign-off of the six placed designs
ci: ci-rtl ci-place ci-equivalence early ci-speed-rtl ci-speed-place ci-compact-rtl ci-compact-place \
    ci-spares-rtl ci-spares-place ci-repair-rtl ci-repair-place ci-speed-repair-rtl ci-speed-repair-place

ci-rtl: eco-sources
	signoff run signoff/sfu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/sfu_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco
	$(MAKE) --no-print-directory eco-bench-cases

# Release 2.0 in continuous integration: the sign-off's checks of its
# patched RTL and bench with the testbench diff and bench bad input, and its
# flow through placement held to the floorplan and scan targets and release
# 1.0's outline and pins, with the early sign-off. Its floorplan reads
# release 1.0's, and its floorplan check compares with release 1.0's power
# grid stage, which must be made first.
ci-speed-rtl: speed-sources
	signoff run signoff/sfu_1ghz.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_1ghz
	$(MAKE) --no-print-directory speed-tb-diff speed-tb-diff-cases speed-bench-cases

ci-speed-place: $(PNR)/2_pdn.odb
	$(MAKE) --no-print-directory speed-place speed-check-floorplan speed-check-cases speed-early

# Release 3.0 in continuous integration: its flow through placement in the
# compact outline, held to the floorplan and scan targets with its own
# settings, and its early sign-off. Its floorplan reads release 1.0's pins,
# so release 1.0's floorplan must be made first.
ci-compact-place: $(PNR)/1_floorplan.odb
	$(MAKE) --no-print-directory compact-place COMPACT_THREADS=4
	$(MAKE) --no-print-directory compact-check-floorplan compact-check-cases compact-early

# Release 3.1 in continuous integration: its flow through placement with
# the spare groups and chains, held to the floorplan and scan targets and
# to the spare check with their bad inputs, and its early sign-off
ci-spares-place: $(PNR)/1_floorplan.odb
	$(MAKE) --no-print-directory spares-place SPARES_THREADS=4
	$(MAKE) --no-print-directory spares-check-floorplan spares-check-floorplan-cases spares-early
	$(MAKE) --no-print-directory spares-check spares-check-cases SPARES_CHECK_DEF=$(SPARES_PNR)/6_detail_place.def

ci-equivalence: $(PNR)/6_detail_place.odb
	$(MAKE) --no-print-directory nl-stitched NL_STAGE_DEF=$(PNR)/6_detail_place.def
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(NL_WORK)/stitched/sfu.v EQ_NAME=placed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.0 from the RTL to the GDS through the ECO round first, since
# every later release starts from its floorplan or its final layout, the
# patched sources of releases 1.1, 3.0, 3.1 and 3.1.1, which the testbench
# diffs and bench cases of the later releases read, and release 3.1's
# layout, whose final DEF release 3.1.1's frozen table reads, so that no
# two chains make them at once. Then five chains side by side, each with a
# log of its own: release 1.0's sign-off and own checks followed by
# release 1.1's ECO, release 2.0 laid out again at 1.0 GHz on release
# 1.0's floorplan followed by release 2.0.1, its reset repair laid out by
# the same flow and signed off at 1.0 GHz and at 937.5 MHz, release 3.0 in the compact outline, release 3.1 in that
# outline followed by the metal-only rehearsal on its final database, and
# release 3.1.1 in the same outline, each with its sign-off and own
# checks. The sign-off runs take turns, one at a time, for memory, while
# the other chains build and check. A sign-off's exit status is its
# verdict: OPEN, with every failure pending, exits 0 and FAIL exits 1. A
# failed own check fails the target too, and every step runs whatever an
# earlier one gave. For a release, make signoff SIGNOFF_FLAGS=--release
# holds all nine to the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := build/signoff_chains
SIGNOFF_RUN    = flock $(SIGNOFF_LOGS)/turn signoff run

signoff: synth $(FINAL)/sfu_final.gds handoff eco-sources compact-sources spares-sources repair-sources
	$(MAKE) --no-print-directory spares-layout
	@mkdir -p $(SIGNOFF_LOGS)
	@pids=""; for chain in release_1.0 release_2.0 release_3.0 release_3.1 release_3.1.1; do \
	    $(MAKE) --no-print-directory signoff-$$chain > $(SIGNOFF_LOGS)/$$chain.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for chain in release_1.0 release_2.0 release_3.0 release_3.1 release_3.1.1; do \
	    echo "== $$chain"; grep -E "^(SIGNOFF|signoff-)" $(SIGNOFF_LOGS)/$$chain.log; \
	done; \
	echo "signoff: exit $$status"; exit $$status

.PHONY: signoff-release_1.0 signoff-release_2.0 signoff-release_3.0 signoff-release_3.1 signoff-release_3.1.1

signoff-release_1.0:
	@status=0; \
	$(SIGNOFF_RUN) signoff/sfu.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases || status=1; \
	$(MAKE) --no-print-directory eco eco-lef-cases eco-bench-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=1.1 || status=1; \
	echo "signoff-release_1.0: releases 1.0 and 1.1, exit $$status"; exit $$status

signoff-release_2.0:
	@status=0; \
	$(MAKE) --no-print-directory speed-synth speed-layout speed-gds speed-handoff || status=1; \
	$(MAKE) --no-print-directory speed-tb-diff speed-tb-diff-cases speed-bench-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_1ghz.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory speed-check-floorplan speed-check-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=2.0 || status=1; \
	$(MAKE) --no-print-directory speed-repair-synth speed-repair-layout speed-repair-gds speed-repair-handoff || status=1; \
	$(MAKE) --no-print-directory speed-repair-bench-cases speed-repair-bench-patch-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_1ghz_repair.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_eco_repair.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory speed-repair-own-checks || status=1; \
	echo "signoff-release_2.0: releases 2.0 and 2.0.1, exit $$status"; exit $$status

signoff-release_3.0:
	@status=0; \
	$(MAKE) --no-print-directory compact-synth compact-layout compact-gds compact-handoff || status=1; \
	$(MAKE) --no-print-directory compact-tb-diff compact-tb-diff-cases compact-bench-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan compact-check-final compact-check-cases compact-handoff-cases || status=1; \
	$(MAKE) --no-print-directory check-own check-own-cases NL_RELEASE=3.0 || status=1; \
	echo "signoff-release_3.0: exit $$status"; exit $$status

# Release 3.1, then the metal-only rehearsal on its final database, which
# has its own sign-off and no views of its own
signoff-release_3.1:
	@status=0; \
	$(MAKE) --no-print-directory spares-synth spares-layout spares-gds spares-handoff || status=1; \
	$(MAKE) --no-print-directory spares-tb-diff spares-tb-diff-cases spares-bench-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_spares.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory metal-synth metal-layout metal-gds metal-handoff || status=1; \
	$(MAKE) --no-print-directory metal-tb-diff metal-tb-diff-cases metal-bench-cases || status=1; \
	$(MAKE) --no-print-directory metal-drc-draws > $(SIGNOFF_LOGS)/metal_drc_draws.log 2>&1 & draws=$$!; \
	$(SIGNOFF_RUN) signoff/sfu_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$draws || status=1; cat $(SIGNOFF_LOGS)/metal_drc_draws.log; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	echo "signoff-release_3.1: releases 3.1 and the rehearsal, exit $$status"; exit $$status

# Release 3.1.1, whose frozen table reads release 3.1's final DEF, made
# before the chains start
signoff-release_3.1.1:
	@status=0; \
	$(MAKE) --no-print-directory repair-synth repair-layout repair-gds repair-handoff || status=1; \
	$(MAKE) --no-print-directory repair-bench-cases repair-bench-patch-cases || status=1; \
	$(SIGNOFF_RUN) signoff/sfu_repair.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory repair-own-checks || status=1; \
	echo "signoff-release_3.1.1: exit $$status"; exit $$status

# The rehearsal's own checks: the stage's bad inputs, the window count's
# bad inputs, the MBIST and TAP check on its netlist with release 3.1's as
# the bad input, and further DRC draws until every window that holds a
# changed shape has been checked.
# A draw is fixed by its seed and the layout; the draws run three at a
# time, at three threads each. The draws come up seldom on windows that
# lie mostly over a table, such as those at the north edge where the
# version bits change: of the sign-off's draw and 13 full draws (seeds 2
# to 12, 51 and 92), only seed 51 drew column 4, row 11, and only seeds 9
# and 92 column 4, row 12. These four seeds, with the sign-off's draw,
# draw every window that holds a changed shape of the rehearsal on
# release 3.1's layout (run 53). make signoff starts them as soon as the
# rehearsal's GDS is made, beside its sign-off; metal-own-checks then
# finds them done and judges the windows of all the draws and of the
# sign-off together.
METAL_DRC_SEEDS ?= 11 12 51 92
METAL_DRC_FOLDERS = build/signoff/sfu_metal $(foreach seed,$(METAL_DRC_SEEDS),build/signoff/drc_metal_seed$(seed))

.PHONY: metal-own-checks metal-drc-draws

metal-drc-draws:
	@mkdir -p $(METAL_LOGS)
	@status=0; n=0; pids=""; for seed in $(METAL_DRC_SEEDS); do \
	    signoff run signoff/sfu_metal.toml --only drc --seed $$seed -j 3 --out build/signoff/drc_metal_seed$$seed \
	        > $(METAL_LOGS)/drc_seed$$seed.log 2>&1 & pids="$$pids $$!"; n=$$((n + 1)); \
	    if [ $$n -eq 3 ]; then for pid in $$pids; do wait $$pid || status=1; done; n=0; pids=""; fi; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(METAL_DRC_SEEDS); do echo "seed $$seed: $$(tail -n 1 $(METAL_LOGS)/drc_seed$$seed.log)"; \
	    grep -qE "^ *(FAIL|ERROR)|SIGNOFF (FAIL|ERROR)" $(METAL_LOGS)/drc_seed$$seed.log && status=1; \
	    grep -qE "^ *PASS +drc" $(METAL_LOGS)/drc_seed$$seed.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "metal-drc-draws: FAIL a draw did not pass"; exit 1; fi; \
	echo "metal-drc-draws: PASS every draw passed"

# The draws are made again unless each log holds a passed drc line
metal-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory metal-cases drc-windows-cases || status=1; \
	$(MAKE) --no-print-directory check-mbist check-mbist-cases NL_RELEASE=metal || status=1; \
	for seed in $(METAL_DRC_SEEDS); do \
	    grep -qE "^ *PASS +drc" $(METAL_LOGS)/drc_seed$$seed.log 2>/dev/null || \
	        { $(MAKE) --no-print-directory metal-drc-draws || status=1; break; }; \
	done; \
	$(MAKE) --no-print-directory metal-drc-windows METAL_DRC_RUNS="$(METAL_DRC_FOLDERS)" || status=1; \
	echo "metal-own-checks: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------
# The windows that the sign-off's DRC runs drew, by run, and those that none
# of them checked:
#   make drc-windows DRC_RUNS="build/signoff/sfu build/signoff/drc_seed2"
DRC_RUNS    ?= build/signoff/sfu
DRC_WINDOWS  = $(KLAYOUT_PY) scripts/drc_windows.py --def $(FINAL)/sfu_final.def --expect 59

drc-windows:
	$(DRC_WINDOWS) $(DRC_RUNS)

# Release 1.1: the windows that hold a cell added or a net changed since
# release 1.0's final DEF, and whether the runs checked each; it fails if
# one is left unchecked
#   make drc-eco-windows DRC_ECO_RUNS="build/signoff/sfu_eco build/signoff/eco_drc_seed2"
DRC_ECO_RUNS    ?= build/signoff/sfu_eco
DRC_ECO_WINDOWS  = $(KLAYOUT_PY) scripts/drc_windows.py --def $(ECO_FINAL)/sfu_final.def --expect 59 \
                   --changed-from $(FINAL)/sfu_final.def

drc-eco-windows:
	$(DRC_ECO_WINDOWS) $(DRC_ECO_RUNS)

# A run folder without window files must stop the count, and a DEF compared
# with itself must stop the list of changed windows. A window that lies
# mostly over a table, beside a window full of cells whose edge cells its
# file holds too, must be counted on its own column: the two files must
# give two windows, columns 16 and 17 of row 9.
drc-windows-cases:
	@rm -rf $(BUILD)/drc_windows_case && mkdir -p $(BUILD)/drc_windows_case/drc
	@$(DRC_WINDOWS) $(BUILD)/drc_windows_case > $(LOGS)/drc_windows_case.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ]; then echo "drc-windows-cases: an empty run stops the count as it should"; \
	else echo "drc-windows-cases: an empty run gave exit $$status, not 2"; exit 1; fi
	@rm -rf $(BUILD)/drc_windows_table && $(KLAYOUT_PY) tests/cases/drc_window_table_edge.py $(BUILD)/drc_windows_table
	@$(KLAYOUT_PY) scripts/drc_windows.py --def $(BUILD)/drc_windows_table/die.def --expect 2 $(BUILD)/drc_windows_table \
	    > $(LOGS)/drc_windows_table.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^covered 2 of 247" $(LOGS)/drc_windows_table.log && \
	    ! grep -qE "^unchecked column 1[67] row  9 " $(LOGS)/drc_windows_table.log; then \
	    echo "drc-windows-cases: a window over a table is told from its neighbour as it should"; \
	else echo "drc-windows-cases: a window over a table was not told from its neighbour (exit $$status, $(LOGS)/drc_windows_table.log)"; exit 1; fi

# The release run's draw alone leaves windows of release 1.1's changes
# unchecked, which must fail, and release 1.0's DEF against itself changes
# nothing, which must stop the list
drc-eco-windows-cases:
	@$(DRC_ECO_WINDOWS) build/signoff/sfu_eco > $(LOGS)/drc_eco_windows_case.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "drc-eco-windows-cases: the release run's draw alone fails as it should: $$(tail -n 2 $(LOGS)/drc_eco_windows_case.log | head -n 1)"; \
	else echo "drc-eco-windows-cases: the release run's draw alone gave exit $$status, not 1"; exit 1; fi
	@$(KLAYOUT_PY) scripts/drc_windows.py --def $(FINAL)/sfu_final.def --expect 59 --changed-from $(FINAL)/sfu_final.def \
	    build/signoff/sfu > $(LOGS)/drc_eco_windows_same.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ]; then echo "drc-eco-windows-cases: a DEF against itself stops as it should: $$(tail -n 1 $(LOGS)/drc_eco_windows_same.log)"; \
	else echo "drc-eco-windows-cases: a DEF against itself gave exit $$status, not 2"; exit 1; fi

# ----------------------------------------------------------------------------
# Stuck-at coverage estimate
# ----------------------------------------------------------------------------
# Random scan patterns on a fixed sample of the final netlist's faults, for
# the hand-off notes. It has no target and is not one of the own checks.
COVERAGE_WORK  ?= build/coverage
COVERAGE_CASES  = tests/cases/bad_coverage_cell.v tests/cases/bad_coverage_chains.txt
COVERAGE_FLAGS ?=
FAULT_SAMPLE    = python3 scripts/fault_sample.py --threads 4

coverage-estimate:
	$(FAULT_SAMPLE) --netlist $(NL_NETLIST) --chains $(NL_CHAINS) $(COVERAGE_FLAGS) \
	    --report $(COVERAGE_WORK)/report.txt --listing $(COVERAGE_WORK)/faults.txt

# Each bad input must stop the estimate with the refusal its 'expect:' line names
coverage-estimate-cases:
	@mkdir -p $(COVERAGE_WORK)/cases
	@status=0; for case in $(COVERAGE_CASES); do \
	    case $$case in \
	        *.v) inputs="--netlist $$case --chains $(NL_CHAINS)" ;; \
	        *)   inputs="--netlist $(NL_NETLIST) --chains $$case" ;; \
	    esac; \
	    word=$$(sed -n 's/^[#/]* *expect: //p' $$case); log=$(COVERAGE_WORK)/cases/$$(basename $$case).log; \
	    $(FAULT_SAMPLE) $$inputs > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 2 ] && [ -n "$$word" ] && grep "cannot run" $$log | grep -qF "$$word"; then \
	        echo "$$case: stops as it should: $$(grep -m1 'cannot run' $$log)"; \
	    else echo "$$case: exit $$code, expected a refusal naming '$$word' (log $$log)"; tail -3 $$log; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
# The coefficient fit, table images, packets and vectors, and the proof over
# every FP32 operand; both run outside CI
model accuracy:
	$(MAKE) -C model $@

clean-layout:
	rm -rf $(PNR) $(REPORTS) $(FINAL) $(LOGS) $(STAMPS)
