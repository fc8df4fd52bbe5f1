# ----------------------------------------------------------------------------
# eco.mk    patched copy and bench runs of the ECO revision
# ----------------------------------------------------------------------------

# The patches are unified diffs against the repository root, applied to a copy
# of it with patch -p1. rtl/ and tb/ themselves stay as they are.

ROOT      ?= $(CURDIR)
ECO_BUILD ?= $(ROOT)/build/eco
ECO_SRC   ?= $(ECO_BUILD)/src
ECO_BASE  ?= $(ECO_BUILD)/base_src
ECO_JOBS  ?= 4

ECO_RTL_PATCH = $(ROOT)/eco/rtl.patch
ECO_TB_PATCH  = $(ROOT)/eco/tb.patch
ECO_INPUTS    = $(ROOT)/design.json $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v $(ROOT)/tests/cases/*)

ECO_RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_TB_FILES  := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_PLUSARGS  := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Every run of the base bench, the ECO cases, and the runs whose outcome differs by revision
ECO_CASES     = eco_order eco_rebuild_race eco_overflow eco_enable eco_lock_unlock
ECO_RUNS      = $(patsubst +test=%,%,$(ECO_PLUSARGS)) $(ECO_CASES)
ECO_CROSSED   = walks roots $(ECO_CASES)

KIT_VERILOG   = $(FLOW_HOME)/platforms/asap7/verilog
KIT_LIB       = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco eco-src eco-lint eco-xreset eco-bench eco-bench-base eco-bench-crossed eco-trace eco-cells eco-clean

eco: eco-lint eco-xreset eco-bench eco-bench-base eco-trace

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Copy of the sources that the bench and the reset check read, with patches
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/scripts
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/tests $(ROOT)/design.json $(1)/
	cp $(ROOT)/scripts/check_reset_x.sh $(1)/scripts/
	for patch_file in $(2); do patch -p1 --batch --fuzz=0 -d $(1) -i $$patch_file || exit 1; done
	touch $(1)/.patched
endef

# ECO revision: both patches
$(ECO_SRC)/.patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_INPUTS)
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_TB_PATCH))

# Base revision under the patched bench: rtl/ as frozen
$(ECO_BASE)/.patched: $(ECO_TB_PATCH) $(ECO_INPUTS)
	$(call eco_copy,$(ECO_BASE),$(ECO_TB_PATCH))

eco-src: $(ECO_SRC)/.patched $(ECO_BASE)/.patched $(ECO_BUILD)/design.json

# Design file of the ECO revision for sign-off (-D variant=eco): the patched
# RTL and bench of the copy, every bench run with +eco
$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched
	cd $(ROOT) && python3 -c 'import json, os, sys; \
	  design = json.load(open("design.json")); \
	  source = os.path.relpath("$(ECO_SRC)", "$(ROOT)"); \
	  source = "$(ECO_SRC)" if source.startswith("..") else source; \
	  design["files"] = [os.path.join(source, name) for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [os.path.join(source, name) for name in bench["files"]]; \
	  bench["plusargs"] = [run + " +eco" for run in bench["plusargs"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# Kit memories with the write corrected: the kit model ORs new data into the word
$(ECO_BUILD)/models/.done:
	mkdir -p $(ECO_BUILD)/models
	for memory in fakeram_256x128 fakeram_256x64; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    $(KIT_VERILOG)/$$memory.v > $(ECO_BUILD)/models/$$memory.v || exit 1; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(ECO_BUILD)/models/$$memory.v || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Verilator build as the project's bench: source copy, object folder, added bench files
define eco_verilate
	rm -rf $(2)
	cd $(1) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module hibiscus_oam_tb -Mdir $(2) -j $(ECO_JOBS) --threads 1 \
	  $(ECO_BUILD)/models/fakeram_256x128.v $(ECO_BUILD)/models/fakeram_256x64.v tb/models/icg_model.v \
	  $(ECO_RTL_FILES) $(ECO_TB_FILES) $(3) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# The ECO build adds the flag check in every cycle, both builds the cover of a
# root in its rebuild's start cycle
$(ECO_BUILD)/bench_eco/Vhibiscus_oam_tb: $(ECO_SRC)/.patched $(ECO_BUILD)/models/.done
	$(call eco_verilate,$(ECO_SRC),$(ECO_BUILD)/bench_eco,tb/oam_eco_cover.sv tb/oam_eco_flag_check.sv)

$(ECO_BUILD)/bench_base/Vhibiscus_oam_tb: $(ECO_BASE)/.patched $(ECO_BUILD)/models/.done
	$(call eco_verilate,$(ECO_BASE),$(ECO_BUILD)/bench_base,tb/oam_eco_cover.sv)

# Runs: bench, source copy, log folder, revision plusarg, tests. A run passes
# when its last line before the simulator's report is BENCH PASS and it printed
# no error; eco_rebuild_race must also cover a root of each type in its
# rebuild's start cycle.
define eco_run
	rm -rf $(3)
	mkdir -p $(3)
	cd $(2) && printf '%s\n' $(5) | \
	  xargs -P $(ECO_JOBS) -I{} sh -c '$(1) +test={} $(4) +period_ns=1.25 > $(3)/{}.log 2>&1; true'
	@passed=0; failed=0; \
	for test in $(5); do \
	  log=$(3)/$$test.log; \
	  result=pass; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then result=FAIL; fi; \
	  if grep -q -e '^BENCH FAIL' -e '^ERROR' -e '%Error' $$log; then result=FAIL; fi; \
	  if [ $$test = eco_rebuild_race ]; then \
	    missing=""; \
	    for kind in AIS LCK; do \
	      grep -q "^COVER root_at_rebuild_start $$kind" $$log || missing="$$missing $$kind"; \
	    done; \
	    if [ -n "$$missing" ]; then result="FAIL (no cover of a root at its rebuild start:$$missing)"; fi; \
	  fi; \
	  echo "$$test: $$result"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(notdir $(3)): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# ECO RTL, ECO expectations
eco-bench: $(ECO_BUILD)/bench_eco/Vhibiscus_oam_tb
	$(call eco_run,$<,$(ECO_SRC),$(ECO_BUILD)/runs_eco,+eco,$(ECO_RUNS))

# Frozen RTL, base expectations
eco-bench-base: $(ECO_BUILD)/bench_base/Vhibiscus_oam_tb
	$(call eco_run,$<,$(ECO_BASE),$(ECO_BUILD)/runs_base,,$(ECO_RUNS))

# Frozen RTL, ECO expectations: fails by design, each of these runs must fail
eco-bench-crossed: $(ECO_BUILD)/bench_base/Vhibiscus_oam_tb
	$(call eco_run,$<,$(ECO_BASE),$(ECO_BUILD)/runs_crossed,+eco,$(ECO_CROSSED))

# The ECO RTL records the same workload trace as the committed one
eco-trace: $(ECO_BUILD)/bench_eco/Vhibiscus_oam_tb
	mkdir -p $(ECO_BUILD)
	cd $(ECO_SRC) && $< +test=workload +record +eco +period_ns=1.25 > $(ECO_BUILD)/trace_eco.log 2>&1 || true
	grep -v '^- ' $(ECO_BUILD)/trace_eco.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep '^TRACE ' $(ECO_BUILD)/trace_eco.log | cut -d' ' -f2 > $(ECO_BUILD)/trace_eco.hex
	grep -v '^//' $(ROOT)/tests/cases/workload_trace.hex > $(ECO_BUILD)/trace_recorded.hex
	cmp $(ECO_BUILD)/trace_eco.hex $(ECO_BUILD)/trace_recorded.hex
	@echo "eco-trace: $$(wc -l < $(ECO_BUILD)/trace_eco.hex) events equal to tests/cases/workload_trace.hex"

# ----------------------------------------------------------------------------
# Lint, four-state reset, cell count
# ----------------------------------------------------------------------------

# Verilator lint of both revisions; the patched RTL may add no warning
eco-lint: $(ECO_SRC)/.patched
	mkdir -p $(ECO_BUILD)
	for tree in base:$(ROOT) eco:$(ECO_SRC); do \
	  cd $${tree#*:} && verilator --lint-only -Wall -Wno-fatal --top-module hibiscus_oam \
	    $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v tb/models/icg_model.v $(ECO_RTL_FILES) \
	    > $(ECO_BUILD)/lint_$${tree%%:*}.log 2>&1; \
	  grep -q '^%Error' $(ECO_BUILD)/lint_$${tree%%:*}.log && { cat $(ECO_BUILD)/lint_$${tree%%:*}.log; exit 1; }; \
	  grep '^%Warning' $(ECO_BUILD)/lint_$${tree%%:*}.log | grep ' rtl/' | sed 's/:[0-9]*:[0-9]*:/:/' \
	    > $(ECO_BUILD)/lint_$${tree%%:*}.txt; \
	done; true
	@echo "eco-lint: $$(wc -l < $(ECO_BUILD)/lint_base.txt) warnings in rtl/ of the base, $$(wc -l < $(ECO_BUILD)/lint_eco.txt) of the ECO"
	@if grep -vxF -f $(ECO_BUILD)/lint_base.txt $(ECO_BUILD)/lint_eco.txt; then echo "eco-lint: new warnings above"; exit 1; fi

# Four-state reset simulation (Icarus) of the patched copy, as make xreset
eco-xreset: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && scripts/check_reset_x.sh

# Cells and flops of the walker, flattened, and of its root queues, in both
# revisions: a plain Yosys mapping to the kit's RVT cells at SS, every
# register kept as the project's synthesis keeps it
ECO_LIBS = SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120
ECO_SEQ  = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_ABC  = $(foreach lib,$(ECO_LIBS),-liberty $(ECO_BUILD)/lib/$(lib).lib)
ECO_SKIP = -dont_use *x1p* -dont_use *xp* -dont_use ICG* -dont_use SDF*
ECO_WALK = oam_clock_gate.sv oam_frontier.sv oam_walk_roots.sv oam_walk_expand.sv oam_visited.sv oam_walker.sv

$(ECO_BUILD)/lib/.done:
	mkdir -p $(ECO_BUILD)/lib
	for lib in $(ECO_LIBS); do zcat $(KIT_LIB)/asap7sc7p5t_$$lib.lib.gz > $(ECO_BUILD)/lib/$$lib.lib || exit 1; done
	touch $@

eco-cells: $(ECO_SRC)/.patched $(ECO_BUILD)/lib/.done
	for revision in base:$(ROOT) eco:$(ECO_SRC); do \
	  for top in oam_walk_roots oam_walker; do \
	    yosys -q -l $(ECO_BUILD)/cells_$${revision%%:*}_$$top.log -p " \
	      read_liberty -lib $(ECO_SEQ); \
	      read_slang --top $$top $(addprefix $${revision#*:}/rtl/,$(ECO_WALK)); \
	      hierarchy -top $$top; proc; setattr -set keep 1 t:\$$*dff*; synth -top $$top -flatten; \
	      dfflegalize -cell \$$_DFF_P_ x; dfflibmap -liberty $(ECO_SEQ) $(ECO_SKIP); \
	      abc $(ECO_ABC) $(ECO_SKIP); opt_clean; \
	      tee -o $(ECO_BUILD)/cells_$${revision%%:*}_$$top.stat stat $(ECO_ABC) -liberty $(ECO_SEQ)" || exit 1; \
	  done; \
	done
	@for top in oam_walk_roots oam_walker; do \
	  for revision in base eco; do \
	    stat=$(ECO_BUILD)/cells_$${revision}_$$top.stat; \
	    cells=$$(awk '$$3 == "cells" { print $$1 }' $$stat); \
	    flops=$$(awk '$$3 ~ /^DFF/ { sum += $$1 } END { print sum + 0 }' $$stat); \
	    echo "$$top $$revision: $$cells cells, $$flops flops"; \
	  done; \
	done

eco-clean:
	rm -rf $(ECO_BUILD)
