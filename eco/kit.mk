# Kit-update ECO on the frozen block
# Included after the stage keys of the Makefile, whose key, ECO_KEY, KLAYOUT_LEFS
# and CELL_GDS it uses.

KIT := build/kit
KIT_STAMPS := $(KIT)/stamps
KIT_LOGS := $(KIT)/logs
KIT_SIGNOFF_CONFIG := signoff/itchen_pdec_eco.toml
KIT_REPORT := build/signoff/itchen_pdec_eco/report.json

# The Liberty files are read but not keyed, as in synthesis: hashing the whole
# library at every make would cost more than the update itself.
KIT_KEY := $(call key,kit,eco/kit_update.py flow/rc.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/config.mk)
KIT_ECO_KEY := $(call key,$(KIT_KEY) $(ECO_KEY),eco/kit_eco.tcl eco/kit_finish.tcl flow/eco_common.tcl flow/eco_route.py flow/reroute_nets.py constraints/func.sdc flow/corners.tcl)
KIT_GDS_KEY := $(call key,$(KIT_ECO_KEY),flow/config.mk)

.PHONY: kit kit-eco kit-check kit-signoff
kit: $(KIT_STAMPS)/kit.$(KIT_KEY)
kit-eco: $(KIT_STAMPS)/gds.$(KIT_GDS_KEY)

# Run-time views of the updated kit
$(KIT_STAMPS)/kit.$(KIT_KEY):
	rm -f $(KIT_STAMPS)/kit.*
	mkdir -p $(KIT_STAMPS) $(KIT_LOGS)
	python3 eco/kit_update.py $(KIT) --rc flow/rc.tcl 2>&1 | tee $(KIT_LOGS)/kit_update.log
	touch $@

# ECO
# The frozen database must already be there: this never starts the main flow.
$(KIT_STAMPS)/eco.$(KIT_ECO_KEY): | $(KIT_STAMPS)/kit.$(KIT_KEY) $(BUILD)/9_eco.odb
	rm -f $(KIT_STAMPS)/eco.*
	cp $(BUILD)/9_eco.odb $(KIT)/frozen.odb
	cp $(BUILD)/1_synth.v $(KIT)/synth.v
	KIT_DIR=$(KIT) openroad -no_init -exit -threads $(KIT_CORES) eco/kit_eco.tcl 2>&1 | tee $(KIT_LOGS)/kit_eco.log
	python3 flow/eco_route.py $(KIT)/kit_eco_grt.odb $(KIT)/kit_eco_route.odb \
	  --drc $(KIT)/reports/kit_eco_drc.rpt --work $(KIT)/eco_route --threads $(KIT_CORES) \
	  2>&1 | tee $(KIT_LOGS)/kit_eco_route.log
	KIT_DIR=$(KIT) openroad -no_init -exit -threads $(KIT_CORES) eco/kit_finish.tcl 2>&1 | tee $(KIT_LOGS)/kit_finish.log
	sed 's/^kit ECO after/ECO after/' $(KIT_LOGS)/kit_finish.log > $(KIT_LOGS)/kit_finish_after.log
	need=$$(python3 flow/eco_misses.py $(KIT_LOGS)/kit_finish_after.log); \
	if [ "$$need" = yes ]; then \
	  $(MAKE) --no-print-directory kit-round2 || exit 1; \
	fi
	DB=$(KIT)/kit_eco.odb SPEF=$(KIT)/kit_eco.spef openroad -no_init -exit -threads $(KIT_CORES) scripts/check_clocks.tcl 2>&1 \
	  | tee $(KIT_LOGS)/kit_eco_clocks.log || echo "kit ECO: the clock check misses (see $(KIT_LOGS)/kit_eco_clocks.log)"
	touch $@

# Second round
# When the first round's extraction still misses, the same scripts run again
# in a folder of their own, whose frozen.odb is the first round's result (no
# banned cell is left in it, so nothing is replaced), and its results replace
# the first round's. The kit's run-time files are shared.
KIT_ROUND2 := $(KIT)/round2
.PHONY: kit-round2
kit-round2:
	rm -rf $(KIT_ROUND2)
	mkdir -p $(KIT_ROUND2)
	cp $(KIT)/kit_eco.odb $(KIT_ROUND2)/frozen.odb
	cp $(KIT)/rc.tcl $(KIT)/banned_cells.tcl $(KIT)/banned_cells.txt $(KIT)/rcx_patterns.rules $(KIT_ROUND2)/
	KIT_DIR=$(KIT_ROUND2) openroad -no_init -exit -threads $(KIT_CORES) eco/kit_eco.tcl 2>&1 | tee $(KIT_LOGS)/kit_eco2.log
	python3 flow/eco_route.py $(KIT_ROUND2)/kit_eco_grt.odb $(KIT_ROUND2)/kit_eco_route.odb \
	  --drc $(KIT_ROUND2)/reports/kit_eco_drc.rpt --work $(KIT_ROUND2)/eco_route --threads $(KIT_CORES) \
	  2>&1 | tee $(KIT_LOGS)/kit_eco2_route.log
	KIT_DIR=$(KIT_ROUND2) openroad -no_init -exit -threads $(KIT_CORES) eco/kit_finish.tcl 2>&1 | tee $(KIT_LOGS)/kit_finish2.log
	cp $(KIT_ROUND2)/kit_eco.odb $(KIT_ROUND2)/kit_eco.def $(KIT_ROUND2)/kit_eco.v $(KIT_ROUND2)/kit_eco.spef $(KIT)/

# GDS
$(KIT_STAMPS)/gds.$(KIT_GDS_KEY): | $(KIT_STAMPS)/eco.$(KIT_ECO_KEY)
	rm -f $(KIT_STAMPS)/gds.*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KIT)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(KIT))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(KIT)/kit_eco.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(KIT)/kit_eco.gds -rd tech_file=$(KIT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(KIT_LOGS)/kit_gds.log
	! grep -i 'error' $(KIT_LOGS)/kit_gds.log
	touch $@

# Hand-off views of the ECO database, one session per corner
KIT_VIEWS_KEY := $(call key,$(KIT_GDS_KEY),flow/views.tcl constraints/func.sdc constraints/shift.sdc)
.PHONY: kit-views
kit-views: $(KIT_STAMPS)/views.$(KIT_VIEWS_KEY)
$(KIT_STAMPS)/views.$(KIT_VIEWS_KEY): | $(KIT_STAMPS)/gds.$(KIT_GDS_KEY)
	rm -f $(KIT_STAMPS)/views.*
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(KIT)/kit_eco.odb VIEW_RULES=$(KIT)/rcx_patterns.rules VIEW_DIR=$(KIT)/views \
	    openroad -no_init -exit -threads $(KIT_VIEW_CORES) flow/views.tcl 2>&1 | tee $(KIT_LOGS)/kit_views_$$corner.log; \
	done
	touch $@

# Results
# All three run before the target fails, so that one miss does not hide another.
kit-check:
	status=0; \
	openroad -python -exit eco/check_eco.py banned $(KIT)/banned_cells.txt $(KIT)/kit_eco.odb || status=1; \
	openroad -python -exit eco/check_eco.py kept $(KIT)/frozen.odb $(KIT)/kit_eco.odb || status=1; \
	python3 eco/check_eco.py signoff $(KIT_REPORT) $(KIT)/kit_eco.odb || status=1; \
	python3 scripts/own_checks.py kit_clocks || status=1; \
	exit $$status

kit-signoff: kit-eco
	status=0; \
	signoff run $(KIT_SIGNOFF_CONFIG) -j $(KIT_SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory kit-check || status=1; \
	exit $$status
