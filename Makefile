# Limoges-MHD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Pin the thread count, at most 8
THREADS := 4
NUM_BINS ?= 3

ifeq ($(NUM_BINS),3)
BUILD := $(CURDIR)/build/flow
else
BUILD := $(CURDIR)/build/flow/bins$(NUM_BINS)
endif
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Stage inputs
RTL := $(sort $(wildcard rtl/*.sv))
SESSION := flow/scripts/open.tcl constraints/mhd_func.sdc constraints/mhd_flow.sdc

# Hash the names and contents of a list of files, and a key before them
content_key = $(shell (echo "$(1)"; for f in $(2); do echo "$$f"; cat "$$f"; done) | sha256sum | cut -c1-16)

SYNTH_KEY := $(call content_key,$(NUM_BINS),$(RTL) flow/config.mk constraints/mhd_func.sdc)
FLOORPLAN_KEY := $(call content_key,$(SYNTH_KEY),$(SESSION) flow/scripts/floorplan.tcl)
SCAN_KEY := $(call content_key,$(FLOORPLAN_KEY),$(SESSION) flow/scripts/scan.tcl)
PDN_KEY := $(call content_key,$(SCAN_KEY),$(SESSION) flow/scripts/pdn.tcl)
GLOBAL_KEY := $(call content_key,$(PDN_KEY),$(SESSION) flow/scripts/global_place.tcl)
PLACE_KEY := $(call content_key,$(GLOBAL_KEY),$(SESSION) flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/image.tcl constraints/mhd_shift.sdc)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) VERILOG_TOP_PARAMS="NUM_BINS $(NUM_BINS)" \
	VERILOG_FILES="$(abspath $(RTL))"
export MHD_BUILD := $(BUILD)
export MHD_THREADS := $(THREADS)
export MHD_SYNTH_ODB := $(BUILD)/orfs/results/ihp-sg13g2/mhd/base/1_synth.odb
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Run a stage script into its log
stage = mkdir -p $(LOGS) && rm -f $(STAMPS)/$(1).* && \
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: synth floorplan global_place place early check-floorplan ci-flow clean-flow

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/pdn.$(PDN_KEY)
global_place: $(STAMPS)/global_place.$(GLOBAL_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)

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

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/global_place.$(GLOBAL_KEY)
	$(call stage,place)
	MHD_MODE=func $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(LOGS)/report_func.log
	MHD_MODE=shift $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(LOGS)/report_shift.log
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/image.tcl 2>&1 | tee $(LOGS)/image.log
	convert $(BUILD)/3_place_full.png -colors 16 PNG8:$(BUILD)/3_place.png
	touch $@

# Checks
early: place
	signoff run signoff/mhd.toml --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

# Checks of every landing: model, bench, coverage, mutants, flow to placement
.PHONY: test test-model test-function
test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-function:
	signoff run signoff/mhd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

test: test-model test-function ci-flow check-floorplan early
	@echo "test: 5 passed, 0 failed"

check-floorplan: place
	MHD_SCAN_STITCHED=0 $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: $(STAMPS)/global_place.$(GLOBAL_KEY)
	MHD_MODE=func $(OPENROAD) flow/scripts/check_global_place.tcl 2>&1 | tee $(LOGS)/check_global_place_func.log
	MHD_MODE=shift $(OPENROAD) flow/scripts/check_global_place.tcl 2>&1 | tee $(LOGS)/check_global_place_shift.log

clean-flow:
	rm -rf $(BUILD)

# Supply feed points for sign-off's static drop, from the power grid
.PHONY: power-sources
power-sources: floorplan
	$(OPENROAD) flow/scripts/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log
