FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tsu
export DESIGN_NICKNAME = tsu
export PLATFORM = asap7

# sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SDC ?= $(PROJECT_DIR)/constraints/flow.sdc
PLL_LEF ?= $(PROJECT_DIR)/views/clock_pll.lef
PLL_LIB ?= $(PROJECT_DIR)/views/clock_pll.lib

export SYNTH_HDL_FRONTEND = slang
# register arrays mapped word by word and state machines left in their RTL
# encoding, so that every flip-flop keeps the name of its RTL register
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# memories and the PLL
SRAM_NAMES = fakeram_256x64 fakeregfile_64x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(PLL_LEF)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(PLL_LIB)
export GDS_ALLOW_EMPTY = fake.*|clock_pll

# corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# LVT first, so that flops and clock buffers are LVT. Synthesis maps to LVT
# and RVT only (Makefile), and repair takes SLVT on critical paths, whose
# share scripts/check_vt.py holds to 35%.
export ASAP7_USE_VT ?= LVT RVT SLVT

# synthesis
# The stock adder map and the ABC inside synth are left out, since both lose
# more than 100 ps on wide compares at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export UTILIZATION_TARGET = 0.52
# core outline fixed at RTL freeze, from the synthesis of run placement-5
export CORE_OUTLINE_UM = 254.448 157.410
export OUTLINE_RATIO = 1.6
export CORE_MARGIN_UM = 2.16
export PORT_STRIP_UM = 15
export PLL_HALO_UM = 6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# FOOTPRINT_TCL places the pins, and KEEP_VARS keeps it visible at placement
# so that the flow does not place them again there.
export KEEP_VARS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# the project's own checks and reports replace the stock metrics, which cost
# about half a minute a stage
export SKIP_REPORT_METRICS = 1
# Cells spread to 0.08 above the lowest density: at 0.20 the dependency
# matrix packed densely enough that global routing needed ten extra rounds
# and the detailed router left thousands of end-of-line markers on M2 there
# (runs/route-2).
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# scan
# synchronizer flops stay out of the chains: the two-flop synchronizers and
# every flop of the three reset synchronizers
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = *sync* u_core_reset.* u_reg_reset.* u_ref_reset.*
# output buffer for a scan_out port that placement left without one
export SCAN_OUT_BUFFER = BUFx4f_ASAP7_75t_L

# clock tree
# SRAM clock pins are taken off before the tree and hung on it after, and the
# constraints are read again there with the built tree (CLOCK_TREE_SDC).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaf clusters of up to 30 registers within 30 um, and clock gates in fours
# within 30 um, where the builder's own choice hung leaves 70 to 100 um from
# their parents (runs/cts-2)
export CTS_CLUSTER_SIZE ?= 30
export CTS_CLUSTER_DIAMETER ?= 30
# The tree builder balances the clock gates' subtrees against the registers
# within each region. Its balancing crashed on a clock whose source is the PLL
# pin, so clock.tcl starts core_clk at the region roots for the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30
# Clock gates split into copies of at most this many registers each, and no
# wider than this half perimeter of their box in microns (0: no bound). With
# 24 and no bound, copies of 22 registers over 99 um gave 105.9 ps of clock
# pin slew at TT (route-6). 20 and 35 um read 55.0 ps on a global route of
# the tree (runs/cts-7, variant ctsF), but a closing run with them read
# -203.3 ps of setup after the global route's repair, against -134.5 ps
# without, so the bound stays off.
export CLOCK_GATE_FANOUT ?= 24
export CLOCK_GATE_SPAN_UM ?= 0
export CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_L
# Tree levels that a gate is hung above its leaf. A gate with its group
# takes about 100 ps at SS and a level 35 to 45 ps, but two levels hung the
# gates of the dependency matrix on their region's first buffer, 78 loads
# at 189 ps of slew, and made that region the latest at 385 ps.
export CLOCK_GATE_LEVELS ?= 1
# gates that may be raised onto one net (0: no limit; flow/clock.tcl)
export CLOCK_GATE_NET_GATES ?= 0
# core_clk regions and their spines from hubs beside the clock mux (flow/clock.tcl)
export CLOCK_REGION_UM ?= 42
export CLOCK_REGION_CELL ?= BUFx12f_ASAP7_75t_L
export CLOCK_HUB_CELL ?= BUFx24_ASAP7_75t_L
export CLOCK_HUB_FANOUT ?= 3
export CLOCK_TRUNK_CELL ?= BUFx24_ASAP7_75t_L
export CLOCK_SPINE_CELL ?= BUFx16f_ASAP7_75t_L
# Segments of up to 140 um give the east spines (300 to 335 um) two
# repeaters, where 100 um gave them three at 36 ps each.
export CLOCK_SPINE_STEP_UM ?= 140
# tree buffers left with more loads than this by the raised clock gates
export CLOCK_CROWDED_LOADS ?= 30
export CLOCK_CROWDED_CELL ?= BUFx24_ASAP7_75t_L
# layer whose resistance and capacitance the tree, its balancing and the
# clock check give clock wires before routing
export CLOCK_WIRE_LAYER ?= M7
# layers of the trunk, hub and spine nets (flow/route.tcl)
export CLOCK_UPPER_LAYERS ?= M6-M7
# delay cell for region and shift-mode balancing after the tree
export CLOCK_DELAY_CELL ?= BUFx2_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 15
# setup, hold or none, after the tree and at global route. Each repair is
# bounded in iterations: one took 9 to 15 s here, and unbounded setup repair
# gained 25 ps in 15 minutes after the tree (runs/route-2).
export REPAIR_TIMING ?= setup hold
export REPAIR_MAX_ITERATIONS ?= 40
# Share of failing endpoints whose total slack repair works on after the
# worst ones. The iteration bound holds for each endpoint, not for the
# repair: after the tree, 25% of 2,922 endpoints had not ended after 35
# minutes, and 5% of 2,779 after 20, each with the worst slack settled in
# the first 60 to 80 iterations.
export TNS_END_PERCENT ?= 0
# Hold buffers at most, as a share of the cells. After the tree the hold
# total stopped improving at 3,262 buffers (3.7%), and repair went on adding
# about 200 a minute without gain.
export HOLD_MAX_BUFFER_PERCENT ?= 4
# setup, hold or both at global route
export GRT_REPAIR_TIMING ?= setup
export SKIP_INCREMENTAL_REPAIR = $(if $(filter setup,$(REPAIR_TIMING)),0,1)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# The global router assigns layers with their resistance in view. Without it,
# the nets of route-8's worst paths were routed 1.6 times their half
# perimeter, up to 2.9 times on two-pin nets, and its global route read
# -310.5 ps before repair on the tree stage's -70.1 ps; with it the same
# database read -128.4 ps (runs/grt-9). -critical_nets_percentage 10 left
# the route unchanged, to the micron, and is not given.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# repair rounds on the routed database (flow/eco.tcl). One round: on route-4
# the first round's repair alone took 80 minutes before its detailed route.
export ECO_ROUNDS ?= 1
# rounds that route every net again; a later round routes only the nets
# that it changed, in at most ECO_CHANGED_ROUTE_PASSES passes (flow/eco.tcl).
# A second round has not yet run to its end on this block (runs/eco-10), so
# ECO_ROUNDS stays 1.
export ECO_FULL_REROUTE_ROUNDS ?= 1
export ECO_CHANGED_ROUTE_PASSES ?= 20
# routes of the changed nets tried again after a pin without access point
export ECO_ROUTE_RETRIES ?= 3
# hold repair passes in an ECO round. Neither 3,000 (route-5) nor 700
# (route-6) ended the repair: both ran about 8,800 iterations, and the hold
# total settled within the first 2,000.
export ECO_HOLD_MAX_PASSES ?= 150
# hold buffers on scan inputs left by repair, and their delay at FF with a
# light load. The ECO's detailed route of route-6 stalled near 500 markers
# with HB4xp67 and with BUFx2 alike; its likely cause, the kept wires of
# the nets that repair left alone, is gone (flow/eco.tcl).
export ECO_SCAN_HOLD_CELL ?= BUFx2_ASAP7_75t_R
export ECO_SCAN_HOLD_STEP_PS ?= 12
# clock gates whose registers see more than this slew at the slow corner on
# the extracted parasitics are resized to ECO_CLOCK_GATE_CELL by the ECO
# (about 1.4 times the TT slew on route-7, so 70 ps stands near 50 ps at TT
# against sign-off's 60)
export ECO_CLOCK_GATE_SLEW_PS ?= 70
export ECO_CLOCK_GATE_CELL ?= ICGx8DC_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

include $(FLOW_DIR)/steps.mk
