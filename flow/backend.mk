# -----------------------------------------------------------------------------
# backend.mk    clock tree, routing, finish, views and ECO targets
# -----------------------------------------------------------------------------
# Included by the top Makefile, which provides FLOW, OPENROAD, the stage
# runner and the place target.

BACKEND     := flow/settings.tcl flow/backend_common.tcl constraints/func.sdc
FINISHING   := flow/finish.tcl flow/def2gds.py flow/layout_image.py $(BACKEND)
PYTHON      ?= python3

.PHONY: cts grt route finish views eco check-scan-shift check-vt-mix

# =============================================================================
# Stages
# =============================================================================
# Global and detailed routing are separate stages, so that a change can be
# judged at global routing before the long detailed run.
cts: place
	$(call stage,4_cts,$(FLOW)/3_place.odb flow/cts.tcl $(BACKEND),$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(FLOW)/4_cts.odb flow/route.tcl $(BACKEND),ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

route: grt
	$(call stage,5_2_route,$(FLOW)/5_1_grt.odb flow/route.tcl flow/settings.tcl,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

finish: route
	$(call stage,6_final,$(FLOW)/5_2_route.odb $(FINISHING),$(OPENROAD) flow/finish.tcl)

# =============================================================================
# Hand-off views
# =============================================================================
# Each corner's Liberty is written in a session of its own, so that neither
# takes the other's cell delays.
views: finish
	$(call stage,views_layout,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=layout $(OPENROAD) flow/views.tcl)
	$(call stage,views_SS,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=SS $(OPENROAD) flow/views.tcl)
	$(call stage,views_FF,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=FF $(OPENROAD) flow/views.tcl)

# =============================================================================
# ECO
# =============================================================================
# Repairs the routed block in place and finishes it under its own names
eco: finish
	$(call stage,7_eco_route,$(FLOW)/6_final.odb flow/eco.tcl $(BACKEND),$(OPENROAD) flow/eco.tcl)
	$(call stage,7_eco_final,$(FLOW)/7_eco_route.odb $(FINISHING),FINISH_INPUT=7_eco_route FINISH_OUTPUT=7_eco_final $(OPENROAD) flow/finish.tcl)

# =============================================================================
# Own checks of the final netlist
# =============================================================================
FINAL_NETLIST ?= $(FLOW)/6_final.v

check-scan-shift: finish
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work $(FLOW)/scan_shift
	@if $(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_gated/konini_bpd.v \
	    --work $(FLOW)/scan_shift_gated > $(FLOW)/scan_shift_gated.log 2>&1; then \
	  echo "scan_shift_sim passed a netlist whose chain 2 cannot shift"; exit 1; \
	fi
	@grep "SCAN SHIFT FAIL" $(FLOW)/scan_shift_gated.log

check-vt-mix: finish
	$(PYTHON) scripts/check_vt_mix.py $(FINAL_NETLIST)
	@if $(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix_over/konini_bpd.v > $(FLOW)/vt_mix_over.log 2>&1; then \
	  echo "check_vt_mix passed a netlist with 37.5% SLVT"; exit 1; \
	fi
	@grep "VT MIX FAIL" $(FLOW)/vt_mix_over.log
