# Limoges-MHD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Pin the thread count, at most 8
THREADS := 8

# Blocks: mhd at three bins, and its four-bin derivative mhd4
DESIGN ?= mhd
ifeq ($(DESIGN),mhd)
OUT := build
BUILD := $(CURDIR)/build/flow
VIEWS := $(CURDIR)/build/views
RESULTS := build/signoff
SYNTH_TAG := 3
TOP_RTL :=
ORFS_DESIGN := VERILOG_TOP_PARAMS="NUM_BINS 3"
CLOCK_LAYERS := Metal2-Metal5
TREE_BALANCE := placement
else ifeq ($(DESIGN),mhd4)
OUT := build/mhd4
BUILD := $(CURDIR)/build/mhd4/flow
VIEWS := $(CURDIR)/build/mhd4/views
RESULTS := build/mhd4/signoff
SYNTH_TAG := mhd4
TOP_RTL := rtl/mhd4/mhd4.sv flow/scripts/mhd4_top.tcl
ORFS_DESIGN := DESIGN_NAME=mhd4 VERILOG_TOP_PARAMS= SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/scripts/mhd4_top.tcl
CLOCK_LAYERS := Metal4-TopMetal1
TREE_BALANCE := global_route
else ifeq ($(DESIGN),mhd4_160)
# The speed grade: mhd4 at 6.25 ns, on mhd4's die and pins. Its stages run
# the released scripts through flow/scripts/grade.tcl, which reads the grade's
# constraints in place of the released ones, so that the released blocks keep
# their stage keys.
OUT := build/mhd4_160
BUILD := $(CURDIR)/build/mhd4_160/flow
VIEWS := $(CURDIR)/build/mhd4_160/views
RESULTS := build/mhd4_160/signoff
SYNTH_TAG := mhd4_160
TOP_RTL := rtl/mhd4_160/mhd4_160.sv flow/scripts/grade_top.tcl
ORFS_DESIGN := DESIGN_NAME=mhd4_160 VERILOG_TOP_PARAMS= SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/scripts/grade_top.tcl \
	SDC_FILE=$(CURDIR)/constraints/mhd4_160/mhd_func.sdc
CLOCK_LAYERS := Metal4-TopMetal1
TREE_BALANCE := global_route
GRADE := mhd4_160
else
$(error DESIGN is mhd, mhd4 or mhd4_160, not $(DESIGN))
endif
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Stage inputs
RTL := $(sort $(wildcard rtl/*.sv))
ifdef GRADE
GRADE_ECO_SCRIPT := flow/scripts/grade_eco.sh
FUNC_SDC := constraints/$(GRADE)/mhd_func.sdc
SESSION := flow/scripts/open.tcl flow/scripts/grade.tcl $(FUNC_SDC) constraints/$(GRADE)/mhd_flow.sdc constraints/mhd_flow_targets.sdc
else
FUNC_SDC := constraints/mhd_func.sdc
SESSION := flow/scripts/open.tcl constraints/mhd_func.sdc constraints/mhd_flow.sdc constraints/mhd_flow_targets.sdc
endif

# Hash the names and contents of a list of files, and a key before them
content_key = $(shell (echo "$(1)"; for f in $(2); do echo "$$f"; cat "$$f"; done) | sha256sum | cut -c1-16)

SYNTH_KEY := $(call content_key,$(SYNTH_TAG),$(RTL) $(TOP_RTL) flow/config.mk $(FUNC_SDC))
FLOORPLAN_KEY := $(call content_key,$(SYNTH_KEY),$(SESSION) flow/scripts/floorplan.tcl)
SCAN_KEY := $(call content_key,$(FLOORPLAN_KEY),$(SESSION) flow/scripts/scan.tcl)
PDN_KEY := $(call content_key,$(SCAN_KEY),$(SESSION) flow/scripts/pdn.tcl)
GLOBAL_KEY := $(call content_key,$(PDN_KEY),$(SESSION) flow/scripts/global_place.tcl)
STITCH_KEY := $(call content_key,$(GLOBAL_KEY),$(SESSION) flow/scripts/stitch.tcl)
PLACE_KEY := $(call content_key,$(STITCH_KEY),$(SESSION) flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/clock_leaves.tcl constraints/mhd_shift.sdc)
CTS_KEY := $(call content_key,$(PLACE_KEY) $(TREE_BALANCE),$(SESSION) flow/scripts/cts.tcl)
ROUTE_KEY := $(call content_key,$(CTS_KEY) $(CLOCK_LAYERS),$(SESSION) flow/scripts/route.tcl flow/scripts/macro_diodes.tcl)
ECO_KEY := $(call content_key,$(ROUTE_KEY) $(CLOCK_LAYERS),$(SESSION) flow/scripts/eco.tcl flow/scripts/clock_eco.tcl constraints/mhd_shift.sdc $(GRADE_ECO_SCRIPT) flow/scripts/antenna.tcl flow/scripts/patch.tcl)
GDS_KEY := $(call content_key,$(ECO_KEY),flow/scripts/fill.tcl flow/scripts/density.py)
ifdef GRADE
VIEWS_CHECKS := tests/$(GRADE)/run.sh
VIEWS_KEY := $(call content_key,$(GDS_KEY),flow/scripts/views.tcl $(sort $(wildcard tests/views/*)) $(sort $(wildcard tests/$(GRADE)/*)))
else
# A grade's files in tests/views are left out of the released blocks' key
VIEWS_CHECKS := tests/views/run.sh
VIEWS_KEY := $(call content_key,$(GDS_KEY),flow/scripts/views.tcl $(sort $(filter-out tests/views/mhd4_160_%,$(wildcard tests/views/*))))
endif

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) $(ORFS_DESIGN) \
	VERILOG_FILES="$(abspath $(RTL) $(filter %.sv,$(TOP_RTL)))"
export MHD_BUILD := $(BUILD)
export MHD_DESIGN := $(DESIGN)
export MHD_CLOCK_LAYERS := $(CLOCK_LAYERS)
export MHD_TREE_BALANCE := $(TREE_BALANCE)
export MHD_THREADS := $(THREADS)
export MHD_SYNTH_ODB := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base/1_synth.odb
OPENROAD := openroad -no_init -exit -threads $(THREADS)
# Run an OpenROAD script; a grade runs it through its session
ifdef GRADE
run_script = MHD_SCRIPT=$(1) $(OPENROAD) flow/scripts/grade.tcl
else
run_script = $(OPENROAD) $(1)
endif
PYTHON := $(or $(PYTHON_EXE),python3)

# Run a stage script into its log
stage = mkdir -p $(LOGS) && rm -f $(STAMPS)/$(1).* && \
	$(call run_script,flow/scripts/$(1).tcl) 2>&1 | tee $(LOGS)/$(1).log

.PHONY: synth floorplan global_place stitch place cts route eco gds views signoff early check-floorplan ci-flow clean-flow

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/pdn.$(PDN_KEY)
global_place: $(STAMPS)/global_place.$(GLOBAL_KEY)
stitch: $(STAMPS)/stitch.$(STITCH_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)
views: $(STAMPS)/views.$(VIEWS_KEY)

# Synthesis by OpenROAD-flow-scripts
$(STAMPS)/synth.$(SYNTH_KEY):
	mkdir -p $(STAMPS) $(LOGS)
	rm -f $(STAMPS)/synth.*
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/synth.log
	touch $@

# Floorplan, scan replacement and power grid
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	$(call stage,floorplan)
	touch $@

$(STAMPS)/scan.$(SCAN_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call stage,scan)
	touch $@

$(STAMPS)/pdn.$(PDN_KEY): $(STAMPS)/scan.$(SCAN_KEY)
	$(call stage,pdn)
	touch $@

# Placement
$(STAMPS)/global_place.$(GLOBAL_KEY): $(STAMPS)/pdn.$(PDN_KEY)
	$(call stage,global_place)
	touch $@

$(STAMPS)/stitch.$(STITCH_KEY): $(STAMPS)/global_place.$(GLOBAL_KEY)
	$(call stage,stitch)
	touch $@

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/stitch.$(STITCH_KEY)
	$(call stage,place)
	MHD_MODE=func $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_func.log
	MHD_MODE=shift $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_shift.log
	touch $@

# Clock tree
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	$(call stage,cts)
	MHD_STAGE=4_cts MHD_MODE=func $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_cts_func.log
	MHD_STAGE=4_cts MHD_MODE=shift $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_cts_shift.log
	touch $@

# Routing
$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/cts.$(CTS_KEY)
	$(call stage,route)
	MHD_STAGE=6_final MHD_MODE=func $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_final_func.log
	MHD_STAGE=6_final MHD_MODE=shift $(call run_script,flow/scripts/report.tcl) 2>&1 | tee $(LOGS)/report_final_shift.log
	touch $@

# Layout pictures: placement by unit, clock tree, routed layout
.PHONY: images
images: route
	for stage in 3_place 4_cts 6_final; do \
		MHD_STAGE=$$stage QT_QPA_PLATFORM=offscreen $(call run_script,flow/scripts/image.tcl) 2>&1 | tee $(LOGS)/image_$$stage.log; \
		for picture in $(BUILD)/$${stage}_*.png; do \
			convert $$picture -colors 16 PNG8:$$picture; \
		done; \
	done

# Clock-tree mends and setup ECO on the routed database, diodes for what its
# antenna rounds left, metal patches for the block's listed DRC markers, then
# both modes on its extraction
$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	$(call stage,eco)
	$(if $(GRADE),$(GRADE_ECO_SCRIPT) $(BUILD) $(OPENROAD) 2>&1 | tee $(LOGS)/grade_eco.log)
	$(call run_script,flow/scripts/antenna.tcl) 2>&1 | tee $(LOGS)/antenna.log
	$(call run_script,flow/scripts/patch.tcl) 2>&1 | tee $(LOGS)/patch.log
	MHD_MODE=func $(call run_script,flow/scripts/eco.tcl) 2>&1 | tee $(LOGS)/eco_func.log
	MHD_MODE=shift $(call run_script,flow/scripts/eco.tcl) 2>&1 | tee $(LOGS)/eco_shift.log
	touch $@

# GDS of the ECO database, the SRAM layouts merged
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
$(STAMPS)/gds.$(GDS_KEY): $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/gds.* $(BUILD)/7_eco.gds
	$(call run_script,flow/scripts/fill.tcl) 2>&1 | tee $(LOGS)/fill.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/7_eco_fill.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)" \
		-rd seal_file="" -rd out_file=$(BUILD)/7_eco.gds -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	mkdir -p $(BUILD)/reports
	$(PYTHON) flow/scripts/density.py $(BUILD)/7_eco.gds $(BUILD)/reports/density.rpt 2>&1 | tee $(LOGS)/density.log
	touch $@

# Hand-off views, one OpenROAD session each, then the integrator checks
$(STAMPS)/views.$(VIEWS_KEY): $(STAMPS)/gds.$(GDS_KEY)
	rm -f $(STAMPS)/views.*
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for view in slow fast abstract func shift; do \
		MHD_VIEW=$$view MHD_VIEWS=$(VIEWS) $(call run_script,flow/scripts/views.tcl) 2>&1 | tee $(LOGS)/views_$$view.log; \
	done
	$(VIEWS_CHECKS) $(VIEWS) 2>&1 | tee $(LOGS)/views_checks.log
	touch $@

# Sign-off from a clean checkout
# Both blocks are built side by side, each into its own log. Every part runs
# even when an earlier one fails, and the target fails if any did.
include tests/scan_shift/Makefile.inc tests/xcheck/Makefile.inc

BLOCKS := mhd mhd4 mhd4_160
# At most two 8-thread builds at once on the 15 cores
SLOTS := 2

# Run a target for each block into build/<target>_<block>.log, at most SLOTS
# at once, a block starting as another ends; fail if any failed
define each_block
	mkdir -p build; \
	status=0; running=(); \
	for block in $(BLOCKS); do \
		while [ $${#running[@]} -ge $(SLOTS) ]; do \
			wait -n -p ended "$${running[@]}" || status=1; \
			running=($$(for pid in "$${running[@]}"; do [ $$pid = $$ended ] || echo $$pid; done)); \
		done; \
		echo "$(1): $$block, log build/$(1)_$$block.log"; \
		$(MAKE) --no-print-directory DESIGN=$$block $(2) > build/$(1)_$$block.log 2>&1 & \
		running+=($$!); \
	done; \
	for pid in "$${running[@]}"; do wait $$pid || status=1; done
endef

signoff:
	$(call each_block,signoff,signoff-block); \
	for block in $(BLOCKS); do \
		echo "signoff: $$block"; \
		grep -E '^SIGNOFF|^scan-sim:.*(PASS|FAIL)|^xcheck:.*(PASS|FAIL)|^clock report: [0-9]|^views: [0-9]|^antenna check: (PASS|FAIL)' build/signoff_$$block.log || true; \
	done; \
	exit $$status

# Sign-off of one block. Its record check compares the run's main figures
# with the block's row in runs/signoff.csv, so a release build can fail it.
.PHONY: signoff-block
signoff-block:
	$(MAKE) --no-print-directory views images
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 --out $(RESULTS)/full || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory antenna-check || status=1; \
	exit $$status

# Write the block's main figures into runs/signoff.csv again, by hand, after
# a change that moves them on purpose; commit the file with that change.
# Never part of make signoff or CI.
.PHONY: record
record:
	$(MAKE) --no-print-directory views images
	signoff run signoff/$(DESIGN).toml -j 8 --record --out $(RESULTS)/record

# Clock tree figures of the ECO database against the block's targets
.PHONY: clock-report
clock-report: eco
	$(call run_script,flow/scripts/clock_report.tcl) 2>&1 | tee $(LOGS)/clock_report.log

# The kit's cumulative antenna rule on the GDS, with the SRAMs' own metal
# and gates, each diode or driver counted only from the metal that joins it.
# Sign-off's antenna check reads the SRAMs' abstracts and does not see those.
.PHONY: antenna-check test-antenna
antenna-check: gds
	flow/scripts/antenna_check.sh $(BUILD)/7_eco.gds $(DESIGN) $(OUT)/antenna $(THREADS) $(BUILD)/7_eco.odb 2>&1 | tee $(LOGS)/antenna_check.log

# The antenna check on three small layouts, two that it must fail
test-antenna:
	tests/antenna/run.sh build/antenna_test

# Checks
early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out $(RESULTS)/early -j $(THREADS)

# Checks of every landing: model, antenna check, bench, coverage, mutants, flow to placement
.PHONY: test test-model test-function scan-sim-placed
test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(RESULTS)/function -j 8

# The placed database already has its chains, so CI shifts through them
scan-sim-placed: place
	THREADS=$(THREADS) tests/scan_shift/run.sh $(BUILD)/3_place.odb $(OUT)/scan_shift_placed

# Both blocks side by side, each into its own log
.PHONY: test-block
test-block: test-function ci-flow check-floorplan early xcheck scan-sim-placed
	@echo "test: $(DESIGN): 6 passed, 0 failed"

test: test-model test-antenna
	$(call each_block,test,test-block); \
	for block in $(BLOCKS); do \
		grep -E '^SIGNOFF|^test: ' build/test_$$block.log || true; \
		grep -q "^test: $$block: 6 passed" build/test_$$block.log || { echo "test: $$block FAILED, last lines of build/test_$$block.log:"; tail -40 build/test_$$block.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "test: model, antenna check and 6 checks on each of $(BLOCKS) passed, 0 failed"; \
	exit $$status

check-floorplan: place
	$(call run_script,tests/check_floorplan.tcl) 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: $(STAMPS)/global_place.$(GLOBAL_KEY)
	MHD_MODE=func $(call run_script,flow/scripts/check_global_place.tcl) 2>&1 | tee $(LOGS)/check_global_place_func.log
	MHD_MODE=shift $(call run_script,flow/scripts/check_global_place.tcl) 2>&1 | tee $(LOGS)/check_global_place_shift.log

clean-flow:
	rm -rf $(BUILD)

# Supply feed points for sign-off's static drop, from the power grid
.PHONY: power-sources
power-sources: floorplan
	MHD_SOURCES=$(CURDIR)/signoff/$(DESIGN)_power.toml $(call run_script,flow/scripts/power_sources.tcl) 2>&1 | tee $(LOGS)/power_sources.log
