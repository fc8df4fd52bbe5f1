# ----------------------------------------------------------------------------
# views.mk    hand-off views of a revision and their checks
# ----------------------------------------------------------------------------

# Included by flow/Makefile, or run alone as make -f flow/views.mk. Run from
# anywhere:
#   make -C flow views                 views of the base revision, then checks
#   make -C flow views VARIANT=eco     views of the ECO revision
#   make -C flow views-check           the checks again on built views
#   make -C flow views-negative        each check on a bad copy of its view
# VIEWS_RESULTS names another results folder, VIEWS_PARASITICS another
# folder of sign-off's SS, TT and FF extractions, and VIEWS_TIMING the
# folder of sign-off's timing by mode and corner.

FLOW_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     ?= $(abspath $(FLOW_DIR)/..)
BUILD    ?= $(ROOT)/build/flow

VARIANT          ?= base
VIEWS_RESULTS    ?= $(BUILD)/results/asap7/hibiscus_oam/$(VARIANT)
VIEWS_DIR        ?= $(ROOT)/build/views/$(VARIANT)
VIEWS_PARASITICS ?= $(ROOT)/build/signoff/$(if $(filter base,$(VARIANT)),full,$(VARIANT))/parasitics
VIEWS_TIMING     ?= $(abspath $(VIEWS_PARASITICS)/../timing)
VIEWS_THREADS    ?= 3
VIEWS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

VIEWS_CORNERS = SS TT FF
VIEWS_NAME    = hibiscus_oam

# The results are named through "/./", so that the flow's own rules for them
# never run from here: the views read a revision's results and rebuild none.
VIEWS_IN = $(VIEWS_RESULTS)/.
VIEWS_DB = $(VIEWS_IN)/6_final.odb

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS  = $(ROOT)/scripts
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_CHECKS   = $(VIEWS_DIR)/checks

# A step runs from the root with its log in LOG.log, of which the faults
# and the last line are printed
define views_run
	mkdir -p $(dir $(2))
	cd $(ROOT) && $(1) > $(2).log 2>&1; status=$$?; \
	grep '^fault:' $(2).log | head -n 10; tail -n 1 $(2).log; exit $$status
endef

# ----------------------------------------------------------------------------
# Parasitics: sign-off's extraction of each corner, else the flow's
# ----------------------------------------------------------------------------

# ASAP7's extraction rules hold one corner, so the flow's 6_final.spef then
# stands for all three. MANIFEST names the source.
VIEWS_SPEF_SOURCE := $(if $(filter 3,$(words $(wildcard $(addprefix $(VIEWS_PARASITICS)/,$(addsuffix .spef,$(VIEWS_CORNERS)))))),signoff,flow)

ifeq ($(VIEWS_SPEF_SOURCE),signoff)
$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@
else
$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_IN)/6_final.spef
	mkdir -p $(@D)
	cp $< $@
endif

# ----------------------------------------------------------------------------
# GDS, netlist, LEF, pin order
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_IN)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_IN)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/write_views_lef.tcl
	$(call views_run,OUT=$@ $(VIEWS_OPENROAD) -db $(VIEWS_DB) $(VIEWS_SCRIPTS)/write_views_lef.tcl,$(VIEWS_WORK)/lef)

$(VIEWS_DIR)/$(VIEWS_NAME).pins.tsv: $(VIEWS_DB) $(VIEWS_SCRIPTS)/pin_order.tcl
	$(call views_run,OUT=$@ $(VIEWS_OPENROAD) -db $(VIEWS_DB) $(VIEWS_SCRIPTS)/pin_order.tcl,$(VIEWS_WORK)/pins)

# ----------------------------------------------------------------------------
# SDC by mode, and the functional SDC that the model is written from
# ----------------------------------------------------------------------------

VIEWS_SDC_INPUTS = $(wildcard $(ROOT)/constraints/*.sdc) $(VIEWS_SCRIPTS)/write_views_sdc.tcl

$(VIEWS_DIR)/$(VIEWS_NAME).%.sdc: $(VIEWS_SDC_INPUTS)
	tclsh $(VIEWS_SCRIPTS)/write_views_sdc.tcl $(ROOT)/constraints/$(VIEWS_NAME).$*.sdc $@

$(VIEWS_WORK)/$(VIEWS_NAME).func.model.sdc: $(VIEWS_SDC_INPUTS)
	tclsh $(VIEWS_SCRIPTS)/write_views_sdc.tcl $(ROOT)/constraints/$(VIEWS_NAME).func.sdc $@ \
	  -strip set_driving_cell -strip set_load

# ----------------------------------------------------------------------------
# Liberty models, one corner a session
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/slews_%.tsv: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_DIR)/$(VIEWS_NAME).func.sdc \
                           $(VIEWS_SCRIPTS)/write_views_slews.tcl
	$(call views_run,DB=$(VIEWS_DB) CORNER=$* SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef \
	  SDC=$(VIEWS_DIR)/$(VIEWS_NAME).func.sdc OUT=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_views_slews.tcl,$(VIEWS_WORK)/slews_$*)

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_WORK)/$(VIEWS_NAME).func.model.sdc \
                                  $(VIEWS_WORK)/slews_%.tsv $(VIEWS_SCRIPTS)/write_views_model.tcl
	$(call views_run,DB=$(VIEWS_DB) CORNER=$* SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef \
	  SDC=$(VIEWS_WORK)/$(VIEWS_NAME).func.model.sdc SLEWS=$(VIEWS_WORK)/slews_$*.tsv OUT=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_views_model.tcl,$(VIEWS_WORK)/model_$*)

# Kept for the record, though only the models read them
.SECONDARY: $(VIEWS_WORK)/$(VIEWS_NAME).func.model.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/slews_$(corner).tsv)

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.gds .v .lef .pins.tsv .func.sdc .shift.sdc) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)

$(VIEWS_DIR)/MANIFEST: $(VIEWS_FILES)
	{ printf 'revision\t%s\nresults\t%s\nparasitics\t%s\n' $(VARIANT) $(VIEWS_RESULTS) \
	    '$(if $(filter signoff,$(VIEWS_SPEF_SOURCE)),sign-off extraction in $(VIEWS_PARASITICS),flow extraction 6_final.spef for every corner)'; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)); } > $@
	cat $@

# ----------------------------------------------------------------------------
# Checks, each against the database that wrote the views
# ----------------------------------------------------------------------------

# Each check's command takes the view under test as its first argument, so
# that a bad copy is checked by the same command
views_check_gds     = $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_views_gds.py $(1) $(VIEWS_DIR)/$(VIEWS_NAME).lef \
                      $(VIEWS_DIR)/$(VIEWS_NAME).pins.tsv $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
views_check_netlist = NETLIST=$(1) $(VIEWS_OPENROAD) -db $(VIEWS_DB) $(VIEWS_SCRIPTS)/check_views_netlist.tcl
views_check_lef     = LEF=$(1) $(VIEWS_OPENROAD) -db $(VIEWS_DB) $(VIEWS_SCRIPTS)/check_views_lef.tcl
views_check_pins    = TABLE=$(1) LEF=$(VIEWS_DIR)/$(VIEWS_NAME).lef \
                      $(VIEWS_OPENROAD) -db $(VIEWS_DB) $(VIEWS_SCRIPTS)/check_views_pins.tcl
views_check_sdc     = DB=$(VIEWS_DB) SDC=$(1) REFERENCE=$(ROOT)/constraints/$(VIEWS_NAME).$(2).sdc OUT=$(3) \
                      $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_views_sdc.tcl
views_check_liberty = DB=$(VIEWS_DB) CORNER=$(2) SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$(2).spef \
                      SDC=$(VIEWS_DIR)/$(VIEWS_NAME).func.sdc LIB=$(1) LEF=$(VIEWS_DIR)/$(VIEWS_NAME).lef \
                      SIGNOFF=$(VIEWS_TIMING)/func/$(2)/sta.tsv OUT=$(3) \
                      $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_views_liberty.tcl

VIEWS_PASSES = $(addprefix $(VIEWS_CHECKS)/,gds.pass netlist.pass lef.pass pins.pass func_sdc.pass shift_sdc.pass \
                                            $(foreach corner,$(VIEWS_CORNERS),liberty_$(corner).pass))

$(VIEWS_CHECKS)/gds.pass: $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).pins.tsv \
                          $(VIEWS_SCRIPTS)/check_views_gds.py
	cmp $(VIEWS_IN)/6_final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	$(call views_run,$(call views_check_gds,$(VIEWS_DIR)/$(VIEWS_NAME).gds),$(VIEWS_CHECKS)/gds)
	touch $@

$(VIEWS_CHECKS)/netlist.pass: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_SCRIPTS)/check_views_netlist.tcl
	$(call views_run,$(call views_check_netlist,$(VIEWS_DIR)/$(VIEWS_NAME).v),$(VIEWS_CHECKS)/netlist)
	touch $@

$(VIEWS_CHECKS)/lef.pass: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_SCRIPTS)/check_views_lef.tcl
	$(call views_run,$(call views_check_lef,$(VIEWS_DIR)/$(VIEWS_NAME).lef),$(VIEWS_CHECKS)/lef)
	touch $@

$(VIEWS_CHECKS)/pins.pass: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).pins.tsv $(VIEWS_DIR)/$(VIEWS_NAME).lef \
                           $(VIEWS_SCRIPTS)/check_views_pins.tcl
	$(call views_run,$(call views_check_pins,$(VIEWS_DIR)/$(VIEWS_NAME).pins.tsv),$(VIEWS_CHECKS)/pins)
	touch $@

$(VIEWS_CHECKS)/%_sdc.pass: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).%.sdc $(ROOT)/constraints/$(VIEWS_NAME).%.sdc \
                            $(VIEWS_SCRIPTS)/check_views_sdc.tcl
	$(call views_run,$(call views_check_sdc,$(VIEWS_DIR)/$(VIEWS_NAME).$*.sdc,$*,$(VIEWS_CHECKS)/$*_sdc),$(VIEWS_CHECKS)/$*_sdc)
	touch $@

$(VIEWS_CHECKS)/liberty_%.pass: $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef \
                                $(VIEWS_DIR)/$(VIEWS_NAME).func.sdc $(VIEWS_DIR)/$(VIEWS_NAME).lef \
                                $(VIEWS_SCRIPTS)/check_views_liberty.tcl $(VIEWS_SCRIPTS)/check_views_model.tcl
	$(call views_run,$(call views_check_liberty,$(VIEWS_DIR)/$(VIEWS_NAME)_$*.lib,$*,$(VIEWS_CHECKS)/liberty_$*.tsv),$(VIEWS_CHECKS)/liberty_$*)
	touch $@

# ----------------------------------------------------------------------------
# Negative tests: each check on a bad copy of its view
# ----------------------------------------------------------------------------

# write_views_faults.py derives the bad copies from the built views, one
# fault each on VIEWS_FAULT_PORT (a scalar input with a pin, a label and a
# setup arc). A test passes only if its check fails and names the fault.
VIEWS_FAULT_PORT   ?= timebase_tick
VIEWS_FAULT_CORNER ?= FF
VIEWS_FAULTS        = $(VIEWS_DIR)/negative

define views_refuse
	mkdir -p $(dir $(2))
	cd $(ROOT) && $(1) > $(2).log 2>&1; status=$$?; tail -n 1 $(2).log; \
	if [ $$status -eq 0 ]; then echo "NEGATIVE FAIL: $(notdir $(2)) passed its bad input"; exit 1; fi; \
	if ! grep -qF -- '$(3)' $(2).log; then echo "NEGATIVE FAIL: $(notdir $(2)) failed, but not on '$(3)'"; exit 1; fi; \
	echo "NEGATIVE PASS: $(notdir $(2)) failed on its bad input"
endef

VIEWS_REFUSALS = $(addprefix $(VIEWS_FAULTS)/,gds.refused netlist.refused lef.refused pins.refused shift_sdc.refused \
                                             liberty_$(VIEWS_FAULT_CORNER).refused)

$(VIEWS_FAULTS)/MANIFEST: $(VIEWS_FILES) $(VIEWS_SCRIPTS)/write_views_faults.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/write_views_faults.py $(VIEWS_DIR) $(@D) $(VIEWS_FAULT_PORT) $(VIEWS_FAULT_CORNER) > $@.log
	cat $@.log
	mv $@.log $@

$(VIEWS_FAULTS)/gds.refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_gds.py
	$(call views_refuse,$(call views_check_gds,$(VIEWS_FAULTS)/$(VIEWS_NAME).gds),$(VIEWS_FAULTS)/gds,fault: port $(VIEWS_FAULT_PORT) has labels)
	touch $@

$(VIEWS_FAULTS)/netlist.refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_netlist.tcl
	$(call views_refuse,$(call views_check_netlist,$(VIEWS_FAULTS)/$(VIEWS_NAME).v),$(VIEWS_FAULTS)/netlist,fault: port $(VIEWS_FAULT_PORT) is not declared)
	touch $@

$(VIEWS_FAULTS)/lef.refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_lef.tcl
	$(call views_refuse,$(call views_check_lef,$(VIEWS_FAULTS)/$(VIEWS_NAME).lef),$(VIEWS_FAULTS)/lef,fault: pin $(VIEWS_FAULT_PORT) has shapes)
	touch $@

$(VIEWS_FAULTS)/pins.refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_pins.tcl
	$(call views_refuse,$(call views_check_pins,$(VIEWS_FAULTS)/$(VIEWS_NAME).pins.tsv),$(VIEWS_FAULTS)/pins,fault: port $(VIEWS_FAULT_PORT): row)
	touch $@

$(VIEWS_FAULTS)/shift_sdc.refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_sdc.tcl
	$(call views_refuse,$(call views_check_sdc,$(VIEWS_FAULTS)/$(VIEWS_NAME).shift.sdc,shift,$(VIEWS_FAULTS)/shift_sdc),$(VIEWS_FAULTS)/shift_sdc,fault: set_case_analysis: 2 line(s) held from)
	touch $@

$(VIEWS_FAULTS)/liberty_$(VIEWS_FAULT_CORNER).refused: $(VIEWS_FAULTS)/MANIFEST $(VIEWS_SCRIPTS)/check_views_liberty.tcl \
                                                      $(VIEWS_SCRIPTS)/check_views_model.tcl
	$(call views_refuse,$(call views_check_liberty,$(VIEWS_FAULTS)/$(VIEWS_NAME)_$(VIEWS_FAULT_CORNER).lib,$(VIEWS_FAULT_CORNER),$(VIEWS_FAULTS)/liberty_$(VIEWS_FAULT_CORNER).tsv),$(VIEWS_FAULTS)/liberty_$(VIEWS_FAULT_CORNER),fault: $(VIEWS_FAULT_PORT) setup)
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-files views-check views-negative views-clean

views: views-files views-check

views-files: $(VIEWS_DIR)/MANIFEST

# Every check runs, and the target fails if one has failed
views-check: $(VIEWS_FILES)
	if $(MAKE) --no-print-directory -k -f $(FLOW_DIR)/views.mk VARIANT=$(VARIANT) VIEWS_RESULTS=$(VIEWS_RESULTS) \
	     VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_TIMING=$(VIEWS_TIMING) \
	     ROOT=$(ROOT) BUILD=$(BUILD) $(VIEWS_PASSES); \
	then echo "VIEWS CHECKS PASS: $(VIEWS_DIR)"; \
	else echo "VIEWS CHECKS FAIL: $(VIEWS_DIR)"; exit 1; fi

# Every test runs, and the target fails if one check passed its bad input
views-negative: $(VIEWS_FILES)
	if $(MAKE) --no-print-directory -k -f $(FLOW_DIR)/views.mk VARIANT=$(VARIANT) VIEWS_RESULTS=$(VIEWS_RESULTS) \
	     VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_TIMING=$(VIEWS_TIMING) \
	     ROOT=$(ROOT) BUILD=$(BUILD) $(VIEWS_REFUSALS); \
	then echo "VIEWS NEGATIVE PASS: every check failed on its bad input in $(VIEWS_FAULTS)"; \
	else echo "VIEWS NEGATIVE FAIL: $(VIEWS_FAULTS)"; exit 1; fi

views-clean:
	rm -rf $(VIEWS_DIR)
