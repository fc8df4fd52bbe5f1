# ----------------------------------------------------------------------------
# config.mk    OpenROAD-flow-scripts settings for hibiscus_oam
# ----------------------------------------------------------------------------

# FLOW_DIR, ROOT and VERILOG_FILES come from flow/Makefile

export DESIGN_NAME     = hibiscus_oam
export DESIGN_NICKNAME = hibiscus_oam
export PLATFORM        = asap7

export SDC_FILE = $(ROOT)/constraints/hibiscus_oam.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Back end times the slow and the fast corner together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/synth.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, from the outline file that outline.tcl writes
-include $(OUTLINE_FILE)

# Macro keep-out, and the rows of each macro channel: 14 um at least, so
# that they get taps, and a whole number of sites
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.0 1.08
export CHANNEL_ROW_UM    = 14.58

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Region held at lower density for the frontier select (W0), found by the
# read pointers of the root and frontier queues that its pops advance
export ECO_REGION_PATTERN = *u_walker.u_roots.*read_pointer* *u_walker.u_frontier.*read_pointer*
export ECO_REGION_DENSITY = 0.35

# Enqueue bus register columns at the west and east edges
export ENQ_COLUMN_DENSITY = 0.55

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# Layer RC fitted to the sign-off extraction of route_02 (scripts/rc_fit.py),
# in place of the platform's setRC.tcl at every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# On route_02, the fitted estimates after global route read the worst setup
# path 32 ps better than the extraction, and slew within 11% at the 90th
# percentile. Repairs keep these margins (ps, and percent of the limits).
export SETUP_SLACK_MARGIN = 35
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement by its own flag: the flow's switch for it
# first removes every buffer, the scan enable tree among them
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GLOBAL_PLACEMENT_ARGS  = -timing_driven
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hooks rebuild the constraints once the tree exists and repair both
# corners there; the SDC path is passed by a name of its own, since the flow
# unsets SDC_FILE after placement.
export HIBISCUS_SDC           = $(ROOT)/constraints/hibiscus_oam.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Hold margin in ps at both corners; the SRAMs' own 50 ps hold is in their Liberty
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER above); M8 and
# M9 carry the power mesh. The flow repairs timing and antennas after it.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl

# Overflow left after twelve extra iterations goes on to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 12 -congestion_report_iter_step 4 -allow_congestion -verbose

# Repair after global route, on the routes' parasitics, at both corners
export SKIP_INCREMENTAL_REPAIR = 0

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's own default is 64 iterations. Its first took 26 minutes and
# 41 GB at 8 threads in route_01; the later ones rework only the regions
# with markers. Twenty bound the run's time; markers left after them stay
# in the database and show in the routing and drc checks.
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Closing
# ----------------------------------------------------------------------------

# Closing repairs on the routed database (close.mk, close.tcl). Registers on
# port paths more than CLOSE_PORT_SKEW_PS from their clock's mean arrival at
# the slow corner move to a leaf within CLOSE_PORT_SEARCH_UM, or get a
# CLOSE_SKEW_BUFFER on their clock pin; sign-off's bound is 62.5 ps, and the
# margin covers moved nets that are timed without wire until extraction: at
# 45 ps, signoff_09 found 5 registers at up to 67.5 ps after close_07.
export CLOSE_PORT_SKEW_PS   = 40
export CLOSE_PORT_SEARCH_UM = 40
export CLOSE_SKEW_BUFFER    = BUFx4_ASAP7_75t_L

# Clock pins of registers and macros over CLOSE_CLOCK_SLEW_PS at the slow
# corner get a CLOSE_CLOCK_SLEW_BUFFER on their leaf net; sign-off's bound
# is 60 ps at the typical corner, where route_05 read 7% less than at SS.
export CLOSE_CLOCK_SLEW_PS     = 52
export CLOSE_CLOCK_SLEW_BUFFER = BUFx8_ASAP7_75t_L

# Trunk nets of the tree whose buffer inputs exceed CLOSE_CLOCK_SLEW_PS at
# the slow corner get their driver upsized in place along this list, up to
# CLOSE_TRUNK_STEPS times (close.tcl). On route_05 three steps upsized 25
# drivers 41 times and left 9 BUFx24 drivers at up to 105 ps, where their
# wires set the slew; the port registers' worst offset fell from 77.9 to
# 71.1 ps, and the hold repair that followed was the same as without them
# (runs/close_08.rst)
export CLOSE_TRUNK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOSE_TRUNK_STEPS   = 3

# Trunk nets of the tree (every load a tree buffer, inverter or gate) with a
# load over CLOSE_CLOCK_SLEW_PS at the slow corner get one
# CLOSE_TRUNK_REPEATER halfway to each group of loads, the groups no wider
# than CLOSE_TRUNK_GROUP_UM of half perimeter, ahead of the upsizing
# (trunk_repeat.tcl). close_09's fourth round left 14 pins over 60 ps at TT
# on six such nets whose loads stand 23 to 90 um from their drivers, where
# upsizing had left BUFx24 drivers (runs/close_09.rst)
export CLOSE_TRUNK_REPEATER = BUFx16f_ASAP7_75t_L
export CLOSE_TRUNK_GROUP_UM = 30

# Margins of the closing repairs in ps, above the flow's: the stage routes
# every net again (CLOSE_ROUTE = full), and changed nets are timed without
# wire until the extraction after it; close_07's first round repaired hold
# at 10 ps and read -14.6 ps at FF after its route, on input port paths
# whose capture registers the port balance had moved. On route_05, 364
# endpoints lie under 10 ps after the repairs before hold, and 2,772 under
# 15 ps (about 3,000 hold buffers)
export CLOSE_SETUP_MARGIN_PS = 10
export CLOSE_HOLD_MARGIN_PS  = 15

# Rounds that change the clock tree (trunk repeaters, trunk upsizing, port
# balance, leaf splits); later rounds repair data paths only, hold at
# HOLD_SLACK_MARGIN. close_08's first round left the port skew at 60.9 ps in
# signoff_10, and its route moved hold by as much as 44.7 ps behind the
# trunk nets it laid anew. The trunk repeaters' nets are timed without wire
# in the round that makes them, so the second round, on the extraction of
# the first one's route, changes the tree again where it still fails
# (close_08 and close_09 ran with 1 and no repeaters)
export CLOSE_CLOCK_ROUNDS = 2

# Data nets with a load over (100 - SLEW_MARGIN) percent of the slew limit
# in the round's extraction are buffered before repair_design, so that no
# net spans more than CLOSE_SLEW_SPAN_UM of half perimeter, in at most
# CLOSE_SLEW_DEPTH levels, with buffers by their loads: up to 4, up to 12,
# more (slew_split.tcl). The bound is from close_08's second round, whose
# extraction read 306.8 ps on a BUFx5 with 42 loads at 58 um and 279.8 ps on
# a BUFx6f with 32 at 45 um, and no more than 106.4 ps on any BUFx8 net of
# 30 to 40 um
export CLOSE_SLEW_SPAN_UM = 40
export CLOSE_SLEW_DEPTH   = 8
export CLOSE_SLEW_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
