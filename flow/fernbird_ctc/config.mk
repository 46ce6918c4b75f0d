# fernbird_ctc: NUM_BANKS hardened banks in two rows about a central spine
export PLATFORM = asap7
export DESIGN_NAME = fernbird_ctc
export DESIGN_NICKNAME = fernbird_ctc
ifndef NUM_BANKS
$(error NUM_BANKS comes from flow/top.mk)
endif
export FLOW_VARIANT ?= banks$(NUM_BANKS)

# Inputs from flow/top.mk
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_LIB)

# Libraries
# LVT first, as at the bank, so that taps, ties, fill and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Floorplan
# The die follows from the bank's outline: the north row holds the larger half of the banks,
# channels between banks are 8 um (the specification's limit is 10), the spine between the
# rows' facing edges is 80 um, and the banks sit 4 um inside the die edge. The core reaches
# 2 um closer to the edge than the banks, so that a bank snapped onto the tracks stays inside it.
export BANK_CHANNEL = 8
export SPINE_HEIGHT = 80
export DIE_MARGIN = 4
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_BANK_LEF))
BANK_COLUMNS := $(shell echo $$(( $(NUM_BANKS) - $(NUM_BANKS) / 2 )))
DIE_WIDTH := $(shell awk -v w=$(word 1,$(BANK_SIZE)) -v n=$(BANK_COLUMNS) \
  'BEGIN { print n * w + (n - 1) * $(BANK_CHANNEL) + 2 * $(DIE_MARGIN) }')
DIE_HEIGHT := $(shell awk -v h=$(word 2,$(BANK_SIZE)) \
  'BEGIN { print 2 * h + $(SPINE_HEIGHT) + 2 * $(DIE_MARGIN) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
CORE_MARGIN = 2
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell echo $(DIE_WIDTH) - $(CORE_MARGIN) | bc) $(shell echo $(DIE_HEIGHT) - $(CORE_MARGIN) | bc)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/banks.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/spine.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Scan
# Flops become scan flops once the floorplan stands, all but the synchronizers' stages, and are
# stitched after the first global placement. The top's chains follow the banks' on the scan
# ports, the last one for ring_clk and the rest for clk (75 at six banks, 95 at eight).
export SHARED_FLOW_DIR = $(abspath $(TOP_FLOW_DIR)/../scripts)
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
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
export SCAN_SKIP_INSTANCES = *.meta* *.stable*
export SCAN_FIRST_CHAIN := $(shell grep -c 'PIN scan_in\[' $(TOP_BANK_LEF) | awk -v n=$(NUM_BANKS) '{ print $$1 * n }')
SCAN_WIDTH := $(shell sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $(TOP_NETLIST) | head -n 1)
export SCAN_CLOCK_CHAINS := clk $(shell echo $$(( $(SCAN_WIDTH) - $(SCAN_FIRST_CHAIN) ))) ring_clk 1
export SCAN_MAX_LENGTH = 280

# Revision tie cells, kept from the floorplan on and paired after global placement
export PRE_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/revision_ties.tcl
export REVISION_TIE_PATTERN = u_regs.g_revision*
export REVISION_TIE_PAIRS = 16

# Spare cells, inserted after global placement (doc/spec.rst, "Spare cells")
# The bank's cluster goes to every 48 x 40 um bin of the spine and the mouths (two rows of bins
# along the spine), and to every 32 um bin over the front ends and the ring registers. Cells
# farther than SPARE_REACH from every cluster get clusters of their own. The spare flops join the
# clk chains.
export SPARE_PITCH = 48 40
export SPARE_DENSE_PITCH = 32 32
export SPARE_DENSE_GROUPS = u_front0.* u_front1.* u_regs.* u_ring.*
export SPARE_MIN_CELLS = 300
export SPARE_MIX = INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 \
                   NOR2x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 \
                   OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOP_DATA_PIN = D
export SPARE_CLOCK_PORT = clk
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 12
export SPARE_REACH = 48

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_PITCH = 48
export BUMP_PAD = 16
# With the banks' power in the analysis the top dropped 2.59% at virus power (limit 1.6%), at the
# middle of the banks. M7 straps at 2.7 um in place of 10.8 and M8 and M9 straps of 2.0 um (their
# widest) in place of 1.6 brought it to 1.34% (runs/r10_top_ir.rst).
export MESH_WIDTH ?= 2.0
export MESH_PAIRS_PER_BUMP ?= 6
export M7_STRAP_PITCH ?= 2.7

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Placement
# Global route ran over the derated capacity at each bank's mouth, where the records' and fills'
# pins come out of the bank. Two sites of padding each side spread the cells there, which took
# the overflow from 39 edges to 27 and setup at SS from +35.8 to +47.2 ps. The last edge over
# (r12, one track) lay in the spine's densest cluster, at 46 to 52% of each 10 x 4 um bin while
# the spine beside it stood at a few percent; a target density of 0.35 in place of 0.40 spreads
# the clusters into that room, and global route then ends with no edge over (r13). At eight
# banks the east cluster, where the flow-table link buffers the records of eight banks, left 35
# edges one track over at 0.35, and 1 at 0.30 (r20).
export PLACE_DENSITY = $(if $(filter 6,$(NUM_BANKS)),0.35,0.30)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place_post.tcl

# Corners
# Placement is timed at SS alone. From the clock tree on, SS and FF are loaded together, each
# with the bank's own timing view of that corner, so that setup is repaired at SS and hold at FF.
ifeq ($(TOP_BOTH_CORNERS),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB)
export FLOW_SDC_FILE := $(SDC_FILE)

# Output port buffers, for the scan outputs that the chains took over after the ports were buffered
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Clock tree
# The bank clock pins come off the clock net before the tree, which is built for the top's
# registers alone, and are fed after it from a trunk of their own, early by the bank's mean
# internal latency at SS (BLOCK_CLOCK_LATENCY, ps, the mean register latency in the bank's final
# report, 180.7 ps in runs/r12). The skew bound is the top's share of the specification's limit.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
# The tree, the trunk and the clock gates are SLVT, as in the bank: with RVT the top's registers
# clocked up to 609 ps after the port at SS at global route, over the specification's 600 ps.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_CLOCK_LATENCY = 181
export BLOCK_CLOCK_TRUNK_REACH = 200
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl

# Timing repair after the tree and at global route
# With a hold margin of 5 ps, the extracted top missed hold at FF by 1.5 ps on a scan input.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route_post.tcl

# Final report and GDS, with the bank's GDS merged in from the copy that leaves the kit's cells
# to the kit
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_post.tcl
export ADDITIONAL_GDS = $(TOP_BANK_MERGE_GDS)
