export MUSSEL_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export MUSSEL_BUILD ?= $(MUSSEL_HOME)/build

export PLATFORM = asap7
export DESIGN_NAME = mussel_core
export DESIGN_NICKNAME = mussel_core

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MUSSEL_BUILD)/mussel_core/synth/synth.v
export SDC_FILE = $(MUSSEL_HOME)/flow/mussel_core/flow.sdc

# libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list after the design's
# configuration, so only an override keeps the addition.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(MUSSEL_HOME)/macros/ram_1r1w_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(MUSSEL_HOME)/macros/ram_1r1w_128x64.lib

# floorplan: 245 steps of 0.432 um (a multiple of both the site and the M5
# pitch) by 549 rows, so that the partition centres at the top stand exactly
# 16 landing pitches apart across an 11.77 um channel
export DIE_AREA = 0 0 105.84 148.23
export CORE_AREA = 0.108 0.27 105.732 147.96
export MACRO_PLACEMENT_TCL = $(MUSSEL_HOME)/flow/scripts/core_macros.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(MUSSEL_HOME)/flow/scripts/core_pins.tcl
export POST_FLOORPLAN_TCL = $(MUSSEL_HOME)/flow/scripts/scan_swap.tcl
# spare groups close enough that a fix with x1 legs to a spare and back costs
# at most 100 ps at SS (doc/plan.rst, Spare cells); the groups that takes
export SPARE_DISTANCE = 30
# spare groups of 15 cells, the tie cells first
export SPARE_CELLS = TIELOx1 1 TIEHIx1 1 INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 \
  XOR2x1 1 BUFx2 1 SDFHx1 1
export SPARE_GROUPS = 17

# power grid
export PDN_TCL = $(MUSSEL_HOME)/flow/scripts/core_pdn.tcl
export POST_PDN_TCL = $(MUSSEL_HOME)/flow/scripts/core_supply_pins.tcl
export M5_STRAP_WIDTH = 0.216
export M5_STRAP_PITCH = 5.4
export LANDING_PITCH = 10.0
export LANDING_HEIGHT = 1.6

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MUSSEL_HOME)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7}

# clock tree, then repair against the port budgets that the tree sets
export MUSSEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(MUSSEL_HOME)/flow/scripts/clock_tree_pre.tcl
export POST_CTS_TCL = $(MUSSEL_HOME)/flow/scripts/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired after the tree on placement estimates and again in the
# ECO stage. On the routed partition, 1% of the endpoints within 30 ps of
# hold by the placement estimates lost more than 4.3 ps by sign-off's
# extraction, the worst 9.7 ps (runs/11); the ECO repairs those on the
# extracted wires.
export HOLD_SLACK_MARGIN = 8
# The ECO's hold slack came within 0.2 ps of sign-off's (runs/11).
export ECO_HOLD_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(MUSSEL_HOME)/flow/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MUSSEL_HOME)/flow/scripts/global_route_post.tcl

# final database and GDS; the decision memories have no layout
export GDS_ALLOW_EMPTY = fakeram_.*|ram_1r1w_.*
