# iqme: RTL to GDS with OpenROAD-flow-scripts
#
# Each stage reruns when the content of its inputs changes. A stamp per stage
# holds the hash of its inputs and of the stage before it, and is replaced
# only when that hash differs, so touching a file rebuilds nothing. Comment
# lines of the flow scripts and constraints are left out of the hash.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/iqme/base
ECO := $(WORK)/results/asap7/iqme/eco
REVB_ROUNDS := 1
REVB := $(WORK)/results/asap7/iqme/revb_$(lastword $(REVB_ROUNDS))

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin, and synthesis maps
# without SLVT, which only timing repair may use.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_SETTINGS := DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL'
ORFS_SETTINGS := DONT_USE_CELLS='$(DONT_USE)'
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/iqme_flow.sdc constraints/iqme_interface.sdc /opt/signoff/sdc.tcl

# Synthesis reads only the file list of design.json, and the stamp holds each
# file's name, so a change to the bench's part of design.json rebuilds nothing
SYNTH_INPUTS := $(RTL) $(SDC) flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/macros.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_post.tcl
CTS_INPUTS := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS := flow/config.mk
FINAL_INPUTS := flow/config.mk flow/final_pre.tcl
ECO_INPUTS := flow/config.mk flow/eco.tcl
REVB_INPUTS := flow/config.mk constraints/iqme_b_flow.sdc constraints/iqme_interface.sdc /opt/signoff/sdc.tcl

.PHONY: all synth floorplan place cts route final eco revb check-floorplan picture FORCE
.DELETE_ON_ERROR:

all: eco revb

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
eco: $(ECO)/6_final.gds
revb: $(REVB)/6_final.gds

# stamp NAME, INPUT FILES, STAMP BEFORE, SETTINGS
define stamp
$(STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(4)"; cat $(3) /dev/null; for file in $(2); do echo $$$$file; \
		case $$$$file in *.mk|*.tcl|*.sdc) grep -v '^[[:space:]]*#' $$$$file;; *) cat $$$$file;; esac; done; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS),,$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth,$(ORFS_SETTINGS)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(STAMPS)/floorplan,$(ORFS_SETTINGS)))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(STAMPS)/place,$(ORFS_SETTINGS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(STAMPS)/cts,$(ORFS_SETTINGS)))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(STAMPS)/route,$(ORFS_SETTINGS)))
$(eval $(call stamp,eco,$(ECO_INPUTS),$(STAMPS)/final,$(ORFS_SETTINGS)))
$(eval $(call stamp,revb_1,$(REVB_INPUTS) eco/revb_round_1.tcl,$(STAMPS)/eco,$(ORFS_SETTINGS)))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) $(SYNTH_SETTINGS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_SETTINGS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) $(ORFS_SETTINGS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) $(ORFS_SETTINGS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	$(ORFS) $(ORFS_SETTINGS) do-route

$(RESULTS)/6_final.gds: $(STAMPS)/final | $(RESULTS)/5_route.odb
	$(ORFS) $(ORFS_SETTINGS) do-final do-gds

# Timing ECO: a flow variant that starts from the final database, then the
# stock final report and GDS on its result
$(ECO)/6_final.gds: $(STAMPS)/eco | $(RESULTS)/6_final.gds
	rm -rf $(ECO)
	mkdir -p $(ECO)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(RESULTS)/1_2_yosys.v $(ECO)/
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	grep -q '^eco: after the repair' $(WORK)/logs/asap7/iqme/eco/6_0_eco.log
	test -s $(ECO)/6_1_fill.odb
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=eco do-6_report do-gds

# Revision B: timing ECO rounds, each a flow variant that starts from the
# database before it and ends with the stock final report and GDS
# revb_round ROUND, DATABASE BEFORE
define revb_round
$(WORK)/results/asap7/iqme/revb_$(1)/6_final.gds: $(STAMPS)/revb_$(1) | $(2)/6_final.gds
	rm -rf $(WORK)/results/asap7/iqme/revb_$(1)
	mkdir -p $(WORK)/results/asap7/iqme/revb_$(1)
	cp $(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.spef $(2)/1_2_yosys.v $(WORK)/results/asap7/iqme/revb_$(1)/
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=revb_$(1) RUN_SCRIPT=$(CURDIR)/eco/revb_round_$(1).tcl RUN_LOG_NAME_STEM=6_0_revb run
	grep -q '^eco: after the repair' $(WORK)/logs/asap7/iqme/revb_$(1)/6_0_revb.log
	test -s $(WORK)/results/asap7/iqme/revb_$(1)/6_1_fill.odb
	cp $(WORK)/results/asap7/iqme/revb_$(1)/6_1_fill.sdc $(WORK)/results/asap7/iqme/revb_$(1)/6_final.sdc
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=revb_$(1) do-6_report do-gds
endef

$(eval $(call revb_round,1,$(ECO)))

# Floorplan and scan targets on the placed database
check-floorplan: place
	IQME_ODB=$(RESULTS)/3_place.odb IQME_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Small layout picture of the routed database
picture: eco
	IQME_ODB=$(ECO)/6_final.odb IQME_IMAGE=runs/iqme_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init scripts/layout_image.tcl

FORCE:

# Project checks

.PHONY: ci xcheck prefetch scan-check clock-check vt-check scan-en

# The test command of the README, run by CI on every landing
ci:
	bash scripts/ci.sh

# Four-state simulation: no control output unknown after reset
xcheck:
	bash tests/xcheck/run.sh build/xcheck

# No snapshot arrives in a solver pop cycle, over every bench run
prefetch:
	bash tests/prefetch/run.sh build/prefetch

# scan_en paths in both modes at SS and FF, revision A's final database
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
scan-en: eco
	mkdir -p build/checks/scan_en
	for corner in SS FF; do for mode in func shift; do \
		IQME_LIBS="$$(ls $(NLDM)/asap7sc7p5t_*_*VT_$${corner}_nldm_*.lib* $(NLDM)/fakeram*.lib)" \
		IQME_ODB=$(ECO)/6_final.odb IQME_SPEF=$(ECO)/6_final.spef IQME_SDC=constraints/iqme_$$mode.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/report_scan_en.tcl \
		> build/checks/scan_en/$${mode}_$$corner.log 2>&1 || exit 1; \
		grep '^scan_en' build/checks/scan_en/$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

# Scan shift through every chain of the final netlist
scan-check: eco
	bash tests/scan/run.sh $(ECO)/6_final.odb build/checks/scan

# Insertion delay and skew of clk at SS, with the final parasitics
clock-check: eco
	IQME_ODB=$(ECO)/6_final.odb IQME_SPEF=$(ECO)/6_final.spef \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock_tree.tcl

# SLVT share of the standard cells
vt-check: eco
	IQME_ODB=$(ECO)/6_final.odb openroad -exit -no_init scripts/check_vt_share.tcl

# Whole sign-off of both revisions, every round of B, and the project's own checks
.PHONY: signoff
signoff: eco revb
	NUM_CORES=$(NUM_CORES) IQME_REVB_ROUNDS='$(REVB_ROUNDS)' bash scripts/signoff.sh

# Hand-off views of each revision: GDS, netlist, abstract, Liberty and SPEF of
# each corner, and a stand-alone SDC of each mode. Revision B also gets its
# ECO scripts and the cells that each round touched.
HANDOFF := $(CURDIR)/build/handoff
.PHONY: handoff
handoff: eco revb
	NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh $(ECO) $(HANDOFF)/A constraints/iqme_func.sdc constraints/iqme_shift.sdc
	NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh $(REVB) $(HANDOFF)/B constraints/iqme_b_func.sdc constraints/iqme_b_shift.sdc
	IQME_ODB=$(ECO)/6_final.odb IQME_PINS=$(HANDOFF)/A/iqme_pins.csv openroad -exit -no_init scripts/pin_table.tcl
	IQME_ODB=$(REVB)/6_final.odb IQME_PINS=$(HANDOFF)/B/iqme_pins.csv openroad -exit -no_init scripts/pin_table.tcl
	cmp $(HANDOFF)/A/iqme_pins.csv $(HANDOFF)/B/iqme_pins.csv
	mkdir -p $(HANDOFF)/B/eco
	cp $(foreach round,$(REVB_ROUNDS),eco/revb_round_$(round).tcl) $(HANDOFF)/B/eco/
	bash scripts/eco_rounds.sh $(WORK) '$(REVB_ROUNDS)' build/handoff-work/rounds > $(HANDOFF)/B/eco/rounds.csv
