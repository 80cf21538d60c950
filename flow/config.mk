# ORFS configuration of the iqme block

IQME_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
IQME_FLOW := $(IQME_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = iqme
export DESIGN_NICKNAME = iqme

# Sources
IQME_RTL ?= $(shell cd $(IQME_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(IQME_ROOT)/,$(IQME_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(IQME_ROOT)/constraints/iqme_flow.sdc
export IQME_CONSTRAINTS = $(IQME_ROOT)/constraints

# SRAM macros, typical view only
IQME_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(IQME_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(IQME_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners: synthesis maps at the slow corner, repair sees slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis. LVT comes first, so flops, ties and clock buffers are LVT. The
# area script maps for delay with 'map' and met the design in LVT and RVT at
# the slow corner, where the speed script left the sums read, add and
# write-back 277 ps short. SLVT is barred in synthesis (the Makefile bars it
# for this stage only), so SLVT cells come only from timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(IQME_FLOW)/synth_keep.tcl

# Floorplan. Core of 220.32 x 183.6 um (1.2 : 1), a multiple of 2.16 um on
# both axes so that rows, sites and the M4/M5 tracks line up with its edges.
# 52% of its 40,451 um2 is 21,034 um2. The macros take 13,781 um2, the first
# synthesis 6,136 um2 of cells, the scan swap 370 more (5,092 flops) and the
# taps 150, which leaves about 600 um2 for placement buffers. Placed, the
# block measures 50.6%. A core one step smaller (181.44 um high) would leave
# 13.4 um between the stacked profile macros, too little for the 141 range
# FFT pins on two layers.
export DIE_AREA = 0 0 224.64 187.92
export CORE_AREA = 2.16 2.16 222.48 185.76
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACEMENT_TCL = $(IQME_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(IQME_FLOW)/scan_replace.tcl
export PDN_TCL = $(IQME_FLOW)/pdn.tcl

# Routing layers: signals on M2 to M7, M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement. The pin faces of the SRAM columns keep the placer's congestion
# estimate at about 1.11 over the worst 0.5% of tiles, whatever it inflates,
# and at the stock target of 1.01 it reverts without end. Global routing
# judges those tiles instead.
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.15
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IQME_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(IQME_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(IQME_FLOW)/place_post.tcl
export IQME_SCAN_CHAINS = 16

# Clock tree. PRE_CTS_TCL builds the trunk and splits clk into a west and an
# east net, which the tree builder gets with ring_clk. Its long-wire repair is
# off, because it picks buffers of any threshold voltage, and so are dummy
# loads, which serve no logic. Without insertion
# delay the SRAM clock gates join the register tree, and POST_CTS_TCL lifts
# the late ones. Repair waits for POST_CTS_TCL, which reads the SDC again once
# the tree exists, so that port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IQME_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(IQME_FLOW)/cts_post.tcl
export IQME_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -clk_nets "clk_west clk_east ring_clk"
# Repair after the tree and after global routing aims at 10 ps of setup and
# hold slack at both corners, which covers the change from the estimates to
# extracted parasitics seen in the first full pass.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Final report. The platform gives M8 and M9 no resistance.
export PRE_FINAL_REPORT_TCL = $(IQME_FLOW)/final_pre.tcl
