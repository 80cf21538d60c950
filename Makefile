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
REVB_ROUNDS := 1 2 3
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

all: fix2_a revb revc fix2-synth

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

# Revision C: timing ECO rounds that continue revision B's on its delivered
# database, at 0.909 ns
REVC_ROUNDS := 1 2
REVC := $(WORK)/results/asap7/iqme/revc_$(lastword $(REVC_ROUNDS))
REVC_INPUTS := flow/config.mk constraints/iqme_c_flow.sdc constraints/iqme_interface.sdc /opt/signoff/sdc.tcl
$(eval $(call stamp,revc_1,$(REVC_INPUTS) eco/revc_round_1.tcl,$(STAMPS)/revb_2,$(ORFS_SETTINGS)))

# revc_round ROUND, DATABASE BEFORE
define revc_round
$(WORK)/results/asap7/iqme/revc_$(1)/6_final.gds: $(STAMPS)/revc_$(1) | $(2)/6_final.gds
	rm -rf $(WORK)/results/asap7/iqme/revc_$(1)
	mkdir -p $(WORK)/results/asap7/iqme/revc_$(1)
	cp $(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.spef $(WORK)/results/asap7/iqme/revc_$(1)/
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=revc_$(1) RUN_SCRIPT=$(CURDIR)/eco/revc_round_$(1).tcl RUN_LOG_NAME_STEM=6_0_revc run
	grep -q '^eco: after the repair' $(WORK)/logs/asap7/iqme/revc_$(1)/6_0_revc.log
	test -s $(WORK)/results/asap7/iqme/revc_$(1)/6_1_fill.odb
	cp $(WORK)/results/asap7/iqme/revc_$(1)/6_1_fill.sdc $(WORK)/results/asap7/iqme/revc_$(1)/6_final.sdc
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=revc_$(1) do-6_report do-gds
endef

.PHONY: revc
revc: $(REVC)/6_final.gds

# Functional ECO 1 (eco/cross_width.patch). The patch is applied to a copy of
# the frozen RTL, which synthesis maps with the flow's settings. Sign-off
# proves each patched database against that netlist. eco/cross_width.tcl applies the netlist change that it
# implies to each revision's routed database: revision A's hold ECO database
# becomes fix_a, and revision B's round 1 database becomes round 2.
FIX := build/fix
FIX_RTL := $(FIX)/rtl
FIX_SYNTH := $(WORK)/results/asap7/iqme/fix_synth
FIX_A := $(WORK)/results/asap7/iqme/fix_a
FIX_FILES := $(addprefix $(FIX_RTL)/,$(RTL))

$(FIX_RTL)/design.json: design.json $(RTL) eco/cross_width.patch
	rm -rf $(FIX_RTL)
	mkdir -p $(FIX_RTL)
	cp -r rtl $(FIX_RTL)/
	patch -p1 -s -d $(FIX_RTL) < eco/cross_width.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = ["$(FIX_RTL)/" + f for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' > $@

$(FIX)/cross_width_fix.json: eco/cross_width_fix.sv eco/cross_width_fix.ys
	mkdir -p $(FIX)
	for group in SIMPLE AO OA INVBUF; do zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib.gz > $(FIX)/$$group.lib; done
	yosys -q -l $(FIX)/map.log eco/cross_width_fix.ys

FIX_INPUTS := flow/config.mk eco/cross_width.tcl eco/route_nets.py eco/check_routes.py eco/cross_width_finish.tcl eco/apply_swaps.tcl eco/cross_width_fix.sv eco/cross_width_fix.ys constraints/iqme_interface.sdc /opt/signoff/sdc.tcl
$(eval $(call stamp,fix_synth,$(FIX_FILES) $(SDC) flow/config.mk flow/synth_keep.tcl,$(FIX_RTL)/design.json,$(SYNTH_SETTINGS)))
$(eval $(call stamp,fix_a,$(FIX_INPUTS) constraints/iqme_flow.sdc,$(STAMPS)/eco,$(ORFS_SETTINGS)))
$(eval $(call stamp,revb_2,$(FIX_INPUTS) constraints/iqme_b_flow.sdc,$(STAMPS)/revb_1,$(ORFS_SETTINGS)))

$(FIX_SYNTH)/1_2_yosys.v: $(STAMPS)/fix_synth
	$(ORFS) $(SYNTH_SETTINGS) FLOW_VARIANT=fix_synth IQME_RTL='$(FIX_FILES)' do-yosys-canonicalize do-yosys do-1_synth

# fix_stage VARIANT, DATABASE BEFORE, FLOW SDC, ECO SCRIPT, MAPPED LOGIC
define fix_stage
$(WORK)/results/asap7/iqme/$(1)/6_final.gds: $(STAMPS)/$(1) | $(2)/6_final.gds $(5)
	rm -rf $(WORK)/results/asap7/iqme/$(1)
	mkdir -p $(WORK)/results/asap7/iqme/$(1)
	cp $(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.spef $(WORK)/results/asap7/iqme/$(1)/
	IQME_FIX_SDC=$(CURDIR)/$(3) IQME_FIX_NETLIST=$(CURDIR)/$(5) \
		$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=6_0_fix run
	grep -q '^eco: placed' $(WORK)/logs/asap7/iqme/$(1)/6_0_fix.log
	mkdir -p $(WORK)/reports/asap7/iqme/$(1)
	rm -f $(WORK)/results/asap7/iqme/$(1)/6_0_fix_released.txt $(WORK)/results/asap7/iqme/$(1)/6_0_fix_blocks.txt
	cd $(WORK)/results/asap7/iqme/$(1) && for attempt in $$$$(seq 20); do \
		openroad -python -exit $(CURDIR)/eco/route_nets.py 6_0_fix_place.odb 6_0_fix_nets.txt 6_0_fix_released.txt \
			6_0_fix_blocks.txt 6_0_fix_route.odb $(WORK)/reports/asap7/iqme/$(1)/6_0_fix_drc.rpt $(NUM_CORES) \
			> $(WORK)/logs/asap7/iqme/$(1)/6_0_route_$$$$attempt.log 2>&1; \
		status=$$$$?; \
		if [ $$$$status -eq 0 ]; then \
			openroad -python -exit $(CURDIR)/eco/check_routes.py 6_0_fix_route.odb 6_0_fix_nets.txt 6_0_fix_released.txt \
				6_0_fix_blocks.txt $(WORK)/reports/asap7/iqme/$(1)/6_0_fix_check_$$$$attempt.rpt $(NUM_CORES) \
				>> $(WORK)/logs/asap7/iqme/$(1)/6_0_route_$$$$attempt.log 2>&1; \
			status=$$$$?; \
		fi; \
		[ $$$$status -eq 3 ] || break; \
	done; [ $$$$status -eq 0 ]
	grep -q '^route_nets: .* wrote' $(WORK)/logs/asap7/iqme/$(1)/6_0_route_*.log
	grep -q '^check_routes: nothing to release' $(WORK)/logs/asap7/iqme/$(1)/6_0_route_*.log
	IQME_FIX_SDC=$(CURDIR)/$(3) \
		$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/eco/cross_width_finish.tcl RUN_LOG_NAME_STEM=6_0_finish run
	grep -q '^eco: after the repair' $(WORK)/logs/asap7/iqme/$(1)/6_0_finish.log
	IQME_FIX_SDC=$(CURDIR)/$(3) \
		$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/eco/apply_swaps.tcl RUN_LOG_NAME_STEM=6_0_swaps run
	grep -q '^eco: after the repair' $(WORK)/logs/asap7/iqme/$(1)/6_0_swaps.log
	test -s $(WORK)/results/asap7/iqme/$(1)/6_1_fill.odb
	cp $(WORK)/results/asap7/iqme/$(1)/6_1_fill.sdc $(WORK)/results/asap7/iqme/$(1)/6_final.sdc
	$(ORFS) $(ORFS_SETTINGS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

$(eval $(call fix_stage,fix_a,$(ECO),constraints/iqme_flow.sdc,eco/cross_width.tcl,$(FIX)/cross_width_fix.json))
$(eval $(call fix_stage,revb_2,$(WORK)/results/asap7/iqme/revb_1,constraints/iqme_b_flow.sdc,eco/cross_width.tcl,$(FIX)/cross_width_fix.json))
$(eval $(call revc_round,1,$(WORK)/results/asap7/iqme/revb_2))

.PHONY: fix-rtl fix-netlist fix-synth fix_a
fix-rtl: $(FIX_RTL)/design.json
fix-netlist: $(FIX)/cross_width_fix.json
fix-synth: $(FIX_SYNTH)/1_2_yosys.v
fix_a: $(FIX_A)/6_final.gds

# Functional ECO 2 (eco/functional_eco_2.patch) on the RTL with functional
# ECO 1, and the netlist change that it implies on each revision as
# delivered: revision A's fix_a becomes fix2_a, revision B's round 2 becomes
# round 3 and revision C's round 1 becomes round 2. The same route and finish
# steps as functional ECO 1 follow.
FIX2 := build/fix2
FIX2_RTL := $(FIX2)/rtl
FIX2_SYNTH := $(WORK)/results/asap7/iqme/fix2_synth
FIX2_A := $(WORK)/results/asap7/iqme/fix2_a
FIX2_FILES := $(addprefix $(FIX2_RTL)/,$(RTL))

$(FIX2_RTL)/design.json: design.json $(RTL) eco/cross_width.patch eco/functional_eco_2.patch
	rm -rf $(FIX2_RTL)
	mkdir -p $(FIX2_RTL)
	cp -r rtl $(FIX2_RTL)/
	patch -p1 -s -d $(FIX2_RTL) < eco/cross_width.patch
	patch -p1 -s -d $(FIX2_RTL) < eco/functional_eco_2.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = ["$(FIX2_RTL)/" + f for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' > $@

$(FIX2)/functional_eco_2_logic.json: eco/functional_eco_2_logic.sv eco/functional_eco_2_logic.ys
	mkdir -p $(FIX2)
	for group in SIMPLE AO OA INVBUF; do zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib.gz > $(FIX2)/$$group.lib; done
	yosys -q -l $(FIX2)/map.log eco/functional_eco_2_logic.ys

FIX2_INPUTS := flow/config.mk eco/functional_eco_2.tcl eco/cell_overlaps.py eco/route_nets.py eco/check_routes.py eco/cross_width_finish.tcl eco/apply_swaps.tcl eco/functional_eco_2_logic.sv eco/functional_eco_2_logic.ys constraints/iqme_interface.sdc /opt/signoff/sdc.tcl
$(eval $(call stamp,fix2_synth,$(FIX2_FILES) $(SDC) flow/config.mk flow/synth_keep.tcl,$(FIX2_RTL)/design.json,$(SYNTH_SETTINGS)))
$(eval $(call stamp,fix2_a,$(FIX2_INPUTS) constraints/iqme_flow.sdc,$(STAMPS)/fix_a,$(ORFS_SETTINGS)))
$(eval $(call stamp,revb_3,$(FIX2_INPUTS) constraints/iqme_b_flow.sdc,$(STAMPS)/revb_2,$(ORFS_SETTINGS)))
$(eval $(call stamp,revc_2,$(FIX2_INPUTS) constraints/iqme_c_flow.sdc,$(STAMPS)/revc_1,$(ORFS_SETTINGS)))

$(FIX2_SYNTH)/1_2_yosys.v: $(STAMPS)/fix2_synth
	$(ORFS) $(SYNTH_SETTINGS) FLOW_VARIANT=fix2_synth IQME_RTL='$(FIX2_FILES)' do-yosys-canonicalize do-yosys do-1_synth

$(eval $(call fix_stage,fix2_a,$(FIX_A),constraints/iqme_flow.sdc,eco/functional_eco_2.tcl,$(FIX2)/functional_eco_2_logic.json))
$(eval $(call fix_stage,revb_3,$(WORK)/results/asap7/iqme/revb_2,constraints/iqme_b_flow.sdc,eco/functional_eco_2.tcl,$(FIX2)/functional_eco_2_logic.json))
$(eval $(call fix_stage,revc_2,$(WORK)/results/asap7/iqme/revc_1,constraints/iqme_c_flow.sdc,eco/functional_eco_2.tcl,$(FIX2)/functional_eco_2_logic.json))

.PHONY: fix2-rtl fix2-logic fix2-synth fix2_a
fix2-rtl: $(FIX2_RTL)/design.json
fix2-logic: $(FIX2)/functional_eco_2_logic.json
fix2-synth: $(FIX2_SYNTH)/1_2_yosys.v
fix2_a: $(FIX2_A)/6_final.gds

# Floorplan and scan targets on the placed database
check-floorplan: place
	IQME_ODB=$(RESULTS)/3_place.odb IQME_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Small layout picture of the routed database
picture: fix2_a
	IQME_ODB=$(FIX2_A)/6_final.odb IQME_IMAGE=runs/iqme_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init scripts/layout_image.tcl

FORCE:

# Project checks

.PHONY: ci xcheck prefetch counters scan-check clock-check clock-drive vt-check scan-en

# The test command of the README, run by CI on every landing
ci:
	bash scripts/ci.sh

# Checks of the RTL as delivered: the frozen RTL with functional ECOs 1 and 2
FIX_RTL_DIR := $(FIX2_RTL)/rtl

# Four-state simulation: no control output unknown after reset
xcheck: fix2-rtl
	bash tests/xcheck/run.sh build/xcheck $(FIX_RTL_DIR)

# No snapshot arrives in a solver pop cycle, over every bench run
prefetch: fix2-rtl
	IQME_RTL_DIR=$(FIX_RTL_DIR) bash tests/prefetch/run.sh build/prefetch

# FRAME_CHIRPS saturation and SOLVES wrap, in long runs outside the bench
counters: fix2-rtl
	IQME_RTL_DIR=$(FIX_RTL_DIR) bash tests/counters/run.sh build/counters

# scan_en paths in both modes at SS and FF, revision A's final database
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
scan-en: fix2_a
	mkdir -p build/checks/scan_en
	for corner in SS FF; do for mode in func shift; do \
		IQME_LIBS="$$(ls $(NLDM)/asap7sc7p5t_*_*VT_$${corner}_nldm_*.lib* $(NLDM)/fakeram*.lib)" \
		IQME_ODB=$(FIX2_A)/6_final.odb IQME_SPEF=$(FIX2_A)/6_final.spef IQME_SDC=constraints/iqme_$$mode.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/report_scan_en.tcl \
		> build/checks/scan_en/$${mode}_$$corner.log 2>&1 || exit 1; \
		grep '^scan_en' build/checks/scan_en/$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

# Slack inside the block and clock arrival at its sinks for several drivers on
# clk, setup at SS and hold at FF, on every revision as delivered
clock-drive: fix2_a revb revc
	mkdir -p build/checks/clock_drive
	for revision in A B C; do for corner in SS FF; do \
		case $$revision in \
		A) results=$(FIX2_A); sdc=constraints/iqme_func.sdc ;; \
		B) results=$(REVB); sdc=constraints/iqme_b_func.sdc ;; \
		C) results=$(REVC); sdc=constraints/iqme_c_func.sdc ;; \
		esac; \
		if [ $$corner = SS ]; then delay=max; else delay=min; fi; \
		table=build/checks/clock_drive/$${revision}_$$corner.tsv; \
		IQME_LIBS="$$(ls $(NLDM)/asap7sc7p5t_*_*VT_$${corner}_nldm_*.lib* $(NLDM)/fakeram*.lib)" \
		IQME_ODB=$$results/6_final.odb IQME_SPEF=$$results/6_final.spef IQME_SDC=$$sdc \
		IQME_DELAY=$$delay IQME_OUT=$$table \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_drive.tcl \
		> build/checks/clock_drive/$${revision}_$$corner.log 2>&1 || exit 1; \
		echo "revision $$revision, $$corner:"; cat $$table; \
	done; done

# The DRC deck on further draws of windows (sign-off's --seed) on both
# revisions as delivered, and the distinct windows that these draws and
# make signoff's own checked. Run it after make signoff.
DRC_SEEDS_A := $(shell seq 2 16)
DRC_SEEDS_B := $(shell seq 2 11)
.PHONY: drc-review
drc-review: fix2_a revb fix2-synth
	mkdir -p build/review
	for seed in $(DRC_SEEDS_A); do \
		signoff run signoff/iqme.toml --only drc --seed $$seed -j $(NUM_CORES) --out build/review/drc_a_seed$$seed \
		> build/review/drc_a_seed$$seed.log 2>&1 || { tail -n 5 build/review/drc_a_seed$$seed.log; exit 1; }; \
	done
	for seed in $(DRC_SEEDS_B); do \
		signoff run signoff/iqme_b.toml --only drc --seed $$seed -j $(NUM_CORES) --out build/review/drc_b_seed$$seed \
		> build/review/drc_b_seed$$seed.log 2>&1 || { tail -n 5 build/review/drc_b_seed$$seed.log; exit 1; }; \
	done
	$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module} scripts/drc_windows.py \
		build/signoff/iqme $(foreach seed,$(DRC_SEEDS_A),build/review/drc_a_seed$(seed))
	$${PYTHON_EXE} scripts/drc_windows.py \
		build/signoff/iqme_b-$(lastword $(REVB_ROUNDS)) $(foreach seed,$(DRC_SEEDS_B),build/review/drc_b_seed$(seed))

# Setup slack by path class at SS with revision C's constraints: revision B's
# delivered database, where revision C starts, and revision C's last round
.PHONY: path-classes
path-classes: revb revc
	mkdir -p build/checks/path_classes
	for revision in B C; do \
		if [ $$revision = B ]; then results=$(REVB); else results=$(REVC); fi; \
		IQME_LIBS="$$(ls $(NLDM)/asap7sc7p5t_*_*VT_SS_nldm_*.lib* $(NLDM)/fakeram*.lib)" \
		IQME_ODB=$$results/6_final.odb IQME_SPEF=$$results/6_final.spef IQME_SDC=constraints/iqme_c_func.sdc \
		IQME_OUT=build/checks/path_classes/$${revision}_at_C_SS.tsv \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/path_classes.tcl \
		> build/checks/path_classes/$${revision}_at_C_SS.log 2>&1 || exit 1; \
		echo "revision $$revision at 0.909 ns, SS:"; column -t -s '	' build/checks/path_classes/$${revision}_at_C_SS.tsv; \
	done

# The router's markers that functional ECO 1's route stage leaves to
# sign-off on both revisions: the checker on the final databases with its
# tile grid as routed and moved by 1 um, the merged shapes in the GDS, and the
# DRC windows of sign-off's runs at each marker. Run it after make drc-review.
.PHONY: route-markers
route-markers: fix_a $(WORK)/results/asap7/iqme/revb_2/6_final.gds
	NUM_CORES=$(NUM_CORES) bash scripts/route_markers/run.sh build build/review/route_markers

# Scan shift through every chain of the final netlist
scan-check: fix2_a
	bash tests/scan/run.sh $(FIX2_A)/6_final.odb build/checks/scan

# Insertion delay and skew of clk at SS, with the final parasitics
clock-check: fix2_a
	IQME_ODB=$(FIX2_A)/6_final.odb IQME_SPEF=$(FIX2_A)/6_final.spef \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_clock_tree.tcl

# SLVT share of the standard cells
vt-check: fix2_a
	IQME_ODB=$(FIX2_A)/6_final.odb openroad -exit -no_init scripts/check_vt_share.tcl

# Whole sign-off of the three revisions as delivered (revision A with
# functional ECO 1, the last rounds of revisions B and C) and the project's
# own checks
.PHONY: signoff
signoff: fix2_a revb revc fix2-synth
	NUM_CORES=$(NUM_CORES) IQME_REVB_ROUND='$(lastword $(REVB_ROUNDS))' IQME_REVC_ROUND='$(lastword $(REVC_ROUNDS))' \
		bash scripts/signoff.sh

# Hand-off views of each revision as delivered: GDS, netlist, abstract,
# derated Liberty models and SPEF of each corner, and a stand-alone SDC of each
# mode. Every revision gets the functional ECO's patch and scripts, B and C
# the round scripts that led to them, and all the cells that each ECO touched.
HANDOFF := $(CURDIR)/build/handoff
.PHONY: handoff
handoff: fix2_a revb revc
	NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh $(FIX2_A) $(HANDOFF)/A constraints/iqme_func.sdc constraints/iqme_shift.sdc
	NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh $(REVB) $(HANDOFF)/B constraints/iqme_b_func.sdc constraints/iqme_b_shift.sdc
	NUM_CORES=$(NUM_CORES) bash scripts/handoff.sh $(REVC) $(HANDOFF)/C constraints/iqme_c_func.sdc constraints/iqme_c_shift.sdc
	IQME_ODB=$(FIX2_A)/6_final.odb IQME_PINS=$(HANDOFF)/A/iqme_pins.csv openroad -exit -no_init scripts/pin_table.tcl
	IQME_ODB=$(REVB)/6_final.odb IQME_PINS=$(HANDOFF)/B/iqme_pins.csv openroad -exit -no_init scripts/pin_table.tcl
	IQME_ODB=$(REVC)/6_final.odb IQME_PINS=$(HANDOFF)/C/iqme_pins.csv openroad -exit -no_init scripts/pin_table.tcl
	cmp $(HANDOFF)/A/iqme_pins.csv $(HANDOFF)/B/iqme_pins.csv
	cmp $(HANDOFF)/A/iqme_pins.csv $(HANDOFF)/C/iqme_pins.csv
	for revision in A B C; do \
		mkdir -p $(HANDOFF)/$$revision/eco && \
		cp eco/cross_width.patch eco/cross_width.tcl eco/cross_width_fix.sv eco/cross_width_fix.ys \
			eco/functional_eco_2.patch eco/functional_eco_2.tcl eco/functional_eco_2_logic.sv eco/functional_eco_2_logic.ys eco/cell_overlaps.py \
			$(HANDOFF)/$$revision/eco/ || exit 1; \
	done
	cp $(foreach round,$(REVB_ROUNDS),$(wildcard eco/revb_round_$(round).tcl)) $(HANDOFF)/B/eco/
	cp $(foreach round,$(REVB_ROUNDS),$(wildcard eco/revb_round_$(round).tcl)) \
		$(foreach round,$(REVC_ROUNDS),$(wildcard eco/revc_round_$(round).tcl)) $(HANDOFF)/C/eco/
	bash scripts/eco_rounds.sh $(WORK) '$(REVB_ROUNDS)' build/handoff-work/rounds '$(REVC_ROUNDS)' > $(HANDOFF)/eco_rounds.csv
	for revision in A B C; do cp $(HANDOFF)/eco_rounds.csv $(HANDOFF)/$$revision/eco/ || exit 1; done
	$(MAKE) --no-print-directory check-models

# Each revision's timing models against its flat database, port by port.
# Both revisions are checked before a failure stops make.
.PHONY: check-models
check-models:
	status=0; \
	NUM_CORES=$(NUM_CORES) bash scripts/check_models.sh $(HANDOFF)/A $(FIX2_A) || status=1; \
	NUM_CORES=$(NUM_CORES) bash scripts/check_models.sh $(HANDOFF)/B $(REVB) || status=1; \
	NUM_CORES=$(NUM_CORES) bash scripts/check_models.sh $(HANDOFF)/C $(REVC) || status=1; \
	cat $(HANDOFF)/A/model_check.csv > $(HANDOFF)/model_check.csv; \
	tail -n +2 $(HANDOFF)/B/model_check.csv >> $(HANDOFF)/model_check.csv; \
	tail -n +2 $(HANDOFF)/C/model_check.csv >> $(HANDOFF)/model_check.csv; \
	exit $$status
