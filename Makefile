# Itchen-PDEC build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/config.mk

NUM_CORES := 8
BUILD := build/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

export FLOW_HOME PLATFORM_DIR NUM_CORES BUILD

# Stage keys
# Each stage is keyed on the contents of its inputs and the key of the stage before,
# so editing a script reruns that stage and those after it, whatever the timestamps.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call key,$(SYNTH_DONT_USE),$(VERILOG_FILES) flow/config.mk)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/load.tcl flow/floorplan.tcl flow/pins.tcl)
PDN_KEY := $(call key,$(FLOORPLAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),constraints/func.sdc flow/scan_replace.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl)
REPAIR_KEY := $(call key,$(PLACE_KEY),flow/repair.tcl flow/report.tcl)

.PHONY: synth floorplan pdn place repair ci-flow clean-flow
synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
pdn: $(STAMPS)/pdn.$(PDN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
repair: $(STAMPS)/repair.$(REPAIR_KEY)

# Synthesis
$(STAMPS)/synth.$(SYNTH_KEY):
	rm -rf $(ORFS_WORK) $(STAMPS)/synth.*
	mkdir -p $(STAMPS) $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' NUM_CORES=$(NUM_CORES) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	touch $@

# Floorplan, macros and pins
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.*
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	touch $@

# Power grid and taps
$(STAMPS)/pdn.$(PDN_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/pdn.*
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	touch $@

# Scan flops and placement
$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/pdn.$(PDN_KEY)
	rm -f $(STAMPS)/place.*
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	touch $@

# Repair and reports
$(STAMPS)/repair.$(REPAIR_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/repair.*
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/5_repair.log
	touch $@

# CI part of the flow
# Any STA warning (a constraint that matches nothing) or check_setup line (an
# unconstrained endpoint) fails the run.
ci-flow: place
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/4_check.log
	! grep -E '^(\[WARNING STA|\[ERROR|Warning:|Error:)' $(LOGS)/4_check.log
	signoff run signoff/itchen_pdec.toml --early $(BUILD)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/4_place.odb

clean-flow:
	rm -rf $(BUILD)

# Model, cases and bench
SIGNOFF_CONFIG := signoff/itchen_pdec.toml

.PHONY: cases model-test check-cases bench ci
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q model

# The committed cases must be exactly what the model writes.
check-cases: cases
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,goals,mutants --out build/signoff/bench

ci: model-test check-cases bench ci-flow
