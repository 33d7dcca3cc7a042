export MUSSEL_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export MUSSEL_BUILD ?= $(MUSSEL_HOME)/build

export PLATFORM = asap7
export DESIGN_NAME = mussel_top
export DESIGN_NICKNAME = mussel_top

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MUSSEL_BUILD)/mussel_top/synth/synth.v
export SDC_FILE = $(MUSSEL_HOME)/flow/mussel_top/flow.sdc

# libraries, with the routed partition's views
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_VIEWS = $(MUSSEL_BUILD)/mussel_core/views
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/mussel_core_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/mussel_core_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/mussel_core_typical.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PARTITION_VIEWS)/mussel_core.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan: 4,994 sites by 1,199 rows, 1.2:1 tall, which leaves a band of
# about 31 um east of the partitions for the output units and the SRAMs
export DIE_AREA = 0 0 269.676 323.73
export CORE_AREA = 0.108 0.27 269.568 323.46
export WEST_BAND = 15.0
export CHANNEL_WIDTH = 12.0
export FENCE_DENSITY = 0.35
export MACRO_PLACEMENT_TCL = $(MUSSEL_HOME)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(MUSSEL_HOME)/flow/scripts/top_pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export POST_FLOORPLAN_TCL = $(MUSSEL_HOME)/flow/scripts/scan_swap.tcl
# spare groups close enough that a fix with x1 legs to a spare and back costs
# at most 100 ps at SS (doc/plan.rst, Spare cells); the groups that takes
export SPARE_DISTANCE = 30
# spare groups of 14 cells; with a spare flop in each of the 49 groups the
# tree builder doubled the top's clock buffers (250 to 552), which crowded the
# east band until detailed routing failed
export SPARE_CELLS = TIELOx1 1 TIEHIx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 \
  XOR2x1 1 BUFx2 1
export SPARE_GROUPS = 48
# the tree's root and the partitions' clock buffers take the crossing's free
# sites; a group there moved the root 150 um north
export SPARE_KEEPOUT = 12

# power grid
export PDN_TCL = $(MUSSEL_HOME)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(MUSSEL_HOME)/flow/scripts/top_supply_pins.tcl
export M5_STRAP_WIDTH = 0.216
export M5_STRAP_PITCH = 5.4
export LANDING_PITCH = 10.0
export LANDING_HEIGHT = 1.6
export M8_WIDTH = 2.0
export M9_WIDTH = 1.44
export M9_PITCH = 5.0
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MUSSEL_HOME)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk {32 33 34 35 36 37 38} hclk {39}

# clock trees, then repair against the port budgets that the trees set
export MUSSEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(MUSSEL_HOME)/flow/scripts/clock_tree_pre.tcl
export CLOCK_ENTRY_CELL = BUFx12f_ASAP7_75t_L
# The trunk runs about 160 um down the channel on M7. At the least width it was
# extracted at 13.5 ohm/um and 0.11 fF/um (RC 39 ps, 21.5 ps of wire delay at
# SS), and at 0.16 um, the first wide width that M7 allows, at 3.6 ohm/um and
# 0.19 fF/um (RC 18 ps, 10 ps). The next width, 0.288 um, gave the same RC for
# 40% more load on the entry buffer. The spacing of two M7 pitches keeps its
# neighbours' coupling off the clock.
export CLOCK_TRUNK_LAYER = M7
# the layer of the trunk's jogs where the tree's root does not stand under the
# pin (flow/scripts/top_clock_entry.tcl)
export CLOCK_TRUNK_JOG_LAYER = M6
export CLOCK_TRUNK_WIDTH = 0.16
export CLOCK_TRUNK_SPACING = 0.128
export POST_CTS_TCL = $(MUSSEL_HOME)/flow/scripts/top_clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MAX_WIRE_LENGTH = 100
# Hold is repaired after the tree on placement estimates and again in the
# ECO stage. On two routed builds of the top, 1% of the endpoints within
# 30 ps of hold by the placement estimates lost more than 3.6 and 7.2 ps by
# sign-off's extraction, the worst 18 ps (runs/11); the ECO repairs those on
# the extracted wires.
export HOLD_SLACK_MARGIN = 7
# The ECO's extraction and sign-off's read the top's clock 6 ps apart on
# average, and pass-through inputs up to 4.5 ps apart at 1% of the endpoints
# within 15 ps of hold, 9.9 ps at the worst (runs/11); the ECO keeps 10 ps.
export ECO_HOLD_MARGIN = 10
# Sign-off read a pass-through input 6% slower than the flow's last repair.
export SLEW_MARGIN = 10
# At the far end of a 150 um pass-through wire sign-off read the slew 22%
# slower than the ECO's timing on the same extraction (333 against 273 ps at
# SS, row 23), so the ECO repairs slew with a wider margin.
export ECO_SLEW_MARGIN = 25

# the metal-only ECO's highest routing layer; sign-off's [frozen] table
# holds every layer above it
export METAL_ECO_TOP_LAYER = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(MUSSEL_HOME)/flow/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MUSSEL_HOME)/flow/scripts/global_route_post.tcl

# final database and GDS, with the partition's own layout; the SRAMs have none
export PRE_FINAL_REPORT_TCL = $(MUSSEL_HOME)/flow/scripts/top_final_rc.tcl
export ADDITIONAL_GDS = $(MUSSEL_BUILD)/mussel_core/final/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_.*|ram_1r1w_.*
