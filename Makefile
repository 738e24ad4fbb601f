# ============================================================================
# Makefile : synthesis, layout and checks of the transcendental slot
# ============================================================================

DESIGN        ?= sfu
BUILD         ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(BUILD)/synth/sfu_synth.v
FLOW_SDC      ?= constraints/sfu_impl.sdc
ECO_EDITS     ?=

# The stage whose database becomes the final DEF and GDS
LAST_STAGE    ?= 10_final
# The placed stage held to the floorplan and scan targets
CHECK_PLACED  ?= 6_detail_place

.PHONY: all layout place route final eco gds pictures check ci-place \
        floorplan pdn scan-swap global-place scan-stitch detail-place cts \
        global-route detail-route check-floorplan check-cases early clean-layout

all: layout

-include tools/synth.mk
include tools/pnr.mk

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
eco:           $(PNR)/11_eco.odb

place:  detail-place
route:  detail-route
gds:    $(FINAL)/sfu_final.gds
layout: final gds pictures

pictures: doc/images/sfu_placement.png doc/images/sfu_routing.png

# Continuous integration: through placement and the chains, held to
# the floorplan and scan targets, with the check seen to fail on bad input
ci-place: detail-place check-floorplan check-cases

check: check-floorplan check-cases

clean-layout:
	rm -rf $(PNR) $(REPORTS) $(FINAL) $(LOGS) $(STAMPS)
