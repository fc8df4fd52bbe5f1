# ----------------------------------------------------------------------------
# eco.mk    functional ECO on the routed base database
# ----------------------------------------------------------------------------

# Included by flow/Makefile after its own settings. Run from anywhere:
#   make -C flow eco           patched synthesis, ECO database, GDS, checks
#   make -C flow eco-synth     synthesis of the patched RTL copy
#   make -C flow eco-layout    eco.tcl on the base 6_final.odb, route, closing
#                              round, final reports
#   make -C flow eco-gds       GDS of the ECO database
#   make -C flow eco-check     cell count against the base, scan shift
# BASE names the base results folder; every ECO file goes to the eco variant.

BASE        ?= $(RESULTS)
ECO_RESULTS  = $(BUILD)/results/asap7/hibiscus_oam/eco
ECO_LOGS     = $(BUILD)/logs/asap7/hibiscus_oam/eco
ECO_REPORTS  = $(BUILD)/reports/asap7/hibiscus_oam/eco
ECO_CELL_LIMIT ?= 300

# Patched RTL copy, made by eco/eco.mk
ECO_BUILD ?= $(ROOT)/build/eco
ECO_SRC    = $(ECO_BUILD)/src
ECO_FILES  = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

# ORFS on a variant: variant, Verilog files
ORFS_VARIANT = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
               FLOW_DIR=$(FLOW_DIR) \
               ROOT=$(ROOT) \
               WORK_HOME=$(BUILD) \
               FLOW_VARIANT=$(1) \
               NUM_CORES=$(NUM_CORES) \
               VERILOG_FILES="$(2)" \
               OUTLINE_FILE=$(OUTLINE)

ORFS_ECO = $(call ORFS_VARIANT,eco,$(ECO_FILES))

.PHONY: eco eco-src eco-synth eco-references eco-layout eco-gds eco-check

eco: eco-gds eco-check

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

# eco/eco.mk remakes the copy when a patch or a source changes, and leaves
# its date alone otherwise
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: FORCE
	$(MAKE) --no-print-directory -f $(ROOT)/eco/eco.mk ROOT=$(ROOT) ECO_BUILD=$(ECO_BUILD) $@

# The base's synthesis settings and cell list, on the patched copy
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.patched $(FLOW_DIR)/synth.mk $(wildcard $(FLOW_DIR)/synth_keep.tcl)
	$(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_SYNTH)" clean_synth
	$(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys

# References for finding the change: the frozen and the patched RTL, each
# with every wire of the patched modules kept (eco_keep.tcl)
ECO_KEEP_MODULES = $(foreach file,$(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' $(ROOT)/eco/rtl.patch),$(file)*)
ECO_REFERENCES   = $(BUILD)/results/asap7/hibiscus_oam/eco_base_ref/1_2_yosys.v \
                   $(BUILD)/results/asap7/hibiscus_oam/eco_ref/1_2_yosys.v

eco-references: $(ECO_REFERENCES)

$(BUILD)/results/asap7/hibiscus_oam/eco_base_ref/1_2_yosys.v: $(VERILOG_FILES) $(FLOW_DIR)/synth.mk $(FLOW_DIR)/eco_keep.tcl $(ROOT)/eco/rtl.patch
	$(call eco_reference,eco_base_ref,$(VERILOG_FILES))

$(BUILD)/results/asap7/hibiscus_oam/eco_ref/1_2_yosys.v: $(ECO_SRC)/.patched $(FLOW_DIR)/synth.mk $(FLOW_DIR)/eco_keep.tcl
	$(call eco_reference,eco_ref,$(ECO_FILES))

define eco_reference
	canonicalize=$$($(call ORFS_VARIANT,$(1),$(2)) print-SYNTH_CANONICALIZE_TCL | sed -n 's/^SYNTH_CANONICALIZE_TCL: *//p'); \
	$(call ORFS_VARIANT,$(1),$(2)) DONT_USE_CELLS="$(DONT_USE_SYNTH)" clean_synth && \
	$(call ORFS_VARIANT,$(1),$(2)) DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  SYNTH_CANONICALIZE_TCL=$(FLOW_DIR)/eco_keep.tcl ECO_FLOW_CANONICALIZE_TCL="$$canonicalize" \
	  ECO_KEEP_MODULES="$(ECO_KEEP_MODULES)" do-yosys-canonicalize do-yosys
endef

# ----------------------------------------------------------------------------
# Netlists for the patch planner
# ----------------------------------------------------------------------------

# Yosys writes each netlist as JSON, with the kit's cells as black boxes
ECO_WORK      = $(BUILD)/objects/asap7/hibiscus_oam/eco/patch
ECO_LIBERTY   = $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_JSON      = $(ECO_WORK)/eco.json $(ECO_WORK)/base_reference.json $(ECO_WORK)/eco_reference.json

define eco_json
	mkdir -p $(ECO_WORK)
	yosys -q -p "$(foreach library,$(ECO_LIBERTY),read_liberty -lib $(library);) \
	  read_verilog $(1); hierarchy -top hibiscus_oam; write_json $(2)"
endef

$(ECO_WORK)/eco.json: $(ECO_RESULTS)/1_2_yosys.v
	$(call eco_json,$<,$@)

$(ECO_WORK)/base_reference.json: $(BUILD)/results/asap7/hibiscus_oam/eco_base_ref/1_2_yosys.v
	$(call eco_json,$<,$@)

$(ECO_WORK)/eco_reference.json: $(BUILD)/results/asap7/hibiscus_oam/eco_ref/1_2_yosys.v
	$(call eco_json,$<,$@)

# ----------------------------------------------------------------------------
# ECO database, final reports and GDS
# ----------------------------------------------------------------------------

# Sessions of the flow's 'run' target: eco.tcl edits, places, clocks and
# stitches the base's 6_final.odb, sizes the new gates and buffers hold on
# the base's 6_final.spef, and proves the result. The route then runs in one
# of two ways, each writing 6_1_fill.odb with the base's SDC, which becomes
# 6_1_route.odb. ECO_ROUTE = full, the default, runs eco_full.tcl: a global
# route of the changed nets and a detailed route of the whole die from the
# guides, as the closing stage's full step, since the router does not see
# corner spacings against held wiring (eco_full.tcl). On close_09's fourth
# round it routed with no marker in 72 min on ECO_FULL_THREADS = 8, at a
# router peak of 39.2 GB (runs/eco_07.rst). ECO_ROUTE = incremental runs
# eco_route.tcl, which routes the changed nets in a scratch session where
# every other net is special, and in up to four more passes only the nets at
# the markers of the pass before and their neighbours, then eco_finish.tcl,
# which takes their wires back and fills; it fits about 11 GB, but leaves
# the corner spacings of held wiring to sign-off.
ECO_ROUTE        ?= full
ECO_FULL_THREADS ?= 8
ECO_CORES ?= 4
ECO_RUN    = $(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ECO_CORES) \
             ECO_BASE=$(BASE) ECO_WORK=$(ECO_WORK) RUN_SCRIPT=$(FLOW_DIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(1)) run

eco-layout: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_route.odb: $(BASE)/6_final.odb $(BASE)/6_final.spef $(BASE)/scan_chains.tsv $(ECO_JSON) $(FLOW_DIR)/eco_patch.py \
                              $(addprefix $(FLOW_DIR)/,eco.tcl eco_route.tcl eco_finish.tcl eco_full.tcl wire_patches.tcl grt_setup.tcl)
	rm -rf $(ECO_WORK)/proof $(ECO_WORK)/final_proof $(ECO_WORK)/placed.odb $(ECO_WORK)/route_in.def \
	  $(ECO_WORK)/route_out.def $(ECO_WORK)/route_pass*.def $(ECO_WORK)/routed_pass*.txt $(ECO_WORK)/route_drc*.rpt \
	  $(ECO_WORK)/route_full.rpt $(ECO_WORK)/estimate_*.spef $(ECO_WORK)/timing_*.spef $(ECO_RESULTS)/6_1_fill.odb $@
	$(call ECO_RUN,eco.tcl)
	test -s $(ECO_WORK)/route_in.def
ifeq ($(ECO_ROUTE),full)
	$(call ECO_RUN,eco_full.tcl) ECO_FULL_THREADS=$(ECO_FULL_THREADS)
else
	for pass in 1 2 3 4 5; do \
	  $(call ECO_RUN,eco_route.tcl) ECO_ROUTE_PASS=$$pass; \
	  test -s $(ECO_WORK)/route_out.def && break; \
	done
	test -s $(ECO_WORK)/route_out.def
	$(call ECO_RUN,eco_finish.tcl)
endif
	test -s $(ECO_RESULTS)/6_1_fill.odb
	mv $(ECO_RESULTS)/6_1_fill.odb $@

# ECO_CLOSE_ROUNDS rounds of the closing stage (close.tcl, as close.mk runs
# it) on the routed ECO database: extraction, repairs, a full route from the
# guides, the whole-die check and the finish step, each round on the one
# before's extraction. The eco.tcl repairs time the changed nets on the
# placement estimate, and a full route lays every net anew: on close_09's
# fourth round the routed ECO database read hold -9.3 ps at FF on one scan
# input and 21 pins over the slew limit at SS on one net that had taken two
# new loads (runs/eco_07.rst), so one round repairs them on the route's own
# extraction. The rounds leave the clock tree as it is (CLOSE_CLOCK_ROUNDS
# = 0), since the ECO keeps the base's tree ([frozen] of
# signoff/hibiscus_oam.eco.toml), and repair hold at the flow's margin.
# ECO_CLOSE_ROUNDS = 0 takes the routed database as it is. A round whose
# input already meets every bound of its repairs changes nothing, and ends
# the rounds with that database (close.tcl).
ECO_CLOSE_ROUNDS ?= 1
ECO_CLOSE_OUT     = 6_1_close
ECO_CLOSE_WORK    = $(BUILD)/objects/asap7/hibiscus_oam/eco/$(ECO_CLOSE_OUT)
ECO_CLOSE_RUN     = $(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ROUTE_CORES) \
                    CLOSE_OUT=$(ECO_CLOSE_OUT) CLOSE_CLOCK_ROUNDS=0 CLOSE_PASSES=1 \
                    CLOSE_COVER_PCT=$(CLOSE_COVER_PCT) CLOSE_ROUTE_ITERATIONS=$(CLOSE_ROUTE_ITERATIONS) \
                    CLOSE_NEIGHBOUR_PASS=$(CLOSE_NEIGHBOUR_PASS) CLOSE_ROUTE_THREADS=$(CLOSE_ROUTE_THREADS) \
                    CLOSE_CORNER_FEED=$(CLOSE_CORNER_FEED) CLOSE_CLOCK_SLEW_TREE=$(CLOSE_CLOCK_SLEW_TREE) \
                    CLOSE_FULL_THREADS=$(CLOSE_FULL_THREADS) CLOSE_NEIGHBOUR_UM=$(CLOSE_NEIGHBOUR_UM) \
                    CLOSE_NEIGHBOUR_SPAN_UM=$(CLOSE_NEIGHBOUR_SPAN_UM) RUN_SCRIPT=$(FLOW_DIR)/close.tcl

$(ECO_RESULTS)/$(ECO_CLOSE_OUT).odb: $(ECO_RESULTS)/6_1_route.odb $(CLOSE_INPUTS)
	rm -f $@
	cp $< $(ECO_RESULTS)/$(ECO_CLOSE_OUT)_input.odb
	for round in $$(seq 1 $(ECO_CLOSE_ROUNDS)); do \
	  input=$(ECO_RESULTS)/$(ECO_CLOSE_OUT)_input.odb; \
	  $(ECO_CLOSE_RUN) CLOSE_STEP=extract CLOSE_INPUT=$$input RUN_LOG_NAME_STEM=$(ECO_CLOSE_OUT)_round$${round}_extract run || exit 1; \
	  $(ECO_CLOSE_RUN) CLOSE_STEP=repair CLOSE_INPUT=$$input CLOSE_ROUND=$$round RUN_LOG_NAME_STEM=$(ECO_CLOSE_OUT)_round$${round}_repair run || exit 1; \
	  if [ -e $(ECO_CLOSE_WORK).met ]; then \
	    cp $(ECO_REPORTS)/$(ECO_CLOSE_OUT).rpt $(ECO_REPORTS)/$(ECO_CLOSE_OUT)_round$$round.rpt; \
	    break; \
	  fi; \
	  $(ECO_CLOSE_RUN) CLOSE_STEP=full RUN_LOG_NAME_STEM=$(ECO_CLOSE_OUT)_round$${round}_full run || exit 1; \
	  $(ECO_CLOSE_RUN) CLOSE_STEP=plan CLOSE_PASS=1 RUN_LOG_NAME_STEM=$(ECO_CLOSE_OUT)_round$${round}_plan1 run || exit 1; \
	  $(ECO_CLOSE_RUN) CLOSE_STEP=finish RUN_LOG_NAME_STEM=$(ECO_CLOSE_OUT)_round$${round}_finish run || exit 1; \
	  test -s $(ECO_REPORTS)/$(ECO_CLOSE_OUT).rpt || exit 1; \
	  cp $(ECO_REPORTS)/$(ECO_CLOSE_OUT).rpt $(ECO_REPORTS)/$(ECO_CLOSE_OUT)_round$$round.rpt; \
	  cp $(ECO_RESULTS)/$(ECO_CLOSE_OUT).odb $$input; \
	done
	cp $(ECO_RESULTS)/$(ECO_CLOSE_OUT)_input.odb $@

# The flow's final report step reads 6_1_fill.odb
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/$(ECO_CLOSE_OUT).odb
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ECO_CORES) do-6_final.sdc do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ECO_CORES) do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Cells added, moved or resized against the base, and the shift of every
# chain in the ECO netlist
eco-check: $(ECO_RESULTS)/6_final.odb
	cd $(ROOT) && BASE_ODB=$(BASE)/6_final.odb ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_LIMIT=$(ECO_CELL_LIMIT) \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/count_eco_cells.tcl 2>&1 | tee $(ECO_LOGS)/count_eco_cells.log
	grep -q '^ECO CELLS PASS' $(ECO_LOGS)/count_eco_cells.log
	cd $(ROOT) && tclsh scripts/check_scan_shift.tcl $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.tsv \
	  $(BUILD)/eco_scan_shift 2>&1 | tee $(ECO_LOGS)/check_scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(ECO_LOGS)/check_scan_shift.log
