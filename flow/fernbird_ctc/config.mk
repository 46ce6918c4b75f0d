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
# Flops become scan flops once the floorplan stands, all but the synchronizers' stages.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../scripts/scan_swap.tcl
export SCAN_CELL_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_SKIP_INSTANCES = *.meta* *.stable*

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export BUMP_PITCH = 48
export BUMP_PAD = 16

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Placement
export PLACE_DENSITY = 0.40
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
