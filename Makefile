SHELL = /bin/bash
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) signoff/pandeirox_mbd.toml

.DELETE_ON_ERROR:
.PHONY: all model bench floorplan place cts route early check-floorplan picture check clean

all: place

include $(sort $(wildcard tools/*.mk))

# reference model: bank schedule at both lane counts, then the model's own tests
model:
	python3 model/bank_schedule.py
	python3 -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/bench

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
check: model bench place early check-floorplan

clean:
	rm -rf $(PNR_DIR) build/bench build/signoff-early-place
