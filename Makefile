# Baliem-L1D implementation flow

SHELL    := /bin/bash
DESIGN   := baliem_l1d
BUILD    ?= build/$(DESIGN)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports

PERIOD   ?= 1111
THREADS  ?= 8
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3

DESIGN_JSON  ?= design.json
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
SDC_FILES    := $(wildcard constraints/*.sdc)
KIT          := flow/kit.tcl

export BUILD PERIOD THREADS DESIGN_FILES

.DELETE_ON_ERROR:
.PHONY: ci ci-function synth scan floorplan pdn global-place place ci-place check-floorplan check-design signoff model clean FORCE

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_1_global.odb
place: $(BUILD)/5_place.odb

# Continuous integration
# The function checks and the flow through global placement run side by side, then the early sign-off
# judges the placed database and the scan shift simulation runs through the stitched chains.
ci:
	tests/unit/run.sh
	tests/reset_x/run.sh
	$(MAKE) -j2 ci-function ci-place THREADS=4
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_1_global.odb --out build/signoff/ci_early -j 4
	SCAN_DB=$(BUILD)/5_1_global.odb SCAN_WORK=$(BUILD)/scan tests/scan/run.sh
	RESTITCH_DB=$(BUILD)/5_1_global.odb $(OPENROAD) -no_init -no_splash -exit tests/scan/restitch_check.tcl 2>&1 | tee $(LOGS)/restitch_check.log; test $${PIPESTATUS[0]} -eq 0
	PIN_DB=$(BUILD)/5_1_global.odb $(OPENROAD) -no_init -no_splash -exit tests/floorplan/pin_order_check.tcl 2>&1 | tee $(LOGS)/pin_order_check.log; test $${PIPESTATUS[0]} -eq 0
	RAIL_DB=$(BUILD)/5_1_global.odb $(OPENROAD) -no_init -no_splash -exit tests/floorplan/rail_check.tcl 2>&1 | tee $(LOGS)/rail_check.log; test $${PIPESTATUS[0]} -eq 0
	VT_DB=$(BUILD)/5_1_global.odb $(OPENROAD) -no_init -no_splash -exit tests/eco/vt_swap_check.tcl 2>&1 | tee $(LOGS)/vt_swap_check.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) -no_init -no_splash -exit tests/eco/slew_report_check.tcl
	$(OPENROAD) -no_init -no_splash -exit tests/eco/fix_verdict_check.tcl

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 4

ci-place: $(BUILD)/5_1_global.odb
	$(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

check-floorplan: $(BUILD)/5_place.odb
	CHECK_DB=$(BUILD)/5_place.odb CHECK_LEGAL=1 $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

model:
	$(MAKE) -C protocol model

# One corner a session, because with both loaded the fast corner gets axi_clk's slow latency.
# CHECK_SPEF_DIR names sign-off's parasitics folder (SS.spef, FF.spef); a routed database without
# extracted parasitics fails the check.
check-design: $(BUILD)/8_final.odb
	@status=0; for corner in slow fast; do \
	  CORNERS=$$corner CHECK_DB=$(BUILD)/8_final.odb $(if $(CHECK_SPEF_DIR),CHECK_SPEF_DIR=$(CHECK_SPEF_DIR)) $(OPENROAD) -no_init -no_splash -exit flow/check_design.tcl \
	    > $(LOGS)/check_design_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|cells|die|parasitics|clk|axi_clk|design check)" $(LOGS)/check_design_$$corner.log; \
	done; exit $$status

# Sign-off
# Every stage to GDS, then the sign-off command and the project's own checks, and beside them the
# ECO revision and its sign-off (eco/eco.mk), which start from the same final database. The two run
# at once, because each sign-off takes about 100 minutes and the revision's rounds add more. Each
# check runs even when an earlier one fails, and the target fails if any of them did.
# SIGNOFF_ARGS goes to both sign-off runs of the final databases: --record or --release, never
# both, since sign-off writes the record in a run of its own.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
signoff: $(BUILD)/8_final.gds
	@failed=""; mkdir -p $(LOGS); \
	$(MAKE) signoff-eco ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(LOGS)/signoff_eco_make.log 2>&1 & eco=$$!; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	tests/unit/run.sh || failed="$$failed unit"; \
	tests/reset_x/run.sh || failed="$$failed reset_x"; \
	SCAN_DB=$(BUILD)/8_final.odb SCAN_WORK=$(BUILD)/scan_final tests/scan/run.sh || failed="$$failed scan"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-design CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || failed="$$failed check-design"; \
	wait $$eco || failed="$$failed signoff-eco"; \
	cat $(LOGS)/signoff_eco_make.log; \
	tail -1 $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Input stamps
# A stamp holds the md5 of a stage's inputs and is rewritten only when they change, so a stage runs
# again after a change of content and never after a mere touch.
define write_stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ md5sum $(filter-out FORCE,$^); echo "PERIOD $(PERIOD)$(if $(STAMP_ARGS), $(STAMP_ARGS))"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(STAMPS)/synth.md5: $(DESIGN_FILES) $(DESIGN_JSON) flow/synth.tcl FORCE
	@test -n "$(DESIGN_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(write_stamp)

$(STAMPS)/scan.md5: $(BUILD)/1_synth.v flow/scan.tcl $(KIT) FORCE
	$(write_stamp)

$(STAMPS)/floorplan.md5: $(BUILD)/2_scan.odb flow/floorplan.tcl $(KIT) FORCE
	$(write_stamp)

$(STAMPS)/pdn.md5: $(BUILD)/3_floorplan.odb flow/pdn.tcl $(KIT) FORCE
	$(write_stamp)

$(STAMPS)/global.md5: $(BUILD)/4_pdn.odb flow/global_place.tcl flow/pin_order.tcl flow/baliem_l1d_pins.txt flow/scan_chains.tcl flow/scan_enable_tree.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/place.md5: $(BUILD)/5_1_global.odb flow/place.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

# Stages
$(BUILD)/lib/.unpacked:
	@mkdir -p $(@D)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5 $(BUILD)/lib/.unpacked
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -m1 -E "cells$$" $(REPORTS)/synth_stat.txt

$(BUILD)/2_scan.odb: $(STAMPS)/scan.md5
	$(OPENROAD) -no_init -no_splash -exit flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl 2>&1 | tee $(LOGS)/3_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_1_global.odb: $(STAMPS)/global.md5
	$(OPENROAD) -no_init -no_splash -exit flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) -no_init -no_splash -exit flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log; test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)

# Clock tree, routing and finishing
-include flow/backend.mk

# Floorplan picture
include flow/picture.mk

# Hand-off views
include flow/handoff.mk

# ECO revision at 935 MHz
include eco/eco.mk
