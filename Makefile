# -----------------------------------------------------------------------------
# Makefile    konini_bpd flow stages and checks
# -----------------------------------------------------------------------------

FLOW      := build/flow
STAMPS    := $(FLOW)/stamps
LOGS      := $(FLOW)/logs
SHELL     := /bin/bash
OPENROAD  := openroad -exit -no_init
YOSYS     := yosys
SIGNOFF   := signoff

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# The flow takes the clk period from flow/settings.tcl, never from the caller
unexport CLK_PERIOD_PS

COMMON    := flow/settings.tcl flow/load.tcl constraints/func.sdc
PIN_LEF   := views_eco1/konini_bpd.lef

# =============================================================================
# Stage runner
# =============================================================================
# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND when the hash of the content
# of INPUTS differs from the stamp of the last good run, so a stage whose
# inputs are unchanged in content is skipped whatever their file dates.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(FLOW)/reports
	@hash=$$(cat $(2) | sha256sum | cut -c1-32); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(3) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s" > $(FLOW)/reports/runtime_$(1).txt; \
	  echo "$(1): done in $$seconds s"; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan scan pdn global_place place report picture ci-flow \
        flow-checks check-floorplan check-floorplan-fails early ci xcheck \
        xcheck-negative lanes5 lanes5-negative clean

all: report picture

# =============================================================================
# Flow stages
# =============================================================================
synth:
	$(call stage,1_synth,design.json $(RTL_FILES) flow/synth.tcl flow/settings.tcl,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_1_floorplan,$(FLOW)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(PIN_LEF) $(COMMON),$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,2_2_scan,$(FLOW)/2_1_floorplan.odb flow/scan.tcl $(COMMON),$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,2_3_pdn,$(FLOW)/2_2_scan.odb flow/pdn.tcl $(COMMON),$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,3_1_global,$(FLOW)/2_3_pdn.odb flow/place.tcl flow/stitch.tcl flow/scan_nets.tcl flow/pins.tcl $(PIN_LEF) $(COMMON),$(OPENROAD) flow/place.tcl)

place: global_place
	$(call stage,3_place,$(FLOW)/3_1_global.odb flow/place_opt.tcl $(COMMON),$(OPENROAD) flow/place_opt.tcl)

report: place
	$(call stage,3_report,$(FLOW)/3_place.odb flow/report.tcl $(COMMON),$(OPENROAD) flow/report.tcl)
	@cat $(FLOW)/reports/3_place.summary.txt

# The GUI needs a display, so the picture is drawn under Xvfb (Debian xvfb)
picture: place
	$(call stage,3_picture,$(FLOW)/3_place.odb flow/picture.tcl flow/settings.tcl,xvfb-run -a openroad -gui -exit -no_init flow/picture.tcl)

# Clock tree, routing, finish, hand-off views and ECO
include flow/backend.mk

# =============================================================================
# Checks
# =============================================================================
# The CI flow runs through detailed placement, which adds about half a minute
# to global placement, and fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply, and on a
# miss of the floorplan and scan targets.
CHECKED ?= $(FLOW)/3_place.odb

ci-flow: place
	$(MAKE) flow-checks check-floorplan check-floorplan-fails report CHECKED=$(FLOW)/3_place.odb

flow-checks:
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
	  CHECKED=$(CHECKED) MODE=$$mode LEGAL=1 $(OPENROAD) flow/check.tcl > $(LOGS)/flow_checks_$$mode.log 2>&1; \
	  status=$$?; \
	  grep "^check" $(LOGS)/flow_checks_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(LOGS)/flow_checks_$$mode.log; exit 1; fi; \
	done

check-floorplan:
	@mkdir -p $(LOGS)
	CHECKED=$(CHECKED) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep "PASS\|FAIL" $(LOGS)/check_floorplan.log

# The floorplan check must fail on a damaged copy of the placed design
check-floorplan-fails:
	@mkdir -p $(FLOW)/bad $(LOGS)
	CHECKED=$(CHECKED) DAMAGED=$(FLOW)/bad/damaged.odb $(OPENROAD) tests/cases/floorplan_damage.tcl \
	  > $(LOGS)/floorplan_damage.log 2>&1 || { tail -20 $(LOGS)/floorplan_damage.log; exit 1; }
	@if CHECKED=$(FLOW)/bad/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/check_floorplan_bad.log
	@for item in $$(grep -v "^#" tests/cases/floorplan_damage.expected); do \
	  grep -q "FAIL $$item" $(LOGS)/check_floorplan_bad.log || { echo "no failure of $$item"; exit 1; }; \
	done
	@echo "check_floorplan fails on the damaged floorplan as expected"

early:
	$(SIGNOFF) run signoff/konini_bpd.toml --early $(FLOW)/3_place.odb --out build/signoff-early
	$(SIGNOFF) run signoff/konini_bpd_1g1.toml --early $(FLOW)/3_place.odb --out build/signoff-early-1g1

# =============================================================================
# Own simulations and CI
# =============================================================================
xcheck:
	scripts/run_xcheck.sh

xcheck-negative:
	scripts/run_xcheck.sh --expect-fail --swap tests/cases/xcheck_bad

lanes5:
	scripts/run_lanes5.sh

lanes5-negative:
	scripts/run_lanes5.sh --expect-fail

ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW)
