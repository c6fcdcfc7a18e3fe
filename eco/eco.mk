# Baliem-L1D ECO revision at 935 MHz, built from the base revision's final database

ECO_BUILD   ?= build/$(DESIGN)_eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PERIOD  := 1069
ECO_SDC     := $(addprefix $(ECO_BUILD)/constraints/$(DESIGN)_,func.sdc shift.sdc flow.sdc)
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_ARGS ?=


# Every OpenROAD session of the revision works in its own folder at its own period. PERIOD is given
# on each command line and never as a make variable, so that the base's stages, which make may
# rebuild as prerequisites, keep their own.
ECO_RUN = BUILD=$(ECO_BUILD) PERIOD=$(ECO_PERIOD)

.PHONY: eco-revision eco-start eco-round1 eco-round2 eco-round3 eco-round4 eco-finish eco-touched eco-touched-test signoff-eco

eco-revision: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/reports/touched.txt
eco-start: $(ECO_BUILD)/0_start.spef
eco-round1: $(ECO_BUILD)/1_vt.odb
eco-round2: $(ECO_BUILD)/2_slew.odb
eco-round3: $(ECO_BUILD)/3_hold.odb
eco-round4: $(ECO_BUILD)/4_repeat.odb
eco-finish: $(ECO_BUILD)/8_final.gds
eco-touched: $(ECO_BUILD)/reports/touched.txt

# Input stamps, as in the base flow
define eco_stamp
@mkdir -p $(@D) $(ECO_LOGS) $(ECO_BUILD)/reports
@{ md5sum $(filter-out FORCE,$^); echo "PERIOD $(ECO_PERIOD)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $(basename $(@F)) changed"; fi
endef

# Constraints at 1069 ps
# The functional mode is the base's file with eco/baliem_l1d_func.patch applied. The shift mode
# does not depend on the core period and is copied as it is. The flow's file sources the functional
# file from its own folder, so its copy picks up the patched one.
$(ECO_BUILD)/constraints/$(DESIGN)_func.sdc: constraints/$(DESIGN)_func.sdc eco/$(DESIGN)_func.patch
	@mkdir -p $(@D)
	patch --quiet --reject-file=- -o - $< eco/$(DESIGN)_func.patch > $@

$(ECO_BUILD)/constraints/$(DESIGN)_shift.sdc: constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/constraints/$(DESIGN)_flow.sdc: constraints/$(DESIGN)_flow.sdc
	@mkdir -p $(@D)
	cp $< $@

# Start
# 0_start.odb is a link to the base's final database, so that the flow's scripts find it and its
# parasitics in one folder. It is never copied.
$(ECO_STAMPS)/start.md5: $(BUILD)/8_final.odb eco/start.tcl flow/routed_constraints.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(ECO_SDC) FORCE
	$(eco_stamp)

$(ECO_BUILD)/0_start.spef: $(ECO_STAMPS)/start.md5
	ln -sfn $$(realpath --relative-to=$(ECO_BUILD) $(BUILD)/8_final.odb) $(ECO_BUILD)/0_start.odb
	$(ECO_RUN) CORNERS=slow $(OPENROAD) -no_init -no_splash -exit eco/start.tcl 2>&1 | tee $(ECO_LOGS)/0_start.log; test $${PIPESTATUS[0]} -eq 0

# Rounds
# A round without a swap copies its input, time included, so its output is touched to stand newer
# than its stamp. Every round swaps threshold voltages alone (flow/eco_vt_rounds.tcl), so that no cell moves and no
# wire changes: setup at SS, then slew at SS, then hold at FF. Each one guards the other check at
# the other corner.
ECO_VT = $(ECO_RUN) VT_SDC=$(ECO_BUILD)/constraints/$(DESIGN)_flow.sdc
ECO_ROUND_INPUTS := flow/eco_vt_rounds.tcl flow/eco_vt_step.tcl flow/eco_vt_apply.tcl flow/routed_constraints.tcl flow/vt_swap_check.tcl \
  flow/backend_report.tcl flow/report.tcl $(KIT) $(ECO_SDC)

$(ECO_STAMPS)/round1.md5: $(ECO_BUILD)/0_start.spef $(ECO_ROUND_INPUTS) FORCE
	$(eco_stamp)

$(ECO_BUILD)/1_vt.odb: $(ECO_STAMPS)/round1.md5
	$(ECO_VT) ECO_INPUT=0_start.odb ECO_OUTPUT=1_vt VT_DIRECTION=setup VT_TARGET=3 VT_GUARD=3 \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt_rounds.tcl 2>&1 | tee $(ECO_LOGS)/1_vt.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(ECO_STAMPS)/round2.md5: $(ECO_BUILD)/1_vt.odb $(ECO_ROUND_INPUTS) FORCE
	$(eco_stamp)

$(ECO_BUILD)/2_slew.odb: $(ECO_STAMPS)/round2.md5
	$(ECO_VT) ECO_INPUT=1_vt.odb ECO_OUTPUT=2_slew VT_DIRECTION=slew VT_TARGET=310 VT_GUARD=3 \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt_rounds.tcl 2>&1 | tee $(ECO_LOGS)/2_slew.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(ECO_STAMPS)/round3.md5: $(ECO_BUILD)/2_slew.odb $(ECO_ROUND_INPUTS) FORCE
	$(eco_stamp)

$(ECO_BUILD)/3_hold.odb: $(ECO_STAMPS)/round3.md5
	$(ECO_VT) ECO_INPUT=2_slew.odb ECO_OUTPUT=3_hold VT_DIRECTION=hold VT_TARGET=5 VT_GUARD=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_vt_rounds.tcl 2>&1 | tee $(ECO_LOGS)/3_hold.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Setup repeaters
# A path that the swaps leave under the target gets a repeater on its longest wire (eco/repeat.tcl),
# which is placed, routed and extracted. The round fails when setup stays negative at SS, hold
# negative at FF, or a router marker or a slew pin over the limit is left.
ECO_REPEAT_INPUTS := eco/repeat.tcl eco/repeat_step.tcl flow/eco_patch.tcl flow/eco_route.tcl flow/eco_fix_verdict.tcl flow/slew_report.tcl \
  flow/routed_constraints.tcl flow/backend_report.tcl flow/report.tcl $(KIT) $(ECO_SDC)

$(ECO_STAMPS)/round4.md5: $(ECO_BUILD)/3_hold.odb $(ECO_REPEAT_INPUTS) FORCE
	$(eco_stamp)

$(ECO_BUILD)/4_repeat.odb: $(ECO_STAMPS)/round4.md5
	$(ECO_RUN) ECO_INPUT=3_hold.odb ECO_OUTPUT=4_repeat ECO_SDC=$(ECO_BUILD)/constraints/$(DESIGN)_flow.sdc \
	  $(OPENROAD) -no_init -no_splash -exit eco/repeat.tcl 2>&1 | tee $(ECO_LOGS)/4_repeat.log; test $${PIPESTATUS[0]} -eq 0

# Fill, GDS and picture, with the base's scripts
$(ECO_STAMPS)/finish.md5: $(ECO_BUILD)/4_repeat.odb flow/finish.tcl flow/stream_gds.py flow/layout_image.py $(KIT) FORCE
	$(eco_stamp)

$(ECO_BUILD)/8_final.odb: $(ECO_STAMPS)/finish.md5
	$(ECO_RUN) FINISH_INPUT=4_repeat.odb $(OPENROAD) -no_init -no_splash -exit flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/8_final.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb
	$(KLAYOUT) -zz -rd build=$(ECO_BUILD) -rd design=$(DESIGN) -r flow/stream_gds.py 2>&1 | tee $(ECO_LOGS)/8_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(KLAYOUT) -zz -rd build=$(ECO_BUILD) -rd design=$(DESIGN) -r flow/layout_image.py 2>&1 | tee $(ECO_LOGS)/8_image.log; test $${PIPESTATUS[0]} -eq 0

# Touched share
# Each round against its own start and against the base's final database. The record is written
# only when every share is within its limit.
ECO_ROUNDS := $(ECO_BUILD)/1_vt.odb $(ECO_BUILD)/2_slew.odb $(ECO_BUILD)/3_hold.odb $(ECO_BUILD)/4_repeat.odb

$(ECO_BUILD)/reports/touched.txt: $(BUILD)/8_final.odb $(ECO_ROUNDS) eco/touched.tcl
	TOUCHED_START=$(BUILD)/8_final.odb TOUCHED_ROUNDS="$(ECO_ROUNDS)" \
	  $(OPENROAD) -no_init -no_splash -exit eco/touched.tcl 2>&1 | tee $(ECO_LOGS)/touched.log; test $${PIPESTATUS[0]} -eq 0
	grep -E "^(start|round|total|SLVT)" $(ECO_LOGS)/touched.log > $@

# Bad-input test of the touched-share record, on any placed database of the design
TOUCHED_TEST_DB ?= $(BUILD)/5_1_global.odb
eco-touched-test: $(TOUCHED_TEST_DB)
	TOUCHED_TEST_DB=$(TOUCHED_TEST_DB) TOUCHED_TEST_WORK=$(ECO_BUILD)/touched_test tests/eco/touched_check.sh

# Sign-off of the revision
# The whole configuration judges the final database. Each round's database is held to the frozen
# netlist by equiv and rtl alone, in runs beside the whole one. Every run goes ahead even when
# another fails.
signoff-eco: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/reports/touched.txt
	@mkdir -p $(ECO_LOGS); failed=""; rounds=""; \
	for round in $(notdir $(basename $(ECO_ROUNDS))); do \
	  signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) -D final=$$round --only equiv,rtl \
	    --out $(ECO_SIGNOFF_OUT)_$$round -j 1 > $(ECO_LOGS)/signoff_$$round.log 2>&1 & rounds="$$rounds $$round:$$!"; \
	done; \
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) \
	  $(ECO_SIGNOFF_ARGS) > $(ECO_LOGS)/signoff.log 2>&1 || failed="$$failed final"; \
	tail -1 $(ECO_LOGS)/signoff.log; \
	for entry in $$rounds; do \
	  round=$${entry%%:*}; wait $${entry##*:} || failed="$$failed $$round"; \
	  echo "$$round: $$(tail -1 $(ECO_LOGS)/signoff_$$round.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi
