SYNTH_DIR ?= build/synth
EQUIVALENCE_DIR ?= $(SYNTH_DIR)/equivalence

.PHONY: equivalence

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with copies of its inputs one level down.
equivalence: $(SYNTH_DIR)/pandeirox_mbd.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(SYNTH_DIR)/pandeirox_mbd.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp $(SYNTH_DIR)/reference/pandeirox_mbd.v $(EQUIVALENCE_DIR)/in/reference.v
	cp $(SYNTH_DIR)/reference/pandeirox_mbd.v.boxes $(EQUIVALENCE_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e "s|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml
