# -----------------------------------------------------------------------------
# backend.mk    clock tree, routing, finish, views and ECO targets
# -----------------------------------------------------------------------------
# Included by the top Makefile, which provides FLOW, OPENROAD, the stage
# runner and the place target.

BACKEND     := flow/settings.tcl flow/backend_common.tcl constraints/func.sdc
FINISHING   := flow/finish.tcl flow/def2gds.py flow/layout_image.py $(BACKEND)
PYTHON      ?= python3

.PHONY: cts grt route eco finish views check-scan-shift check-vt-mix check-xcheck-netlist \
        check-final-layout check-final signoff record

# =============================================================================
# Stages
# =============================================================================
# Global and detailed routing are separate stages, so that a change can be
# judged at global routing before the long detailed run.
cts: place
	$(call stage,4_1_tree,$(FLOW)/3_place.odb flow/cts.tcl flow/restitch.tcl flow/scan_nets.tcl $(BACKEND),$(OPENROAD) flow/cts.tcl)
	$(call stage,4_cts,$(FLOW)/4_1_tree.odb flow/cts_repair.tcl $(BACKEND),$(OPENROAD) flow/cts_repair.tcl)

grt: cts
	$(call stage,5_1_grt,$(FLOW)/4_cts.odb flow/route.tcl $(BACKEND),ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

route: grt
	$(call stage,5_2_route,$(FLOW)/5_1_grt.odb flow/route.tcl flow/settings.tcl,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

# The ECO repairs what the extracted routed block still misses, and passes
# the database on unchanged when nothing does
eco: route
	$(call stage,5_3_eco,$(FLOW)/5_2_route.odb flow/eco.tcl flow/eco_check.tcl flow/eco_rounds.sh $(BACKEND),flow/eco_rounds.sh)

finish: eco
	$(call stage,6_final,$(FLOW)/5_3_eco.odb $(FINISHING),$(OPENROAD) flow/finish.tcl)

# =============================================================================
# Hand-off views
# =============================================================================
# Each corner and mode's Liberty is written in a session of its own, so that
# none takes another's cell delays or case analysis.
views: finish
	$(call stage,views_layout,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=layout MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_SS,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=SS MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_FF,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND),VIEW=FF MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift_SS,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND) constraints/shift.sdc,VIEW=SS MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift_FF,$(FLOW)/6_final.odb flow/views.tcl $(BACKEND) constraints/shift.sdc,VIEW=FF MODE=shift $(OPENROAD) flow/views.tcl)

# =============================================================================
# Own checks of the final block and sign-off
# =============================================================================
# The floorplan check's failure case needs the damaged placed database.
check-final: views
	$(MAKE) check-floorplan-fails
	scripts/final_checks.sh

# Builds the block to GDS and its views, signs off the one final database at
# 1.0 GHz (konini_bpd) and at 1.1 GHz (konini_bpd_1g1), and runs the
# project's own checks. Every part always runs, and any failure fails the
# target. The verdicts are the last lines of build/signoff/signoff.log and
# build/signoff/signoff_1g1.log.
signoff: views
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/konini_bpd.toml --record 2>&1 | tee build/signoff/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	$(SIGNOFF) run signoff/konini_bpd_1g1.toml --record 2>&1 | tee build/signoff/signoff_1g1.log; \
	grade=$${PIPESTATUS[0]}; \
	$(MAKE) check-final; own=$$?; \
	echo "signoff exit $$status, 1.1 GHz grade exit $$grade, own checks exit $$own"; \
	[ $$status -eq 0 ] && [ $$grade -eq 0 ] && [ $$own -eq 0 ]

# =============================================================================
# Reports of the final block for the run record
# =============================================================================
# Timed on sign-off's extraction of the final layout, at the grade's 909 ps
# and at 1,000 ps, after 'make signoff'. Each report is a session of its own.
RECORD      := build/record
SIGNOFF_PAR := build/signoff/konini_bpd/parasitics
FINAL_ODB   := $(FLOW)/6_final.odb

record:
	@mkdir -p $(RECORD)
	@test -f $(SIGNOFF_PAR)/SS.spef -a -f $(SIGNOFF_PAR)/FF.spef || { echo "record: run make signoff first"; exit 1; }
	for period in 909 1000; do \
	  CLK_PERIOD_PS=$$period CHECKED=$(FINAL_ODB) TREE=1 SPEF=$(SIGNOFF_PAR)/SS.spef OUT=$(RECORD)/classes_$$period.txt \
	    $(OPENROAD) scripts/endpoint_classes.tcl > $(RECORD)/classes_$$period.log 2>&1 || exit 1; \
	  CLK_PERIOD_PS=$$period CHECKED=$(FINAL_ODB) SPEF=$(SIGNOFF_PAR)/SS.spef OUT=$(RECORD)/reset_paths_$$period.txt \
	    $(OPENROAD) scripts/reset_paths.tcl > $(RECORD)/reset_paths_$$period.log 2>&1 || exit 1; \
	  for mode in func shift; do \
	    for corner in SS FF; do \
	      CLK_PERIOD_PS=$$period CHECKED=$(FINAL_ODB) SPEF=$(SIGNOFF_PAR)/$$corner.spef CORNER=$$corner MODE=$$mode \
	        OUT=$(RECORD)/worst_paths_$${period}_$${mode}_$$corner.txt \
	        $(OPENROAD) scripts/worst_paths.tcl > $(RECORD)/worst_paths_$${period}_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  done; \
	done
	for corner in SS FF; do \
	  CHECKED=$(FINAL_ODB) SPEF=$(SIGNOFF_PAR)/$$corner.spef VIEW=$$corner THREADS=4 BACKEND_DIR=$(RECORD) \
	    $(OPENROAD) scripts/port_clocks.tcl > $(RECORD)/port_clocks_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h "^worst slack\|WORST" $(RECORD)/classes_*.txt $(RECORD)/worst_paths_*.log
