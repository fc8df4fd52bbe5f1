# ----------------------------------------------------------------------------
# close.mk    closing repairs on the routed database, ahead of the final step
# ----------------------------------------------------------------------------

# Included by flow/Makefile after its own settings. Run from anywhere:
#   make -C flow close         repairs on 5_route.odb, routed again: 5_4_close.*
# The final step (make -C flow final) reads 5_4_close.odb as its filled
# database, so the final database, its extraction, reports and GDS are the
# closed ones. close.tcl runs once for each step (extract, repair, route,
# finish); the steps hand over their database in the objects folder. The
# extraction has a session of its own, since it drops the router's patches
# from every wire of the session's database (see close.tcl).
#
# CLOSE_ROUTE = full, the default, takes every signal wire off after the
# repairs and routes the whole die again along the guides, at the flow's
# route memory (35.9 GB at 6 threads on route_05), then leaves what markers
# remain to window passes. The router's checks miss corner spacings against
# wiring that it reads from the database (runs/close_07.rst), so every
# window pass of close_07 made new ones beside the nets it routed, while
# route_05, routed from scratch, left no marker.
#
# CLOSE_ROUTE = windows routes the cleared nets in windows whose guides
# cover at most CLOSE_COVER_PCT of the die, one router session each, with
# every other wire held as special wiring: the router's memory follows the
# area that a window's nets cover, about 0.5 GB for each percent of the die
# (runs/close_03.rst). CLOSE_ROUTE = die routes them in one router session
# over the whole die with every other wire as the router found it; on
# route_05 that session grew to 43.7 GB by a fifth of its first pass and was
# stopped by the kernel (runs/close_05.rst), so it serves only a machine with
# well over 47 GB.

CLOSE_OUT  = 5_4_close
CLOSE_WORK = $(BUILD)/objects/asap7/hibiscus_oam/base/$(CLOSE_OUT)

CLOSE_ROUTE            ?= full
# The full route's router peaked at 33.1 GB on 6 threads in close_08
CLOSE_FULL_THREADS     ?= 8
CLOSE_COVER_PCT        ?= 40
# Iterations 0 to 4 of the router in each window. Its guide-tiles iteration
# (the third or fourth) ran on one thread for 7 minutes in one window of
# close_07's first round and more than 13 in another, and stopped with an
# error of its own in a third (vector<bool>::_M_fill_insert), but it clears
# most violations: close_07's second round, at iterations 0 to 2, left 18 to
# 341 in each window, against 0 to 62 at 0 to 4 in its first.
CLOSE_ROUTE_ITERATIONS ?= 4
# Passes of a round at most, each ending in the plan step's whole-die check;
# a round ends early once a plan names no net. close_07 ran two in each
# round and left shorts on 149 pairs of nets that no later pass took up;
# close_06 needed six to leave no router marker. With the full route, one:
# the check then finds as many markers between two nets as on route_05's
# database (274 against 269 in close_08), which passed sign-off's routing
# check, while a window pass adds corner spacings that are real
CLOSE_PASSES           ?= 1
# CLOSE_CORNER_FEED = 1 routes both nets of each corner spacing that the
# check finds again in the next pass, around an obstruction over its gap;
# in close_07 that cleared the old pairs and made as many new ones (close.tcl)
CLOSE_CORNER_FEED      ?= 0
CLOSE_ROUNDS           ?= 4
# Router threads of a window session; the other steps run at ROUTE_CORES
CLOSE_ROUTE_THREADS    ?= 12

# CLOSE_CLOCK_SLEW_TREE = 1 repairs the clock slew at the tree's own buffer
# inputs as well as at register and macro clock pins (close.tcl)
CLOSE_CLOCK_SLEW_TREE   ?= 0

# From pass CLOSE_NEIGHBOUR_PASS on, nets whose wires come within
# CLOSE_NEIGHBOUR_UM of a marker of the pass before, with their pins within
# CLOSE_NEIGHBOUR_SPAN_UM of it, are routed again with the nets it names
CLOSE_NEIGHBOUR_PASS    ?= 4
CLOSE_NEIGHBOUR_UM      ?= 1
CLOSE_NEIGHBOUR_SPAN_UM ?= 15

CLOSE_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(ROUTE_CORES) \
            CLOSE_OUT=$(CLOSE_OUT) \
            CLOSE_COVER_PCT=$(CLOSE_COVER_PCT) CLOSE_ROUTE_ITERATIONS=$(CLOSE_ROUTE_ITERATIONS) \
            CLOSE_PASSES=$(CLOSE_PASSES) CLOSE_NEIGHBOUR_PASS=$(CLOSE_NEIGHBOUR_PASS) \
            CLOSE_ROUTE_THREADS=$(CLOSE_ROUTE_THREADS) CLOSE_CORNER_FEED=$(CLOSE_CORNER_FEED) \
            CLOSE_CLOCK_SLEW_TREE=$(CLOSE_CLOCK_SLEW_TREE) CLOSE_FULL_THREADS=$(CLOSE_FULL_THREADS) \
            CLOSE_NEIGHBOUR_UM=$(CLOSE_NEIGHBOUR_UM) CLOSE_NEIGHBOUR_SPAN_UM=$(CLOSE_NEIGHBOUR_SPAN_UM) \
            RUN_SCRIPT=$(FLOW_DIR)/close.tcl

.PHONY: close

close: $(RESULTS)/$(CLOSE_OUT).odb

# The route of one round: in windows, CLOSE_PASSES routing passes at most,
# each plan step naming the nets that the pass's markers left and those that
# the router's check over the whole die finds (close.tcl); the passes end
# early once a plan names no net
CLOSE_WINDOW_PASSES = for pass in $$(seq $(1) $(CLOSE_PASSES)); do \
	  windows=$$(cat $(CLOSE_WORK).windows.count); \
	  if [ "$$windows" -eq 0 ]; then break; fi; \
	  for window in $$(seq 0 $$(($$windows - 1))); do \
	    $(CLOSE_RUN) CLOSE_STEP=window CLOSE_WINDOW=$$window \
	      RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_pass$${pass}_window$$window run || exit 1; \
	  done; \
	  $(CLOSE_RUN) CLOSE_STEP=plan CLOSE_PASS=$$pass RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_plan$$pass run || exit 1; \
	done;

ifeq ($(CLOSE_ROUTE),die)
CLOSE_ROUTE_STEPS = $(CLOSE_RUN) CLOSE_STEP=die RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_route run || exit 1;
else ifeq ($(CLOSE_ROUTE),full)
# Pass 1 is the full route and its plan step's whole-die check; passes 2 on
# route in windows what markers it leaves
CLOSE_ROUTE_STEPS = $(CLOSE_RUN) CLOSE_STEP=full RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_full run || exit 1; \
	$(CLOSE_RUN) CLOSE_STEP=plan CLOSE_PASS=1 RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_plan1 run || exit 1; \
	$(call CLOSE_WINDOW_PASSES,2)
else
CLOSE_ROUTE_STEPS = $(call CLOSE_WINDOW_PASSES,1)
endif

# CLOSE_ROUNDS rounds, up to four: the repairs of a round time the nets that
# they change without wire, so a further round repairs again on their
# extraction (in the single round of close_05, 30 test enable pins behind one
# new buffer were over the slew limit after routing, when the repair session
# had no wire resistance). close_08's first round read hold -29.7 ps at FF on
# 324 endpoints after its full route, behind trunk buffers that it had
# upsized and whose nets the route laid anew, and its second round left 19
# pins over the slew limit on two nets that repair_design had buffered
# without wire (signoff_11), so the third ran first with the nets near the
# limit split by their pins' places (slew_split.tcl). Its full route left
# one hold miss at FF (-21.4 ps, a scan input behind a gated clock's long
# nets, which each full route lays anew), so four rounds are the default.
# Each round is a target of its own with its database and report, and depends
# on the close stamp, which leaves CLOSE_ROUNDS out: a further round starts
# from the rounds before it. A round takes about 1 h 40 min with the full
# route on 8 threads.
# A round after CLOSE_CLOCK_ROUNDS whose input's extraction already meets
# every bound of its repairs changes nothing: its repair step writes the
# round's report and CLOSE_WORK.met, and the round's database is its input's
# (close.tcl), in a few minutes.
CLOSE_ROUND = round=$(ROUND); input=$(ROUND_INPUT); \
	rm -f $@ $(REPORTS)/$(CLOSE_OUT)_round$(ROUND).rpt; \
	$(CLOSE_RUN) CLOSE_STEP=extract CLOSE_INPUT=$$input RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_extract run || exit 1; \
	$(CLOSE_RUN) CLOSE_STEP=repair CLOSE_INPUT=$$input CLOSE_ROUND=$$round RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_repair run || exit 1; \
	if [ -e $(CLOSE_WORK).met ]; then \
	  cp $$input $(RESULTS)/$(CLOSE_OUT).odb; \
	else \
	  $(CLOSE_ROUTE_STEPS) \
	  $(CLOSE_RUN) CLOSE_STEP=finish RUN_LOG_NAME_STEM=$(CLOSE_OUT)_round$${round}_finish run || exit 1; \
	fi; \
	test -s $(REPORTS)/$(CLOSE_OUT).rpt || exit 1; \
	cp $(RESULTS)/$(CLOSE_OUT).odb $@; \
	cp $(REPORTS)/$(CLOSE_OUT).rpt $(REPORTS)/$(CLOSE_OUT)_round$(ROUND).rpt

$(RESULTS)/$(CLOSE_OUT)_round1.odb: ROUND = 1
$(RESULTS)/$(CLOSE_OUT)_round1.odb: ROUND_INPUT = $(RESULTS)/5_route.odb
$(RESULTS)/$(CLOSE_OUT)_round1.odb: $(STAMPS)/close $(RESULTS)/5_route.odb
	$(CLOSE_ROUND)

$(RESULTS)/$(CLOSE_OUT)_round2.odb: ROUND = 2
$(RESULTS)/$(CLOSE_OUT)_round2.odb: ROUND_INPUT = $(RESULTS)/$(CLOSE_OUT)_round1.odb
$(RESULTS)/$(CLOSE_OUT)_round2.odb: $(STAMPS)/close $(RESULTS)/$(CLOSE_OUT)_round1.odb
	$(CLOSE_ROUND)

$(RESULTS)/$(CLOSE_OUT)_round3.odb: ROUND = 3
$(RESULTS)/$(CLOSE_OUT)_round3.odb: ROUND_INPUT = $(RESULTS)/$(CLOSE_OUT)_round2.odb
$(RESULTS)/$(CLOSE_OUT)_round3.odb: $(STAMPS)/close $(RESULTS)/$(CLOSE_OUT)_round2.odb
	$(CLOSE_ROUND)

$(RESULTS)/$(CLOSE_OUT)_round4.odb: ROUND = 4
$(RESULTS)/$(CLOSE_OUT)_round4.odb: ROUND_INPUT = $(RESULTS)/$(CLOSE_OUT)_round3.odb
$(RESULTS)/$(CLOSE_OUT)_round4.odb: $(STAMPS)/close $(RESULTS)/$(CLOSE_OUT)_round3.odb
	$(CLOSE_ROUND)

# The last round's database and report are the stage's
$(RESULTS)/$(CLOSE_OUT).odb: $(STAMPS)/close_rounds $(RESULTS)/$(CLOSE_OUT)_round$(CLOSE_ROUNDS).odb
	cp $(RESULTS)/$(CLOSE_OUT)_round$(CLOSE_ROUNDS).odb $@
	cp $(REPORTS)/$(CLOSE_OUT)_round$(CLOSE_ROUNDS).rpt $(REPORTS)/$(CLOSE_OUT).rpt
