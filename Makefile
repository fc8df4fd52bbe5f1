# ----------------------------------------------------------------------------
# Makefile    build, test and sign-off of hibiscus_oam
# ----------------------------------------------------------------------------

CONFIG   = signoff/hibiscus_oam.toml
SIGNOFF  = signoff run $(CONFIG)
CORES   ?= 8

export TMPDIR := /tmp

.PHONY: test lock function model-test xreset flow-ci early synth place route final gds signoff trace clean

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test: lock function model-test xreset flow-ci early

lock:
	signoff lock

function:
	$(SIGNOFF) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	python3 -m pytest -q model

xreset:
	scripts/check_reset_x.sh

flow-ci:
	$(MAKE) -C flow ci

early:
	$(SIGNOFF) -j $(CORES) --early build/flow/results/asap7/hibiscus_oam/base/3_3_place_gp.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(MAKE) -C flow synth

place:
	$(MAKE) -C flow place

route:
	$(MAKE) -C flow route

final:
	$(MAKE) -C flow final

gds:
	$(MAKE) -C flow gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check in both modes at all corners on the routed result, then the
# project's own checks on it, the clock tree on sign-off's parasitics of each
# corner, the slack of the loops and port interfaces at SS, and the hand-off
# views with their checks. Each runs even if an earlier one fails.
RESULTS    = build/flow/results/asap7/hibiscus_oam/base
OWN_CHECKS = check_vt_mix check_utilization check_clock_tree

signoff: gds
	status=0; \
	$(SIGNOFF) -j 6 --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  SPEF_DIR=build/signoff/full/parasitics \
	    openroad -no_init -exit -threads $(CORES) -db $(RESULTS)/6_final.odb scripts/$$check.tcl || status=1; \
	done; \
	tclsh scripts/check_scan_shift.tcl $(RESULTS)/6_final.v $(RESULTS)/scan_chains.tsv build/signoff/scan_shift || status=1; \
	DB=$(RESULTS)/6_final.odb SPEF=build/signoff/full/parasitics/SS.spef OUT=build/signoff/paths.txt \
	  openroad -no_init -exit -threads $(CORES) scripts/report_paths.tcl || status=1; \
	$(MAKE) -C flow views VARIANT=base || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bench trace of the first complete RTL revision
# ----------------------------------------------------------------------------

trace:
	scripts/record_trace.sh

clean:
	$(MAKE) -C flow clean

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

include eco/eco.mk
