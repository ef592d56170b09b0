# The views are those of the release 1.2 ECO layout. make handoff-1.0 builds release 1.0's into their own
# folder from the 1.0 layout, and HANDOFF_PNR_DIR=build/eco1/pnr HANDOFF_DIR=build/handoff-1.1 release 1.1's.
HANDOFF_DIR ?= build/handoff
HANDOFF_PNR_DIR ?= build/eco2/pnr
HANDOFF_MODES = func shift capture bist tap
HANDOFF_CORNERS = slow typ fast
HANDOFF_COMPARE_MODES = func shift
HANDOFF_SHELL = laypnr -exit -no_splash -threads 4

HANDOFF_LAYOUT = $(HANDOFF_PNR_DIR)/final.odb
HANDOFF_COMMON = scripts/handoff_common.tcl flow/lib/common.tcl $(BLOCK_SETUP)
HANDOFF_SPEF = $(HANDOFF_DIR)/pandeirox_mbd.spef
HANDOFF_SPEF_MAX = $(HANDOFF_DIR)/pandeirox_mbd_max.spef
HANDOFF_SPEF_MIN = $(HANDOFF_DIR)/pandeirox_mbd_min.spef
HANDOFF_SPEF_slow = $(HANDOFF_SPEF_MAX)
HANDOFF_SPEF_typ = $(HANDOFF_SPEF)
HANDOFF_SPEF_fast = $(HANDOFF_SPEF_MIN)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/pandeirox_mbd.v $(HANDOFF_DIR)/pandeirox_mbd_physical.v
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/pandeirox_mbd_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pandeirox_mbd_$(corner).lib)
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_PNR_DIR=$(abspath $(HANDOFF_PNR_DIR)) PNR_DIR=$(abspath $(HANDOFF_PNR_DIR))

.PHONY: handoff handoff-db handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-chains
.PHONY: handoff-check handoff-check-timing handoff-check-lef handoff-check-sdc

# one session of the router on a hand-off script: script, extra environment, log name
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) $(2) $(HANDOFF_SHELL) $(1) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB" $(HANDOFF_DIR)/logs/$(3).log | tail -n 30; exit 1; }
endef

handoff: handoff-db handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-chains

.PHONY: handoff-1.0 handoff-check-1.0

handoff-1.0: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_PNR_DIR=$(PNR_DIR) HANDOFF_DIR=build/handoff-1.0

handoff-check-1.0: handoff-1.0
	$(MAKE) --no-print-directory handoff-check HANDOFF_PNR_DIR=$(PNR_DIR) HANDOFF_DIR=build/handoff-1.0

# routed database, DEF and the GDS as signed off
handoff-db: $(HANDOFF_DIR)/pandeirox_mbd.odb $(HANDOFF_DIR)/pandeirox_mbd.def $(HANDOFF_DIR)/pandeirox_mbd.gds

$(HANDOFF_DIR)/pandeirox_mbd.odb: $(HANDOFF_PNR_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pandeirox_mbd.def: $(HANDOFF_PNR_DIR)/final.def
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pandeirox_mbd.gds: $(HANDOFF_PNR_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff-lef: $(HANDOFF_DIR)/pandeirox_mbd.lef

$(HANDOFF_DIR)/pandeirox_mbd.lef: $(HANDOFF_LAYOUT) scripts/handoff_lef.tcl $(HANDOFF_COMMON) signoff/pandeirox_mbd.toml
	$(call handoff_session,scripts/handoff_lef.tcl,,lef)

handoff-netlist: $(HANDOFF_NETLISTS)

$(HANDOFF_NETLISTS) &: $(HANDOFF_LAYOUT) scripts/handoff_netlist.tcl $(HANDOFF_COMMON)
	$(call handoff_session,scripts/handoff_netlist.tcl,,netlist)

# The kit has one calibrated RC corner, its reference extraction rules. Its open-tool min and max sets
# are far from that one in capacitance, so the nominal extraction is the typical view, and the sign-off's
# own reading of the nominal rules gives the others: max RC at slow with 1.12 times every capacitance,
# min RC at fast with 0.88 times, resistance unchanged.
handoff-spef: $(HANDOFF_SPEF) $(HANDOFF_SPEF_MAX) $(HANDOFF_SPEF_MIN)

$(HANDOFF_SPEF): $(HANDOFF_LAYOUT) scripts/handoff_spef.tcl $(HANDOFF_COMMON)
	$(call handoff_session,scripts/handoff_spef.tcl,,spef)

$(HANDOFF_SPEF_MAX): $(HANDOFF_SPEF) scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $@ --factor 1.12

$(HANDOFF_SPEF_MIN): $(HANDOFF_SPEF) scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $@ --factor 0.88

handoff-sdc: $(HANDOFF_SDC)

$(HANDOFF_DIR)/sdc/pandeirox_mbd_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(CONSTRAINTS) scripts/handoff_sdc.tcl $(HANDOFF_COMMON)
	$(call handoff_session,scripts/handoff_sdc.tcl,HANDOFF_MODE=$*,sdc_$*)

# one session per corner, because a model written with several corners loaded takes the slow delays
handoff-liberty: $(HANDOFF_LIBERTY)

# each corner's model from that corner's parasitics
define handoff_liberty_rule
$(HANDOFF_DIR)/pandeirox_mbd_$(1).lib: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF_$(1)) $(HANDOFF_DIR)/sdc/pandeirox_mbd_func.sdc scripts/handoff_liberty.tcl $(HANDOFF_COMMON)
	$$(call handoff_session,scripts/handoff_liberty.tcl,HANDOFF_CORNER=$(1) HANDOFF_SPEF_FILE=$(abspath $(HANDOFF_SPEF_$(1))),liberty_$(1))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

handoff-chains: $(HANDOFF_DIR)/pandeirox_mbd_chains.txt

$(HANDOFF_DIR)/pandeirox_mbd_chains.txt: $(HANDOFF_LAYOUT) scripts/handoff_chains.tcl $(HANDOFF_COMMON)
	$(call handoff_session,scripts/handoff_chains.tcl,,chains)

# checks of the views against the block
handoff-check:
	@status=0; for check in timing lef sdc; do $(MAKE) --no-print-directory handoff-check-$$check || status=1; done; exit $$status

# worst port slack flat and through the slow model, each side in a session of its own
$(HANDOFF_DIR)/work/ports_%.txt: $(HANDOFF_NETLISTS) $(HANDOFF_SPEF_MAX) $(HANDOFF_SDC) $(HANDOFF_DIR)/pandeirox_mbd_slow.lib scripts/handoff_port_slack.tcl $(HANDOFF_COMMON)
	$(call handoff_session,scripts/handoff_port_slack.tcl,HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_SIDE=$(word 2,$(subst _, ,$*)) HANDOFF_SPEF_FILE=$(abspath $(HANDOFF_SPEF_MAX)),ports_$*)

handoff-check-timing: $(foreach mode,$(HANDOFF_COMPARE_MODES),$(HANDOFF_DIR)/work/ports_$(mode)_flat.txt $(HANDOFF_DIR)/work/ports_$(mode)_model.txt) scripts/check_handoff_timing.tcl
	@mkdir -p $(HANDOFF_DIR)/reports
	tclsh scripts/check_handoff_timing.tcl $(HANDOFF_DIR)/work $(HANDOFF_DIR)/reports/timing_compare.txt $(HANDOFF_COMPARE_MODES)

handoff-check-lef: $(HANDOFF_DIR)/pandeirox_mbd.lef scripts/check_handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) $(HANDOFF_SHELL) scripts/check_handoff_lef.tcl > $(HANDOFF_DIR)/logs/check_lef.log 2>&1; status=$$?; \
	  grep -v "^read \|^\[INFO ODB\|generated-by" $(HANDOFF_DIR)/logs/check_lef.log | tee $(HANDOFF_DIR)/reports/check_lef.txt; exit $$status

handoff-check-sdc: $(HANDOFF_SDC) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	@rm -f $(HANDOFF_DIR)/reports/check_sdc.txt
	@status=0; for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(HANDOFF_ENV) $(HANDOFF_SHELL) scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/logs/check_sdc_$$mode.log 2>&1 || status=1; \
	  grep "^pass\|^MISS\|^constraints check\|^Error" $(HANDOFF_DIR)/logs/check_sdc_$$mode.log | tee -a $(HANDOFF_DIR)/reports/check_sdc.txt; \
	  grep -q "^constraints check $$mode: all pass" $(HANDOFF_DIR)/logs/check_sdc_$$mode.log || status=1; \
	done; exit $$status
