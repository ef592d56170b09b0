PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_SHELL = laypnr -exit -no_splash -threads $(PNR_THREADS)

FLOW_LIB = flow/lib/common.tcl
BLOCK_SETUP = flow/pandeirox_mbd/setup.tcl
NETLIST = $(SYNTH_DIR)/pandeirox_mbd.v
CONSTRAINTS = $(wildcard constraints/*.sdc)

# Each stage depends on a checksum stamp of its scripts and constraints (see the root Makefile), so a
# stage is redone when their content changes and never for a date alone.
LAYOUT_COMMON = $(FLOW_LIB) $(BLOCK_SETUP)
$(eval $(call content_stamp,floorplan,flow/lib/floorplan.tcl flow/pandeirox_mbd/floorplan.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,power,flow/lib/power.tcl flow/lib/trunks.tcl flow/pandeirox_mbd/power.tcl $(LAYOUT_COMMON)))
$(eval $(call content_stamp,scan,flow/lib/scan.tcl $(LAYOUT_COMMON)))
$(eval $(call content_stamp,place,flow/lib/place.tcl flow/lib/stitch.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,cts,flow/lib/cts.tcl flow/pandeirox_mbd/clock.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,route,flow/lib/route.tcl flow/pandeirox_mbd/route.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,eco,flow/pandeirox_mbd/eco.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,finish,flow/lib/finish.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))

# run one stage script, with its log under logs/
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(NETLIST) $(PNR_SHELL) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(STAMP_DIR)/floorplan.md5 $(NETLIST)
	$(call pnr_stage,flow/lib/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_power.odb $(PNR_DIR)/2_power.def $(PNR_DIR)/power_sources.toml &: $(STAMP_DIR)/power.md5 $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,flow/lib/power.tcl,2_power)

$(PNR_DIR)/3_scan.odb $(PNR_DIR)/3_scan.def &: $(STAMP_DIR)/scan.md5 $(PNR_DIR)/2_power.odb
	$(call pnr_stage,flow/lib/scan.tcl,3_scan)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: $(STAMP_DIR)/place.md5 $(PNR_DIR)/3_scan.odb
	$(call pnr_stage,flow/lib/place.tcl,4_place)

$(PNR_DIR)/5_cts.odb $(PNR_DIR)/5_cts.def &: $(STAMP_DIR)/cts.md5 $(PNR_DIR)/4_place.odb
	$(call pnr_stage,flow/lib/cts.tcl,5_cts)

$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_route.def &: $(STAMP_DIR)/route.md5 $(PNR_DIR)/5_cts.odb
	$(call pnr_stage,flow/lib/route.tcl,6_route)

$(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def &: $(STAMP_DIR)/eco.md5 $(PNR_DIR)/6_route.odb
	$(call pnr_stage,flow/pandeirox_mbd/eco.tcl,7_eco)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def &: $(STAMP_DIR)/finish.md5 $(PNR_DIR)/7_eco.odb
	$(call pnr_stage,flow/lib/finish.tcl,final)

# the project's own floorplan check on the placed database
$(PNR_DIR)/reports/check_floorplan.txt: scripts/check_floorplan.tcl $(PNR_DIR)/4_place.odb
	@mkdir -p $(PNR_DIR)/reports
	PNR_DIR=$(PNR_DIR) $(PNR_SHELL) scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB" $@.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|^generated-by" $@.log > $@
	@cat $@

# netlist of the final layout, read back from the DEF that sign-off reads
$(PNR_DIR)/final.v: $(PNR_DIR)/final.def
	@mkdir -p $(PNR_DIR)/logs
	printf 'read_lef %s\nread_lef %s\n' $(GDS_LEFS) > $(PNR_DIR)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) >> $(PNR_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(PNR_DIR)/write_netlist.tcl > $(PNR_DIR)/logs/write_netlist.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/write_netlist.log; exit 1; }

# The final netlist is proved against the reference that synthesis wrote from the RTL, with scan_en held
# at 0 as in the synthesized netlist's proof, and in the same resolved-folder layout.
LAYOUT_EQUIVALENCE_DIR ?= $(PNR_DIR)/equivalence

.PHONY: layout-equivalence

layout-equivalence: $(PNR_DIR)/final.v
	rm -rf $(LAYOUT_EQUIVALENCE_DIR)
	mkdir -p $(LAYOUT_EQUIVALENCE_DIR)/in
	cp $(PNR_DIR)/final.v $(LAYOUT_EQUIVALENCE_DIR)/in/netlist.v
	cp $(SYNTH_DIR)/reference/pandeirox_mbd.v $(LAYOUT_EQUIVALENCE_DIR)/in/reference.v
	cp $(SYNTH_DIR)/reference/pandeirox_mbd.v.boxes $(LAYOUT_EQUIVALENCE_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/stages $(LAYOUT_EQUIVALENCE_DIR)/in/stages
	sed -e "s|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g" tools/equivalence.yaml > $(LAYOUT_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(LAYOUT_EQUIVALENCE_DIR)) && eqcheck --config job.yaml
