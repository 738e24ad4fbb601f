# ============================================================================
# synth.mk : synthesis and equivalence rules for sfu
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
SYNTH_DIR       ?= build/sfu/synth
SYNTH_NETLIST   ?= $(SYNTH_DIR)/sfu_synth.v
SYNTH_FLOORPLAN ?=
SYNTH_SDC       ?= constraints/sfu_impl.sdc
RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SS_LIBS   = $(foreach flavour,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ, \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

comma  := ,
empty  :=
space  := $(empty) $(empty)
quoted  = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

.PHONY: synth equivalence

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_FLOORPLAN=$(SYNTH_FLOORPLAN) SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|SLVT)' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the resolved build folder with its inputs one
# level down. scan_en is held low and scan_out is taken off both designs,
# since only the layout's chains drive it.
#   make equivalence                                      synthesized netlist against the RTL
#   make equivalence EQ_NETLIST=N.v EQ_NAME=placed        a later netlist against the RTL
#   make equivalence ... EQ_GOLDEN=$(SYNTH_NETLIST)       against the synthesized netlist instead
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME    ?= synth
EQ_GOLDEN  ?= rtl
EQ_BUDGET  ?= 3600
EQ_DIR      = $(or $(realpath build),$(error build is not there))/sfu/equivalence/$(EQ_NAME)
EQ_HINTS    = $(if $(filter $(EQ_NETLIST),$(SYNTH_NETLIST)),$(if $(filter rtl,$(EQ_GOLDEN)),yes))

equivalence: $(EQ_NETLIST) $(if $(filter rtl,$(EQ_GOLDEN)),,$(EQ_GOLDEN))
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
ifeq ($(EQ_GOLDEN),rtl)
	gatesyn ref --top sfu $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/golden.found -o $(EQ_DIR)/in/golden.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	echo "golden: ['in/golden.v', 'in/golden.v.boxes']" > $(EQ_DIR)/paths
	echo "netlist: ['in/net.v', 'in/golden.v.boxes']" >> $(EQ_DIR)/paths
else
	python3 tools/drop_port.py scan_out $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v
	echo "golden: 'in/golden.v'" > $(EQ_DIR)/paths
	echo "netlist: 'in/net.v'" >> $(EQ_DIR)/paths
endif
	python3 tools/drop_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	$(if $(EQ_HINTS),cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages)
	{ echo "input_paths:"; \
	  sed 's/^[a-z]*: /  - /' $(EQ_DIR)/paths; \
	  echo "verilog_design1_top: 'sfu'"; \
	  echo "verilog_design2_top: 'sfu'"; \
	  echo "liberty_files: [$(call quoted,$(SS_LIBS) $(MACRO_LIB))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  $(if $(filter rtl,$(EQ_GOLDEN)),echo "coarse_cells: true";) \
	  echo "clock: ['clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  $(if $(EQ_HINTS),echo "hints: ['in/stages']";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  echo "eqcheck $(EQ_NAME): exit $$status"; exit $$status
