# Hand-off views of the base and ECO revisions: GDS, LEF, Liberty, netlist, SPEF, SDC and pin order

HANDOFF   ?= build/handoff
ECO_BUILD ?= build/$(DESIGN)_eco
HANDOFF_THREADS ?= 2

# Revisions
# Each revision takes its final database and GDS from its build folder and its mode SDC files from
# its constraints folder. The period is the revision's own and is passed to every session, because
# the base's SDC takes PERIOD from the environment.
handoff_build_base   := $(BUILD)
handoff_sdc_base     := constraints
handoff_period_base  := 1111
handoff_build_eco    := $(ECO_BUILD)
handoff_sdc_eco      := $(ECO_BUILD)/constraints
handoff_period_eco   := 1069

HANDOFF_VIEWS := .gds .lef .v _pins.txt _SS.spef _TT.spef _FF.spef _SS.lib _FF.lib _func.sdc _shift.sdc

.PHONY: handoff handoff-base handoff-eco handoff-pin-order handoff-test

# Every view and stamp is named here, so that make never takes one for an intermediate file. An
# intermediate view was made again after an unchanged stamp.
HANDOFF_STAMPS := $(HANDOFF)/base/source.md5 $(HANDOFF)/eco/source.md5
.SECONDARY: $(HANDOFF_STAMPS) $(foreach revision,base eco,$(addprefix $(HANDOFF)/$(revision)/$(DESIGN),$(HANDOFF_VIEWS)))

# The ECO revision is built by its own rules, and its views follow once its database exists.
handoff: handoff-base $(if $(wildcard $(ECO_BUILD)/8_final.odb),handoff-eco)
	@test -f $(ECO_BUILD)/8_final.odb || echo "handoff: ECO revision not built yet ($(ECO_BUILD)/8_final.odb), base views only"

handoff-base: $(addprefix $(HANDOFF)/base/$(DESIGN),$(HANDOFF_VIEWS))
handoff-eco: $(addprefix $(HANDOFF)/eco/$(DESIGN),$(HANDOFF_VIEWS))

# Sign-off compares the committed pin order with the base's, so make signoff writes it first.
signoff: $(HANDOFF)/base/$(DESIGN)_pins.txt
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(HANDOFF)/base/source.md5: $(BUILD)/8_final.odb
endif

# After a change of pins, this copies the base's pin order over the committed one.
handoff-pin-order: $(HANDOFF)/base/$(DESIGN)_pins.txt
	cp $< flow/$(DESIGN)_pins.txt

# Sources
# The database, GDS and SDC files are not made here, so that a missing one stops its views with its
# name instead of starting the flow. The stamp and the copies change only when their content does.
$(HANDOFF_STAMPS): revision = $(notdir $(@D))
$(HANDOFF_STAMPS): FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@test -f $(handoff_build_$(revision))/8_final.odb || \
	  { echo "handoff $(revision): $(handoff_build_$(revision))/8_final.odb is missing"; exit 1; }
	@{ md5sum $(handoff_build_$(revision))/8_final.odb; echo "PERIOD $(handoff_period_$(revision))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff $(revision): database changed"; fi

handoff_copy = @mkdir -p $(@D); test -f $(1) || { echo "handoff $*: $(1) is missing"; exit 1; }; cmp -s $(1) $@ || cp -v $(1) $@

$(HANDOFF)/%/$(DESIGN).gds: FORCE
	$(call handoff_copy,$(handoff_build_$*)/8_final.gds)

$(HANDOFF)/%/$(DESIGN)_func.sdc: FORCE
	$(call handoff_copy,$(handoff_sdc_$*)/$(DESIGN)_func.sdc)

$(HANDOFF)/%/$(DESIGN)_shift.sdc: FORCE
	$(call handoff_copy,$(handoff_sdc_$*)/$(DESIGN)_shift.sdc)

handoff_session = BUILD=$(handoff_build_$*) PERIOD=$(handoff_period_$*) THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DB=$(handoff_build_$*)/8_final.odb HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_SDC=$(HANDOFF)/$*/$(DESIGN)_func.sdc \
  $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Pin order, abstract and netlist
$(HANDOFF)/%/$(DESIGN)_pins.txt: $(HANDOFF)/%/source.md5 flow/handoff_pins.tcl
	$(handoff_session) flow/handoff_pins.tcl 2>&1 | tee $(@D)/logs/pins.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/%/$(DESIGN).lef $(HANDOFF)/%/$(DESIGN).v: $(HANDOFF)/%/source.md5 $(HANDOFF)/%/$(DESIGN)_pins.txt \
    flow/handoff_abstract.tcl flow/handoff_check_lef.py
	$(handoff_session) flow/handoff_abstract.tcl 2>&1 | tee $(@D)/logs/abstract.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/handoff_check_lef.py $(@D)/$(DESIGN).lef $(@D)/$(DESIGN)_pins.txt | tee $(@D)/reports/lef_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $(@D)/$(DESIGN).lef; exit 1; }

# Parasitics
# The kit has one set of extraction rules, so TT and FF take the SS file.
$(HANDOFF)/%/$(DESIGN)_SS.spef: $(HANDOFF)/%/source.md5 flow/handoff_spef.tcl
	$(handoff_session) flow/handoff_spef.tcl 2>&1 | tee $(@D)/logs/spef.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/%/$(DESIGN)_TT.spef: $(HANDOFF)/%/$(DESIGN)_SS.spef
	cp $< $@

$(HANDOFF)/%/$(DESIGN)_FF.spef: $(HANDOFF)/%/$(DESIGN)_SS.spef
	cp $< $@

# Timing models, one corner a session, from the functional SDC as shipped
$(HANDOFF)/%/$(DESIGN)_SS.lib: $(HANDOFF)/%/source.md5 $(HANDOFF)/%/$(DESIGN)_SS.spef $(HANDOFF)/%/$(DESIGN)_func.sdc \
    flow/handoff_liberty.tcl flow/handoff_lib_summary.py $(KIT)
	CORNERS=slow $(handoff_session) flow/handoff_liberty.tcl 2>&1 | tee $(@D)/logs/liberty_SS.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/handoff_lib_summary.py $@ > $(@D)/reports/liberty_SS_arcs.txt || { rm -f $@; exit 1; }

$(HANDOFF)/%/$(DESIGN)_FF.lib: $(HANDOFF)/%/source.md5 $(HANDOFF)/%/$(DESIGN)_FF.spef $(HANDOFF)/%/$(DESIGN)_func.sdc \
    flow/handoff_liberty.tcl flow/handoff_lib_summary.py $(KIT)
	CORNERS=fast $(handoff_session) flow/handoff_liberty.tcl 2>&1 | tee $(@D)/logs/liberty_FF.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/handoff_lib_summary.py $@ > $(@D)/reports/liberty_FF_arcs.txt || { rm -f $@; exit 1; }

# Bad-input tests of the hand-off scripts, on the base's views
handoff-test: $(HANDOFF)/base/$(DESIGN).lef $(HANDOFF)/base/$(DESIGN)_SS.spef $(HANDOFF)/base/$(DESIGN)_SS.lib
	BUILD=$(BUILD) tests/handoff/run.sh $(HANDOFF)/base $(HANDOFF)/test
