SHELL = /bin/bash
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) signoff/pandeirox_mbd.toml

.DELETE_ON_ERROR:
.PHONY: all model bench mutants floorplan place cts route early check-floorplan picture check clean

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

# layout stages
floorplan: $(PNR_DIR)/2_power.def

place: $(PNR_DIR)/4_place.def

cts: $(PNR_DIR)/5_cts.def

route: $(PNR_DIR)/6_route.def

early: $(PNR_DIR)/4_place.def
	$(SIGNOFF) --early $(PNR_DIR)/4_place.def --out build/signoff-early-place

check-floorplan: $(PNR_DIR)/reports/check_floorplan.txt

picture: $(PNR_DIR)/4_place.def scripts/layout_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/4_place.def LAYOUT_PNG=$(abspath $(PNR_DIR)/4_place.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# what CI runs on every landing
check: model bench mutants fourstate place early check-floorplan equivalence

clean:
	rm -rf $(PNR_DIR) build/signoff-bench build/signoff-mutants build/signoff-early-place
