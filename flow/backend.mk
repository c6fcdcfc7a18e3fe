# Baliem-L1D stages after placement: clock tree, routing, fill and GDS
# Runs alone as 'make -f flow/backend.mk cts|route|finish' from the repository root, or included by the Makefile.

SHELL    := /bin/bash
DESIGN   ?= baliem_l1d
BUILD    ?= build/$(DESIGN)
STAMPS   ?= $(BUILD)/stamps
LOGS     ?= $(BUILD)/logs
REPORTS  ?= $(BUILD)/reports

PERIOD   ?= 1111
THREADS  ?= 4
OPENROAD ?= openroad
KLAYOUT  ?= klayout
KIT      ?= flow/kit.tcl
SDC_FILES ?= $(wildcard constraints/*.sdc)

# The routed database goes through four rounds by threshold voltage, which move no cell and no
# wire: setup at SS (flow/eco_vt.tcl), clock buffers of the port registers and of input paths
# still short at SS (flow/eco_clock.tcl), then slew at SS and hold at FF (flow/eco_vt_rounds.tcl).
# The rounds that place buffers (7_eco_hold, 7_eco) have left router markers beside their cells, so
# the setup round takes the routed database unless VT_FROM=7_eco names theirs.
# What the swaps cannot mend (an all-RVT hold path, an SLVT driver on a long net) is for 7_eco_fix,
# which places a few cells and routes them (flow/eco_fix.tcl), and fails on any router marker. On run
# 24 it put 3 hold buffers before the two port-path endpoints that the hold round had left at FF
# (-11.7 ps to +0.5 ps) with no marker; on run 20 a repeater had left 7. FINISH_FROM=7_eco_vt_hold
# finishes from the hold round's result instead.
VT_FROM ?= 7_route
CLOCK_TARGET ?= 45
FINISH_FROM ?= 7_eco_fix
VT_SLEW_TARGET ?= 310
VT_SLEW_GUARD ?= 3
VT_HOLD_TARGET ?= 5
VT_HOLD_GUARD ?= 1

# Detailed routing gets its own pinned thread count, so that a shared machine gives the same result
# from run to run.
ROUTE_THREADS ?= 4

export BUILD PERIOD THREADS ROUTE_THREADS VT_FROM FINISH_FROM CLOCK_TARGET

.DELETE_ON_ERROR:
.PHONY: tree cts global-route route eco eco-clock eco-vt eco-vt-slew eco-vt-hold eco-fix finish FORCE

tree: $(BUILD)/6_1_tree.odb
cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
eco-clock: $(BUILD)/7_eco_clock.odb
eco-vt: $(BUILD)/7_eco_vt.odb
eco-vt-slew: $(BUILD)/7_eco_vt_slew.odb
eco-vt-hold: $(BUILD)/7_eco_vt_hold.odb
eco-fix: $(BUILD)/7_eco_fix.odb
finish: $(BUILD)/8_final.gds

ifeq ($(origin write_stamp),undefined)
define write_stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ md5sum $(filter-out FORCE,$^); echo "PERIOD $(PERIOD)$(if $(STAMP_ARGS), $(STAMP_ARGS))"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef
endif

# Input stamps
$(STAMPS)/tree.md5: $(BUILD)/5_place.odb flow/cts.tcl flow/backend_report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/cts_setup.md5: $(BUILD)/6_1_tree.odb flow/cts_repair.tcl flow/scan_restitch.tcl flow/backend_report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/hold_core.md5: $(BUILD)/6_2_setup.odb flow/cts_hold.tcl flow/backend_report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/cts.md5: $(BUILD)/6_3_hold.odb flow/cts_hold.tcl flow/backend_report.tcl flow/report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/leaves.md5: $(BUILD)/6_cts.odb flow/cts_leaves.tcl flow/clock_leaves.tcl flow/backend_report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/global_route.md5: $(BUILD)/6_4_leaves.odb flow/global_route.tcl flow/clock_leaves.tcl flow/global_common.tcl flow/backend_report.tcl flow/report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/global_hold.md5: $(BUILD)/7_1_global.odb flow/global_hold.tcl flow/global_common.tcl flow/backend_report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/global_hold_last.md5: $(BUILD)/7_2_hold.odb flow/global_hold_last.tcl flow/global_common.tcl flow/backend_report.tcl flow/report.tcl flow/estimated_constraints.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/route_raw.md5: $(BUILD)/7_global.odb flow/detail_route.tcl flow/eco_route.tcl flow/guide_mend.tcl flow/routed_constraints.tcl flow/backend_report.tcl $(KIT) FORCE
	$(write_stamp)

$(STAMPS)/route.md5: $(BUILD)/7_route_raw.odb flow/route_mend.tcl flow/guide_mend.tcl flow/eco_route.tcl flow/routed_constraints.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/eco_hold.md5: $(BUILD)/7_route.odb flow/eco.tcl flow/port_skew.tcl flow/eco_route.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/eco.md5: $(BUILD)/7_eco_hold.odb flow/eco.tcl flow/port_skew.tcl flow/eco_route.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/eco_clock.md5: private STAMP_ARGS = CLOCK_TARGET $(CLOCK_TARGET)
$(STAMPS)/eco_clock.md5: $(BUILD)/7_eco_vt.odb flow/eco_clock.tcl flow/eco_vt_apply.tcl flow/routed_constraints.tcl flow/vt_swap_check.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/eco_vt.md5: $(BUILD)/$(VT_FROM).odb flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/routed_constraints.tcl flow/vt_swap_check.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

VT_ROUNDS := flow/eco_vt_rounds.tcl flow/eco_vt_step.tcl flow/eco_vt_apply.tcl flow/routed_constraints.tcl flow/vt_swap_check.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES)

# A stamp also holds the round's own settings, so that a new target redoes the round.
$(STAMPS)/eco_vt_slew.md5: private STAMP_ARGS = VT_SLEW_TARGET $(VT_SLEW_TARGET) VT_SLEW_GUARD $(VT_SLEW_GUARD)
$(STAMPS)/eco_vt_slew.md5: $(BUILD)/7_eco_clock.odb $(VT_ROUNDS) FORCE
	$(write_stamp)

$(STAMPS)/eco_vt_hold.md5: private STAMP_ARGS = VT_HOLD_TARGET $(VT_HOLD_TARGET) VT_HOLD_GUARD $(VT_HOLD_GUARD)
$(STAMPS)/eco_vt_hold.md5: $(BUILD)/7_eco_vt_slew.odb $(VT_ROUNDS) FORCE
	$(write_stamp)

ECO_FIX_TARGETS := ECO_FIX_HOLD_TARGET ECO_FIX_SLEW_TARGET ECO_FIX_LIMIT ECO_FIX_SETUP_GUARD ECO_FIX_PADDING
$(STAMPS)/eco_fix.md5: private STAMP_ARGS = $(strip $(foreach name,$(ECO_FIX_TARGETS),$(if $($(name)),$(name) $($(name)))))
$(STAMPS)/eco_fix.md5: $(BUILD)/7_eco_vt_hold.odb flow/eco_fix.tcl flow/eco_fix_step.tcl flow/eco_patch.tcl flow/eco_fix_verdict.tcl flow/routed_constraints.tcl flow/eco_route.tcl flow/slew_report.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(SDC_FILES) FORCE
	$(write_stamp)

$(STAMPS)/finish.md5: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl flow/stream_gds.py flow/layout_image.py $(KIT) FORCE
	$(write_stamp)

# Stages
# The tree and its setup repair run with the slow corner alone. Hold repair runs first with both
# corners, so that it breaks no setup at SS, but leaves the axi_clk registers to a second session
# with the fast corner alone: with both loaded, OpenSTA mixes the corners' latencies up to the
# axi_clk gate.
$(BUILD)/6_1_tree.odb: $(STAMPS)/tree.md5
	CORNERS=slow $(OPENROAD) -no_init -no_splash -exit flow/cts.tcl 2>&1 | tee $(LOGS)/6_1_tree.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_2_setup.odb: $(STAMPS)/cts_setup.md5
	CORNERS=slow $(OPENROAD) -no_init -no_splash -exit flow/cts_repair.tcl 2>&1 | tee $(LOGS)/6_2_setup.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_3_hold.odb: $(STAMPS)/hold_core.md5
	CORNERS="slow fast" HOLD_PASS=core $(OPENROAD) -no_init -no_splash -exit flow/cts_hold.tcl 2>&1 | tee $(LOGS)/6_3_hold.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_cts.odb: $(STAMPS)/cts.md5
	CORNERS=fast HOLD_PASS=axi $(OPENROAD) -no_init -no_splash -exit flow/cts_hold.tcl 2>&1 | tee $(LOGS)/6_cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_4_leaves.odb: $(STAMPS)/leaves.md5
	CORNERS=slow $(OPENROAD) -no_init -no_splash -exit flow/cts_leaves.tcl 2>&1 | tee $(LOGS)/6_4_leaves.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_1_global.odb: $(STAMPS)/global_route.md5
	$(OPENROAD) -no_init -no_splash -exit flow/global_route.tcl 2>&1 | tee $(LOGS)/7_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_2_hold.odb: $(STAMPS)/global_hold.md5
	$(OPENROAD) -no_init -no_splash -exit flow/global_hold.tcl 2>&1 | tee $(LOGS)/7_2_hold.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_global.odb: $(STAMPS)/global_hold_last.md5
	$(OPENROAD) -no_init -no_splash -exit flow/global_hold_last.tcl 2>&1 | tee $(LOGS)/7_global.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_route_raw.odb: $(STAMPS)/route_raw.md5
	$(OPENROAD) -no_init -no_splash -exit flow/detail_route.tcl 2>&1 | tee $(LOGS)/7_route_raw.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) -no_init -no_splash -exit flow/route_mend.tcl 2>&1 | tee $(LOGS)/7_route.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO on the routed database: hold with the fast corner alone, then setup with the slow one
$(BUILD)/7_eco_hold.odb: $(STAMPS)/eco_hold.md5
	CORNERS=fast ECO_STEP=hold ECO_INPUT=7_route.odb ECO_OUTPUT=7_eco_hold \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_hold.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_eco.odb: $(STAMPS)/eco.md5
	CORNERS=slow ECO_STEP=setup ECO_INPUT=7_eco_hold.odb ECO_OUTPUT=7_eco \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log; test $${PIPESTATUS[0]} -eq 0

# Port registers' clock buffers by threshold voltage (flow/eco_clock.tcl), with the offsets reported
# at each corner afterwards
$(BUILD)/7_eco_clock.odb: $(STAMPS)/eco_clock.md5
	CORNERS=slow CLOCK_STEP=choose ECO_INPUT=7_eco_vt.odb ECO_OUTPUT=7_eco_clock \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_clock.tcl 2>&1 | tee $(LOGS)/7_eco_clock.log; test $${PIPESTATUS[0]} -eq 0
	for corner in slow fast; do \
	  CORNERS=$$corner CLOCK_STEP=report ECO_INPUT=7_eco_vt.odb ECO_OUTPUT=7_eco_clock \
	    $(OPENROAD) -no_init -no_splash -exit flow/eco_clock.tcl 2>&1 | tee -a $(LOGS)/7_eco_clock.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Setup by threshold voltage alone, with no routing (flow/eco_vt.tcl)
$(BUILD)/7_eco_vt.odb: $(STAMPS)/eco_vt.md5
	CORNERS=slow ECO_INPUT=$(VT_FROM).odb ECO_OUTPUT=7_eco_vt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt.tcl 2>&1 | tee $(LOGS)/7_eco_vt.log; test $${PIPESTATUS[0]} -eq 0

# Slew and hold by threshold voltage alone (flow/eco_vt_rounds.tcl)
$(BUILD)/7_eco_vt_slew.odb: $(STAMPS)/eco_vt_slew.md5
	ECO_INPUT=7_eco_clock.odb ECO_OUTPUT=7_eco_vt_slew VT_DIRECTION=slew VT_TARGET=$(VT_SLEW_TARGET) VT_GUARD=$(VT_SLEW_GUARD) \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt_rounds.tcl 2>&1 | tee $(LOGS)/7_eco_vt_slew.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/7_eco_vt_hold.odb: $(STAMPS)/eco_vt_hold.md5
	ECO_INPUT=7_eco_vt_slew.odb ECO_OUTPUT=7_eco_vt_hold VT_DIRECTION=hold VT_TARGET=$(VT_HOLD_TARGET) VT_GUARD=$(VT_HOLD_GUARD) \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt_rounds.tcl 2>&1 | tee $(LOGS)/7_eco_vt_hold.log; test $${PIPESTATUS[0]} -eq 0

# Routed fix of what the swaps leave (flow/eco_fix.tcl). It writes 7_eco_fix.odb only when the route
# is clean, and fails on hold under 0 ps at FF, a cell pin over 320 ps at SS or 1 ps of setup lost.
$(BUILD)/7_eco_fix.odb: $(STAMPS)/eco_fix.md5
	ECO_INPUT=7_eco_vt_hold.odb ECO_OUTPUT=7_eco_fix \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_fix.tcl 2>&1 | tee $(LOGS)/7_eco_fix.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/8_final.odb: $(STAMPS)/finish.md5
	FINISH_INPUT=$(FINISH_FROM).odb $(OPENROAD) -no_init -no_splash -exit flow/finish.tcl 2>&1 | tee $(LOGS)/8_final.log; test $${PIPESTATUS[0]} -eq 0

# GDS and layout picture
# KLayout reads the LEF files named in the technology file relative to the DEF's folder, so the
# technology file is written into the folder of the DEF at run time.
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb
	$(KLAYOUT) -zz -rd build=$(BUILD) -rd design=$(DESIGN) -r flow/stream_gds.py 2>&1 | tee $(LOGS)/8_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(KLAYOUT) -zz -rd build=$(BUILD) -rd design=$(DESIGN) -r flow/layout_image.py 2>&1 | tee $(LOGS)/8_image.log; test $${PIPESTATUS[0]} -eq 0

FORCE:
