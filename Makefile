SHELL = /bin/bash
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) signoff/pandeirox_mbd.toml

.DELETE_ON_ERROR:
.PHONY: all model bench mutants coverage scan-shift-power floorplan place cts route gds early check-floorplan picture final-picture check clean layout-check

all: place

# A stamp holds the checksums of a stage's source files and is rewritten only
# when one of them changes, so a stage is redone on new content, never on a
# newer date alone (a fresh clone or a touched file redoes nothing).
STAMP_DIR = build/stamps

define content_stamp
$(STAMP_DIR)/$(1).md5: FORCE
	@mkdir -p $(STAMP_DIR)
	@md5sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synthesis,$(wildcard rtl/*.sv constraints/*.sdc design.json tools/synth.tcl)))

include $(sort $(wildcard tools/*.mk))

# reference model: bank schedule at both lane counts, then the model's own tests
model:
	python3 model/bank_schedule.py
	python3 -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

# scan shift at 50% toggle against the column pass that the sign-off powers
scan-shift-power: $(PNR_DIR)/final.def
	python3 scripts/scan_shift_power.py --def $(PNR_DIR)/final.def --spef $(PNR_DIR)/final.spef \
	  --report build/signoff-full/report.json

# layout stages
floorplan: $(PNR_DIR)/2_power.def

place: $(PNR_DIR)/4_place.def

cts: $(PNR_DIR)/5_cts.def

route: $(PNR_DIR)/6_route.def

early: $(PNR_DIR)/4_place.def
	$(SIGNOFF) --early $(PNR_DIR)/4_place.def --out build/signoff-early-place

check-floorplan: $(PNR_DIR)/reports/check_floorplan.txt

# The routed layout is held to sign-off's own checks of constraints, macros, supplies, routing and slack,
# where a miss that signoff/pending lists still passes, and the final netlist is then proved.
LAYOUT_CHECKS = constrained,sdc,exceptions,macros,grid,routing,slack

layout-check: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	$(SIGNOFF) -D synth_dir=$(SYNTH_DIR) -D pnr_dir=$(PNR_DIR) --only $(LAYOUT_CHECKS) --out build/signoff-layout
	$(MAKE) --no-print-directory layout-equivalence

picture: $(PNR_DIR)/4_place.def scripts/layout_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/4_place.def LAYOUT_PNG=$(abspath $(PNR_DIR)/4_place.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# what CI runs on every landing
check: model bench mutants coverage fourstate probes place early check-floorplan check-chains scanshift equivalence layout-check check-hold-buffers

clean:
	rm -rf $(PNR_DIR) build/signoff-bench build/signoff-mutants build/signoff-coverage build/signoff-early-place

# final layout merged with the kit's cell and SRAM layouts
KIT = $(PDK_ROOT)/ihp-sg13g2
GDS_LAYERS = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

gds: $(PNR_DIR)/final.gds

# The layer technology gets the LEF files at run time, because KLayout reads the DEF through them. Some
# bit-cell kit cells are empty in the kit's own SRAM layouts, so those alone may stay empty.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def
	@mkdir -p $(PNR_DIR)/gds $(PNR_DIR)/logs
	sed 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $(GDS_LAYERS)/sg13g2.lyt > $(PNR_DIR)/gds/sg13g2.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=pandeirox_mbd -rd in_def=$(abspath $<) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(PNR_DIR)/gds/sg13g2.lyt) -rd layer_map=$(GDS_LAYERS)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }

final-picture: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PNG=$(abspath $(PNR_DIR)/final.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
