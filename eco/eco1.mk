# -----------------------------------------------------------------------------
# eco1.mk    release 1.2: patched copy, ECO stages, views and sign-off
# -----------------------------------------------------------------------------
# Included by the top Makefile. 'make eco1' runs in the checkout and builds
# the patched copy under build/eco1; the eco1-* stage targets run inside the
# copy, whose build/flow holds its own netlist and a link to release 1.1's
# final database.

ECO_COPY   := build/eco1
ECO_DIR    := build/eco
ECO_CONFIG := signoff/konini_bpd_eco1.toml
ECO_STAGE  := flow/settings.tcl flow/backend_common.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: eco1-copy eco1 eco1-build eco1-signoff eco1-stages eco1-views eco1-check-final eco1-ci

eco1-copy:
	eco/make_copy.sh $(ECO_COPY)

# =============================================================================
# Stages, inside the copy
# =============================================================================
eco1-stages: synth
	$(call stage,7_1_eco_insert,$(FLOW)/6_final.odb eco/eco1_insert.tcl $(ECO_STAGE),ECO_START=$(FLOW)/6_final.odb ECO_DIR=$(ECO_DIR) $(OPENROAD) eco/eco1_insert.tcl)
	$(call stage,7_2_eco_route,$(ECO_DIR)/7_1_placed.odb eco/eco1_route.tcl eco/eco1_route.sh eco/eco1_access_pins.txt flow/settings.tcl,ECO_DIR=$(ECO_DIR) eco/eco1_route.sh)
	$(call stage,7_2s_eco_extract,$(ECO_DIR)/7_2_routed.odb eco/eco1_extract.tcl flow/settings.tcl,ECO_DIR=$(ECO_DIR) EXTRACT_INPUT=7_2_routed.odb EXTRACT_OUTPUT=7_2_routed.spef $(OPENROAD) eco/eco1_extract.tcl)
	$(call stage,7_2s_eco_setup,$(ECO_DIR)/7_2_routed.odb $(ECO_DIR)/7_2_routed.spef eco/eco1_setup.tcl $(ECO_STAGE),ECO_DIR=$(ECO_DIR) SETUP_DIR=$(ECO_DIR)/setup $(OPENROAD) eco/eco1_setup.tcl)
	$(call stage,7_2s_eco_route,$(ECO_DIR)/setup/7_1_placed.odb eco/eco1_route.tcl eco/eco1_route.sh eco/eco1_access_pins.txt flow/settings.tcl,ECO_DIR=$(ECO_DIR)/setup eco/eco1_route.sh)
	$(call stage,7_3_eco_finish,$(ECO_DIR)/setup/7_2_routed.odb $(FINISHING),BACKEND_DIR=$(ECO_DIR) FINISH_INPUT=setup/7_2_routed FINISH_OUTPUT=7_eco $(OPENROAD) flow/finish.tcl)
	$(call stage,7_4_eco_extract,$(ECO_DIR)/7_eco.odb eco/eco1_extract.tcl flow/settings.tcl,ECO_DIR=$(ECO_DIR) $(OPENROAD) eco/eco1_extract.tcl)
	$(call stage,7_5_eco_timing_SS,$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco_timing.spef eco/eco1_timing.tcl $(ECO_STAGE),ECO_DIR=$(ECO_DIR) CORNER=SS $(OPENROAD) eco/eco1_timing.tcl)
	$(call stage,7_5_eco_timing_FF,$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco_timing.spef eco/eco1_timing.tcl $(ECO_STAGE),ECO_DIR=$(ECO_DIR) CORNER=FF $(OPENROAD) eco/eco1_timing.tcl)
	@grep -h "^ECO1 TIMING" $(LOGS)/7_5_eco_timing_SS.log $(LOGS)/7_5_eco_timing_FF.log

# The base's view script on the ECO database, a session for each view
eco1-views: eco1-stages
	$(call stage,eco_views_layout,$(ECO_DIR)/7_eco.odb flow/views.tcl $(BACKEND),BACKEND_DIR=$(ECO_DIR) FINISH_OUTPUT=7_eco VIEW=layout MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,eco_views_SS,$(ECO_DIR)/7_eco.odb flow/views.tcl $(BACKEND),BACKEND_DIR=$(ECO_DIR) FINISH_OUTPUT=7_eco VIEW=SS MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,eco_views_FF,$(ECO_DIR)/7_eco.odb flow/views.tcl $(BACKEND),BACKEND_DIR=$(ECO_DIR) FINISH_OUTPUT=7_eco VIEW=FF MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,eco_views_shift_SS,$(ECO_DIR)/7_eco.odb flow/views.tcl $(BACKEND) constraints/shift.sdc,BACKEND_DIR=$(ECO_DIR) FINISH_OUTPUT=7_eco VIEW=SS MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,eco_views_shift_FF,$(ECO_DIR)/7_eco.odb flow/views.tcl $(BACKEND) constraints/shift.sdc,BACKEND_DIR=$(ECO_DIR) FINISH_OUTPUT=7_eco VIEW=FF MODE=shift $(OPENROAD) flow/views.tcl)

# Own checks of the ECO layout, inside the copy
eco1-check-final: eco1-views
	eco/eco1_checks.sh

# =============================================================================
# From the checkout
# =============================================================================
# Release 1.1's final database first, then the copy and its stages
eco1-build: finish eco1-copy
	$(MAKE) -C $(ECO_COPY) eco1-views

eco1: eco1-build

# Sign-off of release 1.2 runs in the copy, where design.json names the
# patched sources. Both the tool and the own checks always run.
eco1-signoff: eco1-build
	@mkdir -p $(ECO_COPY)/build/signoff
	cd $(ECO_COPY) && { \
	  $(SIGNOFF) run $(ECO_CONFIG) --record 2>&1 | tee build/signoff/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) eco1-check-final; own=$$?; \
	  echo "ECO sign-off exit $$status, own checks exit $$own"; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]; }

# CI: the patches apply, and the ECO configuration's lock, design and bench
eco1-ci: eco1-copy
	cd $(ECO_COPY) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff-ci-eco1

# =============================================================================
# Record pictures and paths, inside the copy
# =============================================================================
# Worst setup paths at SS and hold paths at FF of both layouts, and a picture
# zoomed on the ECO's cells with their nets. Release 1.1's SPEF is the one
# that its finish stage wrote in the checkout's build/flow.
BASE_SPEF ?= ../flow/6_final.spef
RECORD    := $(ECO_DIR)/record

eco1-record:
	@mkdir -p $(RECORD)
	for mode in func shift; do \
	  CHECKED=$(FLOW)/6_final.odb SPEF=$(BASE_SPEF) CORNER=SS MODE=$$mode OUT=$(RECORD)/release11_setup_$${mode}_SS.txt $(OPENROAD) scripts/worst_paths.tcl > $(RECORD)/worst_paths.log 2>&1 || exit 1; \
	  CHECKED=$(FLOW)/6_final.odb SPEF=$(BASE_SPEF) CORNER=FF MODE=$$mode OUT=$(RECORD)/release11_hold_$${mode}_FF.txt $(OPENROAD) scripts/worst_paths.tcl >> $(RECORD)/worst_paths.log 2>&1 || exit 1; \
	  CHECKED=$(ECO_DIR)/7_eco.odb SPEF=$(ECO_DIR)/7_eco_timing.spef CORNER=SS MODE=$$mode OUT=$(RECORD)/release12_setup_$${mode}_SS.txt $(OPENROAD) scripts/worst_paths.tcl >> $(RECORD)/worst_paths.log 2>&1 || exit 1; \
	  CHECKED=$(ECO_DIR)/7_eco.odb SPEF=$(ECO_DIR)/7_eco_timing.spef CORNER=FF MODE=$$mode OUT=$(RECORD)/release12_hold_$${mode}_FF.txt $(OPENROAD) scripts/worst_paths.tcl >> $(RECORD)/worst_paths.log 2>&1 || exit 1; \
	done
	cat $(ECO_DIR)/reports/eco1_new_cells.txt $(ECO_DIR)/setup/reports/eco1_new_cells.txt > $(RECORD)/eco_cells.txt
	CHECKED=$(ECO_DIR)/7_eco.odb NAMES=$(RECORD)/eco_cells.txt OUT=$(RECORD)/eco_shapes.txt MAX_FANOUT=20 \
	  $(OPENROAD) scripts/eco_shapes.tcl > $(RECORD)/eco_shapes.log 2>&1
	klayout -zz -r scripts/zoom_picture.py -rd gds_file=$(ECO_DIR)/7_eco.gds -rd png_file=$(RECORD)/eco_zoom.png \
	  -rd shapes=$(RECORD)/eco_shapes.txt -rd width=1200 -rd labels=0
