# Bank partition ctc_bank in ASAP7, for OpenROAD-flow-scripts
BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHARED_FLOW_DIR := $(abspath $(BANK_FLOW_DIR)/../scripts)

export PLATFORM = asap7
export DESIGN_NAME = ctc_bank
export DESIGN_NICKNAME = ctc_bank

# Libraries
# LVT comes first, so flops, clock buffers, ties and fill are LVT. The SRAM views are typical only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The outline is 3:2, and sized so that the placed cells, taps and macros fill the
# specification's utilization of the core. The core is inset by 1.08 um (four rows).
export DIE_AREA = 0 0 187.704 125.28
export CORE_AREA = 1.08 1.08 186.624 124.2
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl

# Macros, rows and taps
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_KEY0 = *g_way*0*.u_key.*
export MACRO_KEY1 = *g_way*1*.u_key.*
export MACRO_STATE_A0 = *g_way*0*.u_state_a.*
export MACRO_STATE_A1 = *g_way*1*.u_state_a.*
export MACRO_STATE_B0 = *g_way*0*.u_state_b.*
export MACRO_STATE_B1 = *g_way*1*.u_state_b.*

# Power grid
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export PDN_STRAP_PITCH = 5.4
export POST_PDN_TCL = $(SHARED_FLOW_DIR)/check_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/detail_place_post.tcl
export SKIP_REPORT_METRICS = 1

# Scan
export SCAN_CELL_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_DATA_PIN = SI
export SCAN_CLOCK_PIN = CLK
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# Each chain's end reaches its scan_out port through this gate, opened by the test mode
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_OUT_GATE_PORT = test_mode
export SCAN_CLOCKS = clk
export SCAN_CHAINS = 32
export SCAN_MAX_LENGTH = 280

# Spare cells, inserted after global placement (doc/spec.rst, "Spare cells")
# A cluster of 13 gates and a flop goes to every 24 um bin of the standard-cell area, and to every
# 8 um bin over the tracker's registers (the state A channel for the ends, the state B channel for
# the windows). Cells farther than SPARE_REACH (Manhattan) from every cluster, in the channels
# and corners, get clusters of their own. Each cluster holds two XOR and two XNOR, so that a
# 32-bit compare finds enough of them within a few clusters. The spare flops add at most two
# flops to a chain.
export SPARE_PITCH = 24 24
export SPARE_DENSE_PITCH = 8 8
export SPARE_DENSE_GROUPS = u_pipe.c1_end_* u_pipe.c1_maxend_* u_pipe.c1_mw*
export SPARE_MIN_CELLS = 200
export SPARE_MIX = INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 \
                   NOR2x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 \
                   OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOP_DATA_PIN = D
export SPARE_CLOCK_PORT = clk
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 12
export SPARE_REACH = 28

# Synchronizer flops stay off the chains. The bank has none, and these names catch any that a
# ctc_sync instance would bring.
export SCAN_SKIP_INSTANCES = *sync*.meta* *sync*.stable*
export SHARED_FLOW_DIR

# Corners
# Placement is timed at SS alone. From the clock tree on, SS and FF are loaded together, so that
# setup is repaired at SS and hold at FF. The SRAMs' typical views serve both corners.
ifeq ($(BANK_BOTH_CORNERS),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_SDC_FILE := $(SDC_FILE)

# Output port buffers, for the scan outputs that the chains took over after the ports were buffered
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Clock tree
# The tree is built from SLVT buffers. With RVT buffers the grown bank had 310 ps of insertion at
# SS and 41.6 ps of skew, with LVT 244 ps, and with SLVT 207 ps and 34 ps, for about 400 SLVT
# cells. The clock gates then go SLVT too (cts_pre.tcl), and the slew aim at SS of 60 ps in
# place of 70 took the latest register from 200.4 to 193.6 ps (runs/r12). The skew bound is the
# bank's share of the specification's limit, and the slew aim keeps clock pins under 60 ps at TT.
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SPREAD_UM = 3.0
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts_post.tcl

# IR trials, off in the release flow (runs/r18): 1 puts the clock cells over the M5 via stacks,
# 2 halves the M5 strap pitch (pdn.tcl)
export BANK_IR_FIX ?= 0
ifeq ($(BANK_IR_FIX),1)
export CLOCK_STRAP_LAYER = M5
endif

# Timing repair after the tree and at global route
# The hold margin covers the few picoseconds that flat timing at the top reads worse than the
# bank alone. Each further 5 ps of margin costs about 1,000 hold cells, most on scan paths.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Global route, antennas
# The spine inputs' hold is repaired once more after global route, 8 ps early (global_route_post.tcl)
export PORT_HOLD_MARGIN = 8
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/global_route_post.tcl

# Detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(BANK_FLOW_DIR)/detail_route_post.tcl
export POST_FILLCELL_TCL = $(BANK_FLOW_DIR)/fill_post.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/final_post.tcl
