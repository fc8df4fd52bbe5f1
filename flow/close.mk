# ----------------------------------------------------------------------------
# close.mk    closing ECO on the routed base database
# ----------------------------------------------------------------------------

# Included by flow/Makefile after its own settings. Run from anywhere:
#   make -C flow close         repairs on 6_final.odb, 7_close.* and the report
# close.tcl runs once for each step (repair, each window of each routing
# pass, the plan of the next pass, finish); the steps hand over their
# database in the objects folder. The GDS is streamed by the flow's own gds
# steps in the close variant, from the DEF that close.tcl writes there, and
# copied beside the database.

CLOSE_OUT     = 7_close
CLOSE_VARIANT = $(BUILD)/results/asap7/hibiscus_oam/close
CLOSE_WORK    = $(BUILD)/objects/asap7/hibiscus_oam/base/$(CLOSE_OUT)

# Detailed route windows (close.tcl): the share of the die that one
# window's guides may cover, and the router's iterations in each
CLOSE_COVER_PCT        ?= 8
CLOSE_ROUTE_ITERATIONS ?= 4

CLOSE_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ROUTE_CORES) \
            CLOSE_OUT=$(CLOSE_OUT) CLOSE_DEF=$(CLOSE_VARIANT)/6_final.def \
            CLOSE_COVER_PCT=$(CLOSE_COVER_PCT) CLOSE_ROUTE_ITERATIONS=$(CLOSE_ROUTE_ITERATIONS) \
            RUN_SCRIPT=$(FLOW_DIR)/close.tcl

.PHONY: close

close: $(RESULTS)/$(CLOSE_OUT).gds

# Three routing passes at most: each plan step names the nets that the
# pass's markers left, and the third ends the routing
$(RESULTS)/$(CLOSE_OUT).odb: $(RESULTS)/6_final.odb $(FLOW_DIR)/close.tcl $(FLOW_DIR)/grt_setup.tcl
	rm -f $(RESULTS)/$(CLOSE_OUT).* $(REPORTS)/$(CLOSE_OUT).rpt $(CLOSE_VARIANT)/6_final.def
	$(CLOSE_RUN) CLOSE_STEP=repair RUN_LOG_NAME_STEM=$(CLOSE_OUT)_repair run
	for pass in 1 2 3; do \
	  windows=$$(cat $(CLOSE_WORK).windows.count); \
	  for window in $$(seq 0 $$(($$windows - 1))); do \
	    $(CLOSE_RUN) CLOSE_STEP=window CLOSE_WINDOW=$$window \
	      RUN_LOG_NAME_STEM=$(CLOSE_OUT)_pass$${pass}_window$$window run || exit 1; \
	  done; \
	  $(CLOSE_RUN) CLOSE_STEP=plan CLOSE_PASS=$$pass RUN_LOG_NAME_STEM=$(CLOSE_OUT)_plan$$pass run || exit 1; \
	done
	$(CLOSE_RUN) CLOSE_STEP=finish RUN_LOG_NAME_STEM=$(CLOSE_OUT)_finish run
	test -s $(REPORTS)/$(CLOSE_OUT).rpt
	test -s $@

$(RESULTS)/$(CLOSE_OUT).v $(RESULTS)/$(CLOSE_OUT).sdc $(REPORTS)/$(CLOSE_OUT).rpt: $(RESULTS)/$(CLOSE_OUT).odb

# The stream's layer map reads its LEF paths from the DEF's folder, so the
# DEF stays in the variant's results folder
$(RESULTS)/$(CLOSE_OUT).gds: $(RESULTS)/$(CLOSE_OUT).odb
	mkdir -p $(BUILD)/logs/asap7/hibiscus_oam/close
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" FLOW_VARIANT=close do-gds
	cp $(CLOSE_VARIANT)/6_final.gds $@
