# vue design configuration for OpenROAD-flow-scripts

export DESIGN_NAME = vue
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
FLOW_LIB = $(PROJECT_ROOT)/flow/lib
TOP_FLOW = $(PROJECT_ROOT)/flow/vue

# Bank views from the routed bank, one Liberty file a corner. Views from the
# bank's clock-tree stage gave a clock latency about 40 ps off the routed
# bank's, and the top's bank trunk is balanced to it.
TOP_BANK_VIEWS ?= $(PROJECT_ROOT)/build/vue_bank/views
export BANK_LEF = $(TOP_BANK_VIEWS)/vue_bank.lef
export BANK_SLOW_LIB = $(TOP_BANK_VIEWS)/vue_bank_slow.lib
export BANK_FAST_LIB = $(TOP_BANK_VIEWS)/vue_bank_fast.lib

# Synthesis
# The bank's own sources stay out: it is a macro here, taken from its Liberty.
TOP_BANK_SOURCES = $(filter-out $(TOP_RTL_DIR)/vue_bank_link.sv, \
                     $(wildcard $(TOP_RTL_DIR)/vue_bank*.sv)) $(TOP_RTL_DIR)/vue_sram.sv
export VERILOG_FILES = $(TOP_RTL_DIR)/vue_pkg.sv \
                       $(filter-out $(TOP_RTL_DIR)/vue_pkg.sv $(TOP_BANK_SOURCES), \
                         $(sort $(wildcard $(TOP_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vue_bank

# Flat synthesis would merge the eight banks' link registers wherever they
# carry the same signal (reset, commands, drain request, configuration), and
# one copy would then drive all eight banks. Each link keeps its own module,
# under the name that the front end gives each instance.
export SYNTH_KEEP_MODULES = $(foreach bank,0 1 2 3 4 5 6 7,vue_bank_link$$vue.u_link$(bank))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vue/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)

# Timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl

# The flow times the shift paths too, so the SDC leaves scan_en and scan_mode free.
export FLOW_TEST_INPUTS_FREE = 1

# Floorplan
# The die follows from the bank's size: two banks and the spine wide, the
# south strip, four banks, three channels and the north strip tall.
export TOP_SPINE = 30
export TOP_SOUTH_STRIP = 30
export TOP_NORTH_STRIP = 20
export TOP_CHANNEL = 6
TOP_OUTLINE = tclsh $(FLOW_LIB)/top_outline.tcl $(BANK_LEF) $(TOP_SPINE) $(TOP_SOUTH_STRIP) $(TOP_NORTH_STRIP) $(TOP_CHANNEL)
export DIE_AREA := $(shell $(TOP_OUTLINE) die 2>/dev/null)
export CORE_AREA := $(shell $(TOP_OUTLINE) core 2>/dev/null)
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
# Each rail has bumps on a 50 um grid, VSS half a pitch off VDD in both axes.
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16

# Placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl

# Scan chains are stitched by location once the cells have their first
# places. The scan ports stand on the south edge.
export SCAN_CHAIN_COUNT := $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(TOP_RTL_DIR)/vue_pkg.sv)
export SCAN_PORT_EDGE = south
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_chains.tcl

# With the fences, the placer's stock step (1.05) diverged (GPL-0307) once
# routability inflated the cells. A smaller step converges.
export MAX_PLACE_STEP_COEF = 1.02

# The placer's routability mode took three rounds of about 450 iterations
# each, 15 of the step's 25 minutes, and brought its congestion estimate only
# from 1.15 to 1.08, with 10% of the tiles over. The spine is wiring-bound by
# design, and the global route with its own reserves has no overflow, so the
# mode stays off.
export GPL_ROUTABILITY_DRIVEN = 0

# Repairs leave a fifth of the slew and capacitance limits in hand. The first
# routed top met them on placement and global-route estimates and still had
# 183 pins over the 320 ps limit on its routed data nets, up to 456 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing repair drops buffers along the nets' straight runs, some over a bank.
# Legalizing moves them to the nearest free row, up to half a bank and a link
# fence away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# The detailed placement optimizer moves some fenced flops out of their fence
# (DPL-0008), so it stays off.
export ENABLE_DPO = 0

# Clock tree
# The banks' clock pins are fed by a trunk of our own (bank_clocks.tcl).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# The update ports' skid gates get repeaters every 60 um on their clock
# (cts.tcl), and the registers that capture an input port aim 10 ps before
# the others at SS (skew_trim.tcl, runs/vue-port-clock.rst). At 20 ps the
# leaves that they share with the register block and the counters came
# 31 ps before the mean once routed, and core skew across both levels read
# 116.19 ps at SS.
export TOP_CLOCK_WIRE_LENGTH = 60
export TOP_PORT_CLOCK_EARLY = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# Hold repair (runs/hold-census.rst)
# Paths inside the top see the same clock in the flow and at sign-off, and
# the SDC's 8 ps of hold uncertainty stands for the clock's spread, so hold
# is repaired to zero: at 10 ps, 2,399 endpoints took 2,528 delay cells at
# the tree stage, at zero 1,385 needed them. The bank input pins keep their
# margin in the revision 2 budgets (+53.7 ps in flat timing at FF in
# release 1.0). The routed top's last misses are mended by threshold-voltage
# swaps in the ECO (eco.tcl). Each delay cell is sized to its path, with
# 5 ps kept for the route (flow/lib/hold_cells.tcl), and the scan chains are regrouped by clock leaf
# once the tree is built (flow/lib/scan_leaves.tcl): every scan hop that took
# a delay cell in release 1.0 joined two leaves.
export HOLD_SLACK_MARGIN = 0
export TOP_HOLD_SIZING = 1
export HOLD_SIZING_FLOOR = 5
# The input ports keep 10 ps of hold in the flow (cts.tcl). Their delays
# count from the top's own mean arrival, and the flat design's reference
# stood 5.58 ps earlier at FF on release 1.1 (runs/flat-whole-design.rst).
# Release 1.1 kept 30 ps, since the skid registers then came up to 24 ps
# after the mean once routed; their capture clock now comes at or before it.
export TOP_PORT_HOLD_MARGIN = 10
export SCAN_LEAF_ORDER = 1

# Routing
include $(TOP_FLOW)/route.mk

# Final report
# The drop analysis there needs the mesh layers' resistance as well.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/wire_rc.tcl
