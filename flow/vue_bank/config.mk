# vue_bank design configuration for OpenROAD-flow-scripts

export DESIGN_NAME = vue_bank
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_RTL_DIR ?= $(PROJECT_ROOT)/rtl
FLOW_LIB = $(PROJECT_ROOT)/flow/lib
BANK_FLOW = $(PROJECT_ROOT)/flow/vue_bank

# Synthesis
# vue_bank_link holds the top's registers beside the bank and stays out.
export VERILOG_FILES = $(BANK_RTL_DIR)/vue_pkg.sv \
                       $(filter-out %/vue_bank_link.sv,$(sort $(wildcard $(BANK_RTL_DIR)/vue_bank*.sv))) \
                       $(BANK_RTL_DIR)/vue_sram.sv \
                       $(BANK_RTL_DIR)/vue_clock_gate.sv \
                       $(BANK_RTL_DIR)/vue_sync.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/vue_bank/func.sdc
export CORNER = WC

# Flops and clock buffers come from the first Vt named. ABC maps every adder
# and the whole netlist with its delay script, which the stock adder cells and
# synth's own early ABC pass would slow down.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the bank's timing view for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/wire_rc.tcl

# The flow times the shift paths as well, so the SDC leaves scan_en free.
export FLOW_TEST_INPUTS_FREE = 1

# Floorplan
# The outline is worked out from the synthesized cells at the start of the
# floorplan step, so that it follows the queue depth.
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/outline.tcl
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_flops.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Rows stop 2 um short of each SRAM, which leaves 8 um of rows in the channel.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ORFS sources IO_CONSTRAINTS last in the floorplan step. Ours also places the
# SRAMs and reserves the M6 bands, so that the later steps find them fixed.
export IO_CONSTRAINTS = $(BANK_FLOW)/floorplan.tcl

# Placement
# Pins stand at least ten M4 tracks apart, so that the top can reach each one.
export PLACE_DENSITY = 0.60
export PLACE_PINS_ARGS = -min_distance 0.48

# Scan chains are stitched by location once the cells have their first
# places, before the pins are placed.
export SCAN_CHAIN_COUNT := $(shell sed -n 's/.*BANK_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(BANK_RTL_DIR)/vue_pkg.sv)
export SCAN_PORT_EDGE = east
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/place.tcl

# Clock tree
# ORFS unsets SDC_FILE before this step, so the SDC goes by a name of our own.
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/cts.tcl
export BANK_SDC_FILE = $(SDC_FILE)

# Hold repair (runs/hold-census.rst)
# Flat timing reads a port path's hold a few ps worse than the bank alone,
# since the top's link register and the bank's mean arrival are measured in
# other sessions, so port paths keep a margin of 10 ps in the flow
# (BANK_PORT_HOLD_MARGIN). A path inside the bank sees the same clock alone
# and in flat timing, and the SDC's 8 ps of hold uncertainty already stands
# for the clock's spread, so those are repaired to zero: at 10 ps, 1,955
# endpoints took 2,936 buffers, at zero 601 need repair. The repair takes the
# kit's HB delay cells and sizes each one to its path (flow/lib/hold_cells.tcl).
export HOLD_SLACK_MARGIN = 0
export BANK_PORT_HOLD_MARGIN = 10
export BANK_HOLD_DELAY_CELLS = 1
# Each delay cell is sized down only as far as 5 ps of hold: sized to zero,
# an SRAM pin's path with an HB1 read -0.51 ps at FF once routed, over what
# the final swaps could mend.
export HOLD_SIZING_FLOOR = 5

# Every scan hop that took a hold cell joined two clock leaves. Once the tree
# is built, each chain's flops are regrouped by leaf (flow/lib/scan_leaves.tcl).
export SCAN_LEAF_ORDER = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/global_route.tcl

# Hold on the routed wires, mended by threshold-voltage swaps before the final
# database is written (final.tcl)
export PRE_FINAL_REPORT_TCL = $(BANK_FLOW)/final.tcl

# The router stops after ten passes. Left to its 64, it repeated the last two
# or three violations for hours.
export DETAILED_ROUTE_END_ITERATION = 10
