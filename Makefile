# Itchen-PDEC build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/config.mk

# Thread counts are pinned, since the router and the placer repeat a result
# exactly only at a fixed count. One flow at a time takes 14 of the 15 cores;
# the kit-update ECO runs beside the frozen block's sign-off with 8 threads
# while that takes 6 jobs, and the kit ECO's sign-off takes 8 jobs beside its
# views, which take 6 threads.
NUM_CORES := 14
KIT_CORES := 8
FROZEN_SIGNOFF_JOBS := 6
KIT_SIGNOFF_JOBS := 8
KIT_VIEW_CORES := 6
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
SYNTH_KEY := $(call key,$(SYNTH_DONT_USE),$(VERILOG_FILES) flow/config.mk flow/synth_names.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/load.tcl flow/floorplan.tcl flow/pins.tcl)
PDN_KEY := $(call key,$(FLOORPLAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),constraints/func.sdc flow/scan_replace.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl)
REPAIR_KEY := $(call key,$(PLACE_KEY),flow/rc.tcl flow/repair.tcl flow/report.tcl)
CTS_KEY := $(call key,$(REPAIR_KEY),constraints/func.sdc flow/corners.tcl flow/rc.tcl flow/cts.tcl flow/clock_balance.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),flow/constant_gates.tcl flow/route.tcl)
DROUTE_KEY := $(call key,$(ROUTE_KEY),flow/droute.tcl)
ECO_KEY := $(call key,$(DROUTE_KEY),constraints/func.sdc constraints/shift.sdc flow/rc.tcl flow/eco.tcl flow/eco_common.tcl flow/eco_route.py flow/reroute_nets.py flow/eco_finish.tcl flow/eco_misses.py)
GDS_KEY := $(call key,$(ECO_KEY),flow/config.mk)

.PHONY: synth floorplan pdn place repair cts route droute eco gds ci-flow clean-flow keys
keys:
	@echo synth.$(SYNTH_KEY) floorplan.$(FLOORPLAN_KEY) pdn.$(PDN_KEY) place.$(PLACE_KEY) \
	  repair.$(REPAIR_KEY) cts.$(CTS_KEY) route.$(ROUTE_KEY) droute.$(DROUTE_KEY) eco.$(ECO_KEY) gds.$(GDS_KEY)

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
pdn: $(STAMPS)/pdn.$(PDN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
repair: $(STAMPS)/repair.$(REPAIR_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
droute: $(STAMPS)/droute.$(DROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)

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

# Clock trees and repair at both corners
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/repair.$(REPAIR_KEY)
	rm -f $(STAMPS)/cts.*
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log
	touch $@

# Global routing, repair and fill
$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/route.*
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log
	touch $@

# Detailed routing
$(STAMPS)/droute.$(DROUTE_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/droute.*
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/8_droute.log
	touch $@

# Timing ECO on the extracted parasitics of the routed block
# When the first round's extraction still shows a miss (flow/eco_misses.py),
# a second round runs the same scripts on its result in a folder of its own,
# whose 8_final.odb is the first round's 9_eco.odb, and its results replace
# the first round's.
ROUND2 := $(BUILD)/eco_round2
$(STAMPS)/eco.$(ECO_KEY): | $(STAMPS)/droute.$(DROUTE_KEY)
	rm -f $(STAMPS)/eco.*
	rm -rf $(ROUND2)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	python3 flow/eco_route.py $(BUILD)/9_eco_grt.odb $(BUILD)/9_eco_route.odb \
	  --drc $(BUILD)/reports/9_eco_drc.rpt --work $(BUILD)/eco_route --threads $(NUM_CORES) \
	  2>&1 | tee $(LOGS)/9_eco_route.log
	$(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(LOGS)/9_eco_finish.log
	need=$$(python3 flow/eco_misses.py $(LOGS)/9_eco_finish.log); \
	if [ "$$need" = yes ]; then \
	  mkdir -p $(ROUND2) && cp $(BUILD)/9_eco.odb $(ROUND2)/8_final.odb && \
	  BUILD=$(ROUND2) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco2.log && \
	  python3 flow/eco_route.py $(ROUND2)/9_eco_grt.odb $(ROUND2)/9_eco_route.odb \
	    --drc $(ROUND2)/reports/9_eco_drc.rpt --work $(ROUND2)/eco_route --threads $(NUM_CORES) \
	    2>&1 | tee $(LOGS)/9_eco2_route.log && \
	  BUILD=$(ROUND2) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(LOGS)/9_eco2_finish.log && \
	  cp $(ROUND2)/9_eco.odb $(ROUND2)/9_eco.def $(ROUND2)/9_eco.v $(ROUND2)/9_eco.spef $(BUILD)/ || exit 1; \
	fi
	DB=$(BUILD)/9_eco.odb SPEF=$(BUILD)/9_eco.spef $(OPENROAD) scripts/check_clocks.tcl 2>&1 \
	  | tee $(LOGS)/9_eco_clocks.log || echo "ECO: the clock check misses (see $(LOGS)/9_eco_clocks.log)"
	touch $@

# GDS
# KLayout's technology file takes its LEF paths from the DEF's folder, so the
# run-time copy is written for build/flow. The fakeram views have no layout.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(STAMPS)/gds.$(GDS_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/gds.*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(BUILD))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/9_eco.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD)/9_eco.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/9_gds.log
	! grep -i 'error' $(LOGS)/9_gds.log
	touch $@

# Hand-off views
# One session per corner, since a timing model written with several corners
# loaded takes the slow corner's delays.
VIEWS_KEY := $(call key,$(ECO_KEY),flow/views.tcl constraints/func.sdc constraints/shift.sdc)
.PHONY: views
views: $(STAMPS)/views.$(VIEWS_KEY)
$(STAMPS)/views.$(VIEWS_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/views.*
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_$$corner.log; \
	done
	touch $@

# The kit update's targets; included here, since the hand-off below names
# their stamps as prerequisites, which make expands as it reads the rule.
include eco/kit.mk

# Hand-off
# GDS, netlist, SDC of each mode, abstract, timing models and SPEF at SS, TT
# and FF, and the sign-off verdict, for chip integration.
HANDOFF := build/handoff
HANDOFF_VIEWS := itchen_pdec.v itchen_pdec.lef itchen_pdec_func.sdc itchen_pdec_shift.sdc \
  $(foreach corner,SS TT FF,itchen_pdec_$(corner).lib itchen_pdec_$(corner).spef)
.PHONY: handoff
handoff: | $(STAMPS)/views.$(VIEWS_KEY) $(STAMPS)/gds.$(GDS_KEY) $(KIT_STAMPS)/views.$(KIT_VIEWS_KEY)
	rm -rf $(HANDOFF)/frozen $(HANDOFF)/eco
	mkdir -p $(HANDOFF)/frozen $(HANDOFF)/eco
	cp $(BUILD)/9_eco.gds $(HANDOFF)/frozen/itchen_pdec.gds
	cp $(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/frozen/
	python3 scripts/handoff_verdict.py build/signoff/itchen_pdec/report.json > $(HANDOFF)/frozen/signoff.txt
	cp $(KIT)/kit_eco.gds $(HANDOFF)/eco/itchen_pdec.gds
	cp $(addprefix $(KIT)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/eco/
	python3 scripts/handoff_verdict.py $(KIT_REPORT) > $(HANDOFF)/eco/signoff.txt

# Pictures of the routed block
.PHONY: pictures
pictures: | $(STAMPS)/eco.$(ECO_KEY)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl 2>&1 | tee $(LOGS)/9_pictures.log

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
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci: model-test check-cases bench x-reset ci-flow

# Sign-off
# The command's verdict comes first; our own checks then cover what it does not
# measure, and their misses stand in signoff/pending as own_ rows.
.PHONY: signoff own-checks scan-flush x-reset
# Every step runs before the target fails, so that one miss does not hide
# another: the frozen block, the kit-update ECO on it, the hand-off views of
# both, and our own checks.
# The frozen block's sign-off and the kit-update ECO, which starts from the
# same database, run side by side.
# The kit ECO's hand-off views are written beside its sign-off.
signoff: gds views pictures
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FROZEN_SIGNOFF_JOBS) --record > $(LOGS)/signoff_frozen.log 2>&1 & frozen=$$!; \
	$(MAKE) --no-print-directory kit-eco || status=1; \
	wait $$frozen || status=1; \
	cat $(LOGS)/signoff_frozen.log; \
	$(MAKE) --no-print-directory kit-views > $(KIT_LOGS)/kit_views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory kit-signoff || status=1; \
	wait $$views || status=1; \
	cat $(KIT_LOGS)/kit_views.log; \
	$(MAKE) --no-print-directory handoff || status=1; \
	python3 scripts/own_checks.py || status=1; \
	exit $$status

own-checks:
	python3 scripts/own_checks.py

scan-flush:
	python3 scripts/scan_flush.py $(BUILD)/9_eco.v

x-reset:
	python3 scripts/x_reset.py
