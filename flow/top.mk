# Top level fernbird_ctc: synthesis with the banks as library cells, floorplan and placement

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TOP_PACKAGE_BANKS := $(shell sed -n 's/^ *localparam int NUM_BANKS = \([0-9]*\);/\1/p' rtl/ctc_pkg.sv)
NUM_BANKS ?= $(TOP_PACKAGE_BANKS)

# make signoff lays out both tops side by side, so each takes 7 of the 15 cores. The layout
# stamps hold the count, and a make of the top with another count lays it out again.
TOP_THREADS ?= 7

# Each bank count is a level of its own: fernbird_ctc at the package's count, and a derivative
# such as fernbird_ctc8 at any other, built into a folder of its own. The own checks and the
# hand-off of a derivative write to folders that end in _LEVEL, so that the base's keep their
# names.
top_level = fernbird_ctc$(if $(filter $(TOP_PACKAGE_BANKS),$(1)),,$(1))
TOP_LEVEL := $(call top_level,$(NUM_BANKS))
TOP_SUFFIX := $(if $(filter $(TOP_PACKAGE_BANKS),$(NUM_BANKS)),,_$(TOP_LEVEL))
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_VARIANT := banks$(NUM_BANKS)
TOP_FLOW_DIR := $(abspath flow/fernbird_ctc)
TOP_SDC ?= constraints/fernbird_ctc/flow.sdc

# Kit views: slow corner in three Vts, LVT first as at the bank
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIBS := $(foreach vt,L R SL,\
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin. Synthesis keeps the RTL's clock gates and makes none.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
TOP_DONT_USE := $(TOP_SYNTH_DONT_USE) ICG*

# Bank views
# The abstract and slow timing view that the bank's own flow writes from the placed bank, else
# placeholders of the bank's first cut made from its port list. The bank's views are copied
# first, so that a bank run that rewrites them cannot change them under a top-level run.
BANK_VIEW_DIR := $(BUILD)/ctc_bank/views
TOP_VIEW_DIR := $(TOP_BUILD)/bank_views
TOP_PLACEHOLDER_DIR := $(TOP_BUILD)/bank
ifneq ($(and $(wildcard $(BANK_VIEW_DIR)/ctc_bank.lef),$(wildcard $(BANK_VIEW_DIR)/ctc_bank_slow.lib)),)
TOP_BANK_LEF ?= $(TOP_VIEW_DIR)/ctc_bank.lef
TOP_BANK_LIB ?= $(TOP_VIEW_DIR)/ctc_bank_slow.lib
else
TOP_BANK_LEF ?= $(TOP_PLACEHOLDER_DIR)/ctc_bank.lef
TOP_BANK_LIB ?= $(TOP_PLACEHOLDER_DIR)/ctc_bank.lib
endif

# The fast view and the GDS serve from the clock tree on, where the placeholders cannot stand in,
# and the typical view serves the top's own hand-off views.
TOP_BANK_FAST_LIB := $(TOP_VIEW_DIR)/ctc_bank_fast.lib
TOP_BANK_TYPICAL_LIB := $(TOP_VIEW_DIR)/ctc_bank_typical.lib
TOP_BANK_GDS := $(TOP_VIEW_DIR)/ctc_bank.gds

# The bank's files are no prerequisites, so that a top-level run never starts the bank's flow.
# A copy changes only when its content does.
.PHONY: top-bank-view-copy
$(addprefix $(TOP_VIEW_DIR)/,ctc_bank.lef ctc_bank_slow.lib ctc_bank_typical.lib ctc_bank_fast.lib ctc_bank.gds): \
  top-bank-view-copy
	mkdir -p $(dir $@)
	cmp -s $(BANK_VIEW_DIR)/$(notdir $@) $@ || cp $(BANK_VIEW_DIR)/$(notdir $@) $@

$(TOP_PLACEHOLDER_DIR)/ports.json: rtl/ctc_pkg.sv rtl/ctc_bank.sv
	$(call port_list,ctc_bank,$^,$@)

$(TOP_PLACEHOLDER_DIR)/ctc_bank.lef $(TOP_PLACEHOLDER_DIR)/ctc_bank.lib &: $(TOP_PLACEHOLDER_DIR)/ports.json \
  flow/fernbird_ctc/bank_placeholder.tcl
	tclsh flow/fernbird_ctc/bank_placeholder.tcl $< $(TOP_PLACEHOLDER_DIR)/ctc_bank.lef \
	  $(TOP_PLACEHOLDER_DIR)/ctc_bank.lib 180 120

# The bank's GDS for the top's merge
# The bank's GDS holds its own copy of every kit cell that it places, and the merge adds a file's
# cell to the cell of that name that it already holds, so each of those cells would carry every
# shape twice. The merge reads a copy in which the kit's cells are empty, the bank's vias carry
# the bank's name and the SRAMs are empty structures, so the kit's GDS alone defines the standard
# cells and the copy the SRAMs. TOP_KIT_GDS lists the files that the platform merges for the Vts
# of config.mk.
TOP_KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BANK_MERGE_GDS := $(TOP_VIEW_DIR)/ctc_bank_merge.gds

$(TOP_BANK_MERGE_GDS): $(TOP_BANK_GDS) flow/fernbird_ctc/bank_gds.py
	$(PYTHON) flow/fernbird_ctc/bank_gds.py --bank $(TOP_BANK_GDS) --cell ctc_bank --kit $(TOP_KIT_GDS) --out $@

# Content stamps
# Each stage depends on a stamp of its inputs' content and its settings (content_stamp of
# flow/flow.mk), so that it reruns on new content and not on a new date alone. Each bank count
# keeps its own stamps. A layout stage's stamp holds the flow's settings file, the constraints
# and every hook that the stage sources, and names the flow's results by a relative path, so
# that it does not depend on where the checkout lies.
TOP_STAMPS := $(TOP_BUILD)/stamps/$(TOP_VARIANT)
TOP_FLOW_COMMON := flow/fernbird_ctc/config.mk flow/fernbird_ctc/layer_rc.tcl $(TOP_SDC)
TOP_LAYOUT_SETTINGS = NUM_BANKS=$(NUM_BANKS) $(TOP_DONT_USE) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS)

# Synthesis
# The bank is the library cell of its view, so its RTL stays out. The bank count reaches the
# package through CTC_NUM_BANKS, defined in a file read ahead of the sources.
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/fernbird_ctc.v
TOP_RTL := rtl/ctc_pkg.sv $(filter-out rtl/ctc_pkg.sv rtl/ctc_bank%.sv,$(wildcard rtl/*.sv))

$(TOP_SYNTH_DIR)/banks.svh: rtl/ctc_pkg.sv
	mkdir -p $(dir $@)
	echo '`define CTC_NUM_BANKS $(NUM_BANKS)' > $@

$(TOP_STAMPS)/synth.hash: $(TOP_SYNTH_DIR)/banks.svh $(TOP_BANK_LIB) content-stamps
	$(call content_stamp,$@,$(TOP_SYNTH_DIR)/banks.svh $(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LIB) tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(TOP_SYNTH_DONT_USE))

$(TOP_SYNTH_NETLIST): SYNTH_THREADS = $(TOP_THREADS)
$(TOP_SYNTH_NETLIST): $(TOP_STAMPS)/synth.hash
	$(call synthesize,fernbird_ctc,$(TOP_SYNTH_DIR)/banks.svh $(TOP_RTL),$(TOP_SDC),$(TOP_LIBS) $(abspath $(TOP_BANK_LIB)),$(TOP_SYNTH_DONT_USE),$(TOP_SYNTH_DIR))
	grep -E '^(cells|registers|area)' $(TOP_SYNTH_DIR)/results.txt

.PHONY: top-synth
top-synth: $(TOP_SYNTH_NETLIST)

# Layout in OpenROAD-flow-scripts, a flow variant for each bank count
TOP_WORK := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/fernbird_ctc/$(TOP_VARIANT)
TOP_RESULTS_RELATIVE := $(TOP_BUILD)/orfs/results/asap7/fernbird_ctc/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/fernbird_ctc/$(TOP_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/asap7/fernbird_ctc/$(TOP_VARIANT)
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/fernbird_ctc/,banks.tcl spine.tcl pdn.tcl bumps.tcl) \
  $(addprefix flow/scripts/,scan_swap.tcl revision_ties.tcl)
TOP_PLACE_SCRIPTS := $(addprefix flow/fernbird_ctc/,pins.tcl global_place_post.tcl scan_stitch.tcl detail_place_post.tcl) \
  $(addprefix flow/scripts/,timing_summary.tcl revision_ties.tcl spare_cells.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
  NUM_BANKS=$(NUM_BANKS) TOP_FLOW_DIR=$(TOP_FLOW_DIR) \
  TOP_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_BANK_LIB=$(abspath $(TOP_BANK_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) TOP_BANK_MERGE_GDS=$(abspath $(TOP_BANK_MERGE_GDS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS)

.PHONY: top-floorplan top-place top-congestion top-picture
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-congestion: $(TOP_REPORTS)/congestion.rpt
top-picture: $(TOP_REPORTS)/placed.png

# Stamps of the floorplan and placement
$(TOP_STAMPS)/floorplan.hash: $(TOP_SYNTH_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB) content-stamps
	$(call content_stamp,$@,$(TOP_SYNTH_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_FLOW_COMMON) $(TOP_FLOORPLAN_SCRIPTS),$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BANK_LEF) $(TOP_BANK_LIB) content-stamps
	$(call content_stamp,$@,$(TOP_RESULTS_RELATIVE)/2_floorplan.odb $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_FLOW_COMMON) $(TOP_PLACE_SCRIPTS),$(TOP_LAYOUT_SETTINGS))

# Floorplan, banks, rows and taps, power grid and bump feed points, scan flops
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	grep -h 'Elapsed time' $(TOP_LOGS)/[12]_*.log | sed 's/^/  /'
	$(PYTHON) scripts/check_bump_sources.py --config signoff/$(TOP_LEVEL).toml --bumps $(TOP_RESULTS)/bump_sources.toml

# Global placement, pins, repair of slew and load, detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	grep -h 'Elapsed time' $(TOP_LOGS)/3_*.log | sed 's/^/  /'

# Global-route estimate of the spine, timing at the slow corner, and a DEF for the pictures
$(TOP_REPORTS)/congestion.rpt: PNR_THREADS = $(TOP_THREADS)
$(TOP_REPORTS)/congestion.rpt: $(TOP_RESULTS)/3_place.odb flow/fernbird_ctc/congestion.tcl
	cd $(TOP_REPORTS) && RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) TOP_FLOW_DIR=$(TOP_FLOW_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  TOP_TIMING_LIBS='$(TOP_LIBS) $(abspath $(TOP_BANK_LIB))' \
	  $(call pnr_script,$(TOP_FLOW_DIR)/congestion.tcl,$(TOP_LOGS)/3_6_congestion.log)
	cat $@

$(TOP_REPORTS)/placed.png: $(TOP_REPORTS)/congestion.rpt flow/fernbird_ctc/picture.tcl
	RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_THREADS=$(TOP_THREADS) \
	  $(call openroad_script,$(TOP_FLOW_DIR)/picture.tcl,$(TOP_LOGS)/3_7_picture.log)
	ls $(TOP_REPORTS)/*.png

# Clock tree, routing, final report and GDS
# From the clock tree on, the flow loads SS and FF together, each with the bank's view of that
# corner (TOP_BOTH_CORNERS in config.mk).
# Setup margin of the repair on extracted wires, in ps. Output budgets count from the mean clock
# arrival, which the flat check takes over every register, the banks' included, and the flow over
# the top's. In run r32 the eight-bank top met 10 ps in the flow and +12.4 ps in sign-off, but the
# flat check missed by 16.9 ps at SS on verdict1_valid and the verdict1 and lookup ready ports.
TOP_ROUTED_SETUP_MARGIN := $(if $(filter 8,$(NUM_BANKS)),40,10)
TOP_ORFS_LATE = $(TOP_ORFS) TOP_BOTH_CORNERS=1 ROUTED_REPAIR='$(TOP_ROUTED_REPAIR)'
TOP_FINAL := $(TOP_BUILD)/final
TOP_CTS_SCRIPTS := $(addprefix flow/fernbird_ctc/,cts_pre.tcl cts_post.tcl block_clock_feed.tcl) \
  $(addprefix flow/scripts/,port_buffers.tcl macro_clock_detach.tcl tree_constraints.tcl stage_report.tcl timing_summary.tcl)
TOP_GRT_SCRIPTS := flow/fernbird_ctc/global_route_pre.tcl flow/fernbird_ctc/global_route_post.tcl \
  $(addprefix flow/scripts/,input_port_buffers.tcl tree_constraints.tcl stage_report.tcl timing_summary.tcl)
TOP_ROUTE_SCRIPTS := flow/fernbird_ctc/detail_route_post.tcl
TOP_FINAL_SCRIPTS := $(addprefix flow/fernbird_ctc/,final_post.tcl block_clock_report.tcl) \
  $(addprefix flow/scripts/,stage_report.tcl timing_summary.tcl)

# Stamps of the late stages
# Every late stage reads both corners' bank views. The repair after detailed routing is a
# setting of the route stage alone.
TOP_LATE_COMMON = $(TOP_FLOW_COMMON) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB)
TOP_LATE_PREREQUISITES = $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) content-stamps

$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb $(TOP_LATE_PREREQUISITES)
	$(call content_stamp,$@,$(TOP_RESULTS_RELATIVE)/3_place.odb $(TOP_LATE_COMMON) $(TOP_CTS_SCRIPTS),$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb $(TOP_LATE_PREREQUISITES)
	$(call content_stamp,$@,$(TOP_RESULTS_RELATIVE)/4_cts.odb $(TOP_LATE_COMMON) $(TOP_GRT_SCRIPTS),$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb $(TOP_LATE_PREREQUISITES)
	$(call content_stamp,$@,$(TOP_RESULTS_RELATIVE)/5_1_grt.odb $(TOP_LATE_COMMON) $(TOP_ROUTE_SCRIPTS),$(TOP_LAYOUT_SETTINGS) $(TOP_ROUTED_REPAIR))

$(TOP_STAMPS)/final.hash: $(TOP_RESULTS)/5_route.odb $(TOP_BANK_MERGE_GDS) $(TOP_LATE_PREREQUISITES)
	$(call content_stamp,$@,$(TOP_RESULTS_RELATIVE)/5_route.odb $(TOP_BANK_MERGE_GDS) $(TOP_LATE_COMMON) $(TOP_FINAL_SCRIPTS),$(TOP_LAYOUT_SETTINGS))

.PHONY: top-cts top-global-route top-route top-final top-routed-image top-congestion-map

# Clock tree for the top's registers, the bank feed, and repair of setup at SS and hold at FF
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS_LATE) do-4_1_cts do-4_cts
	grep -h 'FLW-098[12]' $(TOP_LOGS)/4_1_cts.log
	grep -E '^(setup|hold|cells|clock)' $(TOP_REPORTS)/4_cts_summary.txt

# Global route, antenna repair and timing repair on routed estimates, and the congestion map
top-global-route: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS_LATE) do-5_1_grt
	grep -A 12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log
	grep -E '^(setup|hold|cells)' $(TOP_REPORTS)/5_1_grt_summary.txt

# Detailed route on M2 to M7 and fill cells
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo "Router violations: $$(grep -c 'violation type' $(TOP_REPORTS)/5_route_drc.rpt || true)"

# Final report on extracted wires, GDS with the bank's merged in, and stable names
top-final: $(TOP_FINAL)/fernbird_ctc.def

$(TOP_FINAL)/fernbird_ctc.def: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/fernbird_ctc.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/fernbird_ctc.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/fernbird_ctc.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/fernbird_ctc.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/fernbird_ctc.spef
	cp $(TOP_RESULTS)/bump_sources.toml $(TOP_FINAL)/bump_sources.toml
	cp $(TOP_RESULTS)/6_final.def $@
	grep -E '^(setup|hold|cells)' $(TOP_REPORTS)/6_final_summary.txt

# Small picture of the routed top
top-routed-image: $(TOP_BUILD)/top_routed_small.png

$(TOP_BUILD)/top_routed_small.png: $(TOP_FINAL)/fernbird_ctc.def
	LEF_FILES='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_BANK_LEF))' \
	  DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(call openroad_script,$(abspath flow/scripts/small_image.tcl),$(TOP_LOGS)/6_image.log)

# Congestion map of the routed spine, from the global-route database
top-congestion-map: $(TOP_REPORTS)/grt_congestion.png

$(TOP_REPORTS)/grt_congestion.png: $(TOP_RESULTS)/5_1_grt.odb flow/fernbird_ctc/congestion_map.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_THREADS=$(TOP_THREADS) \
	  DEF_FILE=$(TOP_RESULTS)/5_1_grt.def REPORT_FILE=$(TOP_REPORTS)/grt_congestion_map.rpt IMAGE_FILE=$(abspath $@) \
	  $(call openroad_script,$(TOP_FLOW_DIR)/congestion_map.tcl,$(TOP_LOGS)/5_4_congestion_map.log)

# Hand-off views: abstract, a timing view for each corner and copies of the GDS, netlist,
# parasitics and final constraints. Each corner's view is written in a session of its own with
# only that corner's cells and bank view loaded, because with several corners the fast view
# takes the slow clock to output. The banks are macros here, timed by their own views.
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_SDC := constraints/fernbird_ctc/views.sdc
TOP_VIEW_BANK_LIBS := $(TOP_BANK_LIB) $(TOP_BANK_TYPICAL_LIB) $(TOP_BANK_FAST_LIB)
TOP_VIEW_LIBS_slow = $(TOP_LIBS) $(abspath $(TOP_BANK_LIB))
TOP_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(TOP_LIBS)) $(abspath $(TOP_BANK_TYPICAL_LIB))
TOP_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(TOP_LIBS)) $(abspath $(TOP_BANK_FAST_LIB))

.PHONY: top-views

$(TOP_STAMPS)/views.hash: $(TOP_FINAL)/fernbird_ctc.def $(TOP_VIEW_BANK_LIBS) content-stamps
	$(call content_stamp,$@,$(TOP_FINAL)/fernbird_ctc.def $(TOP_VIEW_BANK_LIBS) $(TOP_VIEW_SDC) $(addprefix constraints/fernbird_ctc/,func.sdc flow.sdc) flow/scripts/block_views.tcl,$(TOP_VIEW_CORNERS) $(TOP_LIBS) OPENROAD_EXE=$(PNR_EXE))

top-views: $(TOP_VIEWS)/fernbird_ctc.lef

$(TOP_VIEWS)/fernbird_ctc.lef: $(TOP_STAMPS)/views.hash
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  case $$corner in slow) libs='$(TOP_VIEW_LIBS_slow)';; typical) libs='$(TOP_VIEW_LIBS_typical)';; \
	    fast) libs='$(TOP_VIEW_LIBS_fast)';; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(abspath $(TOP_FINAL))/fernbird_ctc.odb \
	    VIEW_SPEF=$(abspath $(TOP_FINAL))/fernbird_ctc.spef VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) \
	    VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_DESIGN=fernbird_ctc \
	    $(call pnr_script,$(abspath flow/scripts/block_views.tcl),$(abspath $(TOP_VIEWS))/$$corner.log) || exit 1; \
	done
	cp $(addprefix $(TOP_FINAL)/fernbird_ctc.,gds v spef sdc) $(TOP_VIEWS)/
	ls $(TOP_VIEWS)
