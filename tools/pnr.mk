PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_SHELL = laypnr -exit -no_splash -threads $(PNR_THREADS)

FLOW_LIB = flow/lib/common.tcl
BLOCK_SETUP = flow/pandeirox_mbd/setup.tcl
NETLIST = $(SYNTH_DIR)/pandeirox_mbd.v
CONSTRAINTS = $(wildcard constraints/*.sdc)

# run one stage script, with its log under logs/
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(NETLIST) $(PNR_SHELL) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: flow/lib/floorplan.tcl flow/pandeirox_mbd/floorplan.tcl \
    $(FLOW_LIB) $(BLOCK_SETUP) $(NETLIST) $(CONSTRAINTS)
	$(call pnr_stage,flow/lib/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_power.odb $(PNR_DIR)/2_power.def $(PNR_DIR)/power_sources.toml &: flow/lib/power.tcl \
    flow/lib/trunks.tcl flow/pandeirox_mbd/power.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,flow/lib/power.tcl,2_power)

$(PNR_DIR)/3_scan.odb $(PNR_DIR)/3_scan.def &: flow/lib/scan.tcl $(PNR_DIR)/2_power.odb
	$(call pnr_stage,flow/lib/scan.tcl,3_scan)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: flow/lib/place.tcl $(PNR_DIR)/3_scan.odb
	$(call pnr_stage,flow/lib/place.tcl,4_place)

$(PNR_DIR)/5_cts.odb $(PNR_DIR)/5_cts.def &: flow/lib/cts.tcl flow/pandeirox_mbd/clock.tcl flow/pandeirox_mbd/timing.tcl $(CONSTRAINTS) $(PNR_DIR)/4_place.odb
	$(call pnr_stage,flow/lib/cts.tcl,5_cts)

$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_route.def &: flow/lib/route.tcl flow/pandeirox_mbd/route.tcl flow/pandeirox_mbd/timing.tcl $(PNR_DIR)/5_cts.odb
	$(call pnr_stage,flow/lib/route.tcl,6_route)

$(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def &: flow/pandeirox_mbd/eco.tcl $(PNR_DIR)/6_route.odb
	$(call pnr_stage,flow/pandeirox_mbd/eco.tcl,7_eco)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def &: flow/lib/finish.tcl flow/pandeirox_mbd/timing.tcl $(PNR_DIR)/7_eco.odb
	$(call pnr_stage,flow/lib/finish.tcl,final)

# the project's own floorplan check on the placed database
$(PNR_DIR)/reports/check_floorplan.txt: scripts/check_floorplan.tcl $(PNR_DIR)/4_place.odb
	@mkdir -p $(PNR_DIR)/reports
	PNR_DIR=$(PNR_DIR) $(PNR_SHELL) scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB" $@.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|^generated-by" $@.log > $@
	@cat $@
