LANES ?= 4
SYNTH_DIR ?= build/synth

.PHONY: synth synth-lanes2 synth-units

synth: $(SYNTH_DIR)/pandeirox_mbd.v

$(SYNTH_DIR)/pandeirox_mbd.v: $(STAMP_DIR)/synthesis.md5
	@mkdir -p $(SYNTH_DIR)
	LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

synth-lanes2:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth LANES=2 SYNTH_DIR=build/synth/lanes2

# unit modules kept as hierarchy, for the size table of the specification
SYNTH_UNITS_DIR ?= $(SYNTH_DIR)/units

$(eval $(call content_stamp,synthesis-units,$(wildcard rtl/*.sv constraints/*.sdc design.json tools/synth_units.tcl)))

synth-units: $(SYNTH_UNITS_DIR)/unit_cells.txt

$(SYNTH_UNITS_DIR)/unit_cells.txt: $(STAMP_DIR)/synthesis-units.md5
	@mkdir -p $(SYNTH_UNITS_DIR)
	LANES=$(LANES) SYNTH_UNITS_DIR=$(SYNTH_UNITS_DIR) gatesyn tools/synth_units.tcl > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_UNITS_DIR)/synth.log
	@cat $@
