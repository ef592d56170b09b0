# The name sorts after stages_eco1.mk, whose variables and targets the prerequisites below use, because
# make includes tools/*.mk in name order.
# Release 1.2: the functional ECO of eco/tap_update_edge.patch on the release 1.1 routed database. The
# patched copy of the sources (both patches, in order), its synthesis and the ECO layout live under
# ECO2_DIR; the 1.0 and 1.1 builds are only read.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_PNR_DIR = $(ECO2_DIR)/pnr
ECO2_PATCHES = eco/bist_compare.patch eco/tap_update_edge.patch
ECO2_CONFIG = signoff/pandeirox_mbd_eco2.toml
ECO2_SIGNOFF_DIR = build/signoff-eco2
ECO2_OWN_CHECK_DIR = build/ownchecks-eco2
ECO2_START = $(ECO_PNR_DIR)/final.odb
ECO2_START_NETLIST = $(ECO_SYNTH_DIR)/pandeirox_mbd.v
ECO2_ENV = PNR_DIR=$(ECO2_PNR_DIR) PNR_NETLIST=$(ECO2_SYNTH_DIR)/pandeirox_mbd.v

.PHONY: eco2 eco2-src eco2-synth eco2-gds eco2-check eco2-bench eco2-signoff eco2-signoff-whole eco2-own-checks
.PHONY: eco2-floorplan eco2-chains eco2-scanshift eco2-fourstate eco2-hold-buffers eco2-equivalence eco2-scan-shift-power
.PHONY: eco2-release eco2-picture eco2-timing

$(eval $(call content_stamp,eco2-src,$(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*) design.json scripts/eco_design.py))
$(eval $(call content_stamp,eco2-synth,tools/synth.tcl tools/synth_patched.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,eco2-cones,scripts/eco_cones.py scripts/eco_retyped.py scripts/eco_clock_fanout.py flow/lib/eco_dump.tcl))
$(eval $(call content_stamp,eco2-patch,flow/lib/eco_patch.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,eco2-route,flow/lib/eco_route.tcl flow/pandeirox_mbd/route.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,eco2-finish,flow/lib/eco_finish.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))

eco2: $(ECO2_PNR_DIR)/final.def $(ECO2_PNR_DIR)/final.gds

# patched copy of the RTL and the testbench
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(STAMP_DIR)/eco2-src.md5
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --copy $(ECO2_SRC) --out $@

# The patched RTL through the block's own synthesis script, with the operators built as the 1.0 synthesis
# built them, as for 1.1, so that the netlist keeps the structure of the layout outside the patch.
eco2-synth: $(ECO2_SYNTH_DIR)/pandeirox_mbd.v

$(ECO2_SYNTH_DIR)/pandeirox_mbd.v: $(ECO2_SRC)/design.json $(ECO_CHOICES) $(STAMP_DIR)/eco2-synth.md5
	@mkdir -p $(ECO2_SYNTH_DIR)
	LANES=$(LANES) SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_DESIGN=$(ECO2_SRC)/design.json SYNTH_LIKE=$(ECO_CHOICES) gatesyn tools/synth_patched.tcl \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-063\|FLOW-040" $(ECO2_SYNTH_DIR)/synth.log
	@cat $(ECO2_SYNTH_DIR)/cell_counts.txt

# changed cones, from the 1.1 database, the 1.1 netlist and the 1.2 netlist. Registers that the patch only
# moves to the other clock edge keep their place and are renamed after the edits, and a clock net that the
# edits load beyond the fanout limit gets a copy of its driver for the added registers.
$(ECO2_PNR_DIR)/start_dump.txt: $(ECO2_START) $(STAMP_DIR)/eco2-cones.md5
	@mkdir -p $(ECO2_PNR_DIR)/logs
	$(ECO2_ENV) ECO_START=$(ECO2_START) ECO_DUMP=$@ $(PNR_SHELL) flow/lib/eco_dump.tcl > $(ECO2_PNR_DIR)/logs/dump.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR_DIR)/logs/dump.log; exit 1; }

$(ECO2_PNR_DIR)/patch.tcl: $(ECO2_PNR_DIR)/start_dump.txt $(ECO2_START_NETLIST) $(ECO2_SYNTH_DIR)/pandeirox_mbd.v $(STAMP_DIR)/eco2-cones.md5
	python3 scripts/eco_retyped.py --start-netlist $(ECO2_START_NETLIST) --netlist $(ECO2_SYNTH_DIR)/pandeirox_mbd.v \
	  --out-netlist $(ECO2_PNR_DIR)/renamed.v --tcl $(ECO2_PNR_DIR)/renames.tcl --summary $(ECO2_PNR_DIR)/retyped_summary.txt
	python3 scripts/eco_cones.py --start-netlist $(ECO2_START_NETLIST) --netlist $(ECO2_PNR_DIR)/renamed.v \
	  --dump $(ECO2_PNR_DIR)/start_dump.txt --liberty $(ECO_LIBERTY) --prefix eco2 --tcl $(ECO2_PNR_DIR)/cones.tcl \
	  --summary $(ECO2_PNR_DIR)/patch_summary.txt | grep -v "^  endpoint"
	python3 scripts/eco_clock_fanout.py --dump $(ECO2_PNR_DIR)/start_dump.txt --edits $(ECO2_PNR_DIR)/cones.tcl --prefix eco2 \
	  --tcl $(ECO2_PNR_DIR)/clock_fanout.tcl --summary $(ECO2_PNR_DIR)/clock_fanout_summary.txt
	cat $(ECO2_PNR_DIR)/clock_fanout.tcl $(ECO2_PNR_DIR)/renames.tcl > $@

# ECO stages: patch and place, route the touched nets, then repair where a report misses, fill and write
define eco2_stage
	@mkdir -p $(ECO2_PNR_DIR)/logs
	$(ECO2_ENV) $(2) $(PNR_SHELL) $(1) > $(ECO2_PNR_DIR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(ECO2_PNR_DIR)/logs/$(3).log; exit 1; }
endef

$(ECO2_PNR_DIR)/1_patch.odb $(ECO2_PNR_DIR)/touched_nets.txt &: $(ECO2_PNR_DIR)/patch.tcl $(ECO2_START) $(STAMP_DIR)/eco2-patch.md5
	$(call eco2_stage,flow/lib/eco_patch.tcl,ECO_START=$(ECO2_START) ECO_EDITS=$(ECO2_PNR_DIR)/patch.tcl ECO_PREFIX=eco2,1_patch)
	@cat $(ECO2_PNR_DIR)/reports/1_patch.txt | grep -v "^  "

$(ECO2_PNR_DIR)/2_route.odb: $(ECO2_PNR_DIR)/1_patch.odb $(STAMP_DIR)/eco2-route.md5
	$(call eco2_stage,flow/lib/eco_route.tcl,,2_route)

$(ECO2_PNR_DIR)/final.odb $(ECO2_PNR_DIR)/final.def &: $(ECO2_PNR_DIR)/2_route.odb $(STAMP_DIR)/eco2-finish.md5
	$(call eco2_stage,flow/lib/eco_finish.tcl,,final)
	@cat $(ECO2_PNR_DIR)/reports/8_final_modes.txt

# final layout merged with the kit's cell and SRAM layouts, as for 1.0 and 1.1
eco2-gds: $(ECO2_PNR_DIR)/final.gds

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.def
	@mkdir -p $(ECO2_PNR_DIR)/gds $(ECO2_PNR_DIR)/logs
	sed 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $(GDS_LAYERS)/sg13g2.lyt > $(ECO2_PNR_DIR)/gds/sg13g2.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=pandeirox_mbd -rd in_def=$(abspath $<) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO2_PNR_DIR)/gds/sg13g2.lyt) -rd layer_map=$(GDS_LAYERS)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO2_PNR_DIR)/logs/gds.log; exit 1; }

$(ECO2_PNR_DIR)/final.v: $(ECO2_PNR_DIR)/final.def
	@mkdir -p $(ECO2_PNR_DIR)/logs
	printf 'read_lef %s\nread_lef %s\n' $(GDS_LEFS) > $(ECO2_PNR_DIR)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) >> $(ECO2_PNR_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(ECO2_PNR_DIR)/write_netlist.tcl > $(ECO2_PNR_DIR)/logs/write_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR_DIR)/logs/write_netlist.log; exit 1; }

# the ECO configuration's sources, bench and lock, as CI runs them
eco2-bench: $(ECO2_SRC)/design.json
	signoff run -j $(SIGNOFF_JOBS) $(ECO2_CONFIG) --only lock,design,bench --out build/signoff-eco2-bench

eco2-check: eco2-bench $(ECO2_PNR_DIR)/final.def

# timing of every mode at both corners, as the ECO's last stage reports it
eco2-timing: $(ECO2_PNR_DIR)/final.def
	@cat $(ECO2_PNR_DIR)/reports/8_final_modes.txt

# own checks on the ECO database
eco2-floorplan: $(ECO2_PNR_DIR)/final.odb scripts/check_floorplan.tcl
	@mkdir -p $(ECO2_PNR_DIR)/reports
	PNR_DIR=$(ECO2_PNR_DIR) CHECK_STAGE=final $(PNR_SHELL) scripts/check_floorplan.tcl > $(ECO2_PNR_DIR)/reports/check_floorplan.txt.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB" $(ECO2_PNR_DIR)/reports/check_floorplan.txt.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|^generated-by" $(ECO2_PNR_DIR)/reports/check_floorplan.txt.log | tee $(ECO2_PNR_DIR)/reports/check_floorplan.txt

eco2-chains: $(ECO2_PNR_DIR)/final.odb scripts/check_chains.tcl
	@mkdir -p $(ECO2_PNR_DIR)/reports
	PNR_DIR=$(ECO2_PNR_DIR) CHECK_STAGE=final $(PNR_SHELL) scripts/check_chains.tcl > $(ECO2_PNR_DIR)/reports/check_chains.txt.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO2_PNR_DIR)/reports/check_chains.txt.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO2_PNR_DIR)/reports/check_chains.txt.log | tee $(ECO2_PNR_DIR)/reports/check_chains.txt

eco2-hold-buffers: $(ECO2_PNR_DIR)/final.odb scripts/check_hold_buffers.tcl
	@mkdir -p $(ECO2_OWN_CHECK_DIR)
	PNR_DIR=$(ECO2_PNR_DIR) CHECK_STAGE=final HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(PNR_SHELL) scripts/check_hold_buffers.tcl \
	  > $(ECO2_OWN_CHECK_DIR)/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO2_OWN_CHECK_DIR)/check_hold_buffers.log; exit $$status

# shift through every chain of the ECO database, with the chain order read back from it
ECO2_SCANSHIFT_DIR = $(ECO2_DIR)/scanshift

$(ECO2_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt: $(ECO2_PNR_DIR)/final.odb scripts/handoff_chains.tcl $(HANDOFF_COMMON)
	@mkdir -p $(ECO2_SCANSHIFT_DIR)/logs
	HANDOFF_DIR=$(abspath $(ECO2_SCANSHIFT_DIR)) HANDOFF_PNR_DIR=$(abspath $(ECO2_PNR_DIR)) PNR_DIR=$(abspath $(ECO2_PNR_DIR)) \
	  $(HANDOFF_SHELL) scripts/handoff_chains.tcl > $(ECO2_SCANSHIFT_DIR)/logs/chains.log 2>&1 \
	  || { tail -n 20 $(ECO2_SCANSHIFT_DIR)/logs/chains.log; exit 1; }

$(ECO2_SCANSHIFT_DIR)/pandeirox_mbd.v: $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(ECO2_SCANSHIFT_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(ECO2_SCANSHIFT_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(ECO2_SCANSHIFT_DIR)/write_netlist.tcl > $(ECO2_SCANSHIFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO2_SCANSHIFT_DIR)/write_netlist.log; exit 1; }

eco2-scanshift: $(ECO2_SRC)/design.json $(ECO2_SCANSHIFT_DIR)/pandeirox_mbd.v $(ECO2_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt $(SCANSHIFT_DIR)/cells.v
	awk '$$1 == "chain" {print "+chain_length_" $$2 "=" $$8}' $(ECO2_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt > $(ECO2_SCANSHIFT_DIR)/lengths.f
	{ echo "+define+FUNCTIONAL"; \
	  echo "-nospecify"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "$(SCANSHIFT_DIR)/cells.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; \
	  echo "$(ECO2_SCANSHIFT_DIR)/pandeirox_mbd.v"; \
	  echo "$(ECO2_SRC)/tb/scan_shift_tb.sv"; \
	  cat $(ECO2_SCANSHIFT_DIR)/lengths.f; } > $(ECO2_SCANSHIFT_DIR)/files.f
	poppy sim -f $(ECO2_SCANSHIFT_DIR)/files.f --top scan_shift_tb --threads 4 \
	  > $(ECO2_SCANSHIFT_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(ECO2_SCANSHIFT_DIR)/sim.log; exit $$status

# power-up of the patched RTL in four states
ECO2_FOURSTATE_DIR = $(ECO2_DIR)/fourstate

eco2-fourstate: $(ECO2_SRC)/design.json
	$(call fourstate_files,$(ECO2_SRC)/rtl,$(ECO2_FOURSTATE_DIR))
	sed -i 's|^tb/power_up_tb.sv$$|$(ECO2_SRC)/tb/power_up_tb.sv|' $(ECO2_FOURSTATE_DIR)/files.f
	poppy sim -f $(ECO2_FOURSTATE_DIR)/files.f --top power_up_tb -G LANES=$(FOURSTATE_LANES) --threads 4 \
	  > $(ECO2_FOURSTATE_DIR)/sim.log 2>&1; status=$$?; cat $(ECO2_FOURSTATE_DIR)/sim.log; exit $$status

# The final ECO netlist against the reference that synthesis wrote from the patched RTL, with 1.0's hints,
# since the layout keeps the 1.0 synthesis's structure outside the ECO cones.
ECO2_EQUIVALENCE_DIR = $(ECO2_PNR_DIR)/equivalence

eco2-equivalence: $(ECO2_PNR_DIR)/final.v $(ECO2_SYNTH_DIR)/pandeirox_mbd.v $(NETLIST)
	rm -rf $(ECO2_EQUIVALENCE_DIR)
	mkdir -p $(ECO2_EQUIVALENCE_DIR)/in
	cp $(ECO2_PNR_DIR)/final.v $(ECO2_EQUIVALENCE_DIR)/in/netlist.v
	cp $(ECO2_SYNTH_DIR)/reference/pandeirox_mbd.v $(ECO2_EQUIVALENCE_DIR)/in/reference.v
	cp $(ECO2_SYNTH_DIR)/reference/pandeirox_mbd.v.boxes $(ECO2_EQUIVALENCE_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/stages $(ECO2_EQUIVALENCE_DIR)/in/stages
	sed -e "s|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g" tools/equivalence.yaml > $(ECO2_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(ECO2_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

eco2-scan-shift-power: $(ECO2_PNR_DIR)/final.def
	python3 scripts/scan_shift_power.py --def $(ECO2_PNR_DIR)/final.def --spef $(ECO2_PNR_DIR)/final.spef \
	  --report $(ECO2_SIGNOFF_DIR)/report.json

ECO2_OWN_CHECKS = eco2-floorplan eco2-chains eco2-scanshift eco2-fourstate eco2-hold-buffers eco2-equivalence mutant-proof mutant-proof-control

eco2-own-checks:
	@mkdir -p $(ECO2_OWN_CHECK_DIR)
	@rm -f $(ECO2_OWN_CHECK_DIR)/summary.txt
	@status=0; for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO2_OWN_CHECK_DIR)/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(ECO2_OWN_CHECK_DIR)/summary.txt; \
	  else echo "FAIL $$check" >> $(ECO2_OWN_CHECK_DIR)/summary.txt; status=1; fi; \
	done; cat $(ECO2_OWN_CHECK_DIR)/summary.txt; exit $$status

eco2-signoff-whole: $(ECO2_SRC)/design.json
	signoff run -j $(SIGNOFF_FULL_JOBS) $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR) > $(ECO2_SIGNOFF_DIR).log 2>&1 \
	  || { tail -n 30 $(ECO2_SIGNOFF_DIR).log; exit 1; }

# The whole sign-off of the ECO database with the own checks beside it. The target passes only on
# SIGNOFF PASS with every own check passed.
eco2-signoff: $(ECO2_PNR_DIR)/final.def $(ECO2_PNR_DIR)/final.gds $(ECO2_PNR_DIR)/final.v
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 eco2-signoff-whole eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-scan-shift-power > $(ECO2_OWN_CHECK_DIR)/eco2-scan-shift-power.log 2>&1 \
	  && echo "PASS eco2-scan-shift-power" >> $(ECO2_OWN_CHECK_DIR)/summary.txt \
	  || { echo "FAIL eco2-scan-shift-power" >> $(ECO2_OWN_CHECK_DIR)/summary.txt; status=1; }; \
	tail -n 1 $(ECO2_SIGNOFF_DIR).log; cat $(ECO2_OWN_CHECK_DIR)/summary.txt; \
	tail -n 1 $(ECO2_SIGNOFF_DIR).log | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status

eco2-release: $(ECO2_PNR_DIR)/final.def $(ECO2_PNR_DIR)/final.gds $(ECO2_SRC)/design.json
	signoff run -j $(SIGNOFF_FULL_JOBS) $(ECO2_CONFIG) --release --out build/signoff-eco2-release > build/signoff-eco2-release.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff-eco2-release.log; exit $$status

# picture of the ECO layout (runs/pictures/final-1.2.png), drawn as the final-picture target draws 1.0's
eco2-picture: $(ECO2_PNR_DIR)/final.def scripts/layout_picture.tcl
	@mkdir -p $(ECO2_PNR_DIR)/logs
	LAYOUT_DEF=$(ECO2_PNR_DIR)/final.def LAYOUT_PNG=$(abspath $(ECO2_PNR_DIR)/final_cells.png) \
	  LAYOUT_GRID=$(abspath $(ECO2_PNR_DIR)/final_grid.png) LAYOUT_CLOCK=$(abspath $(ECO2_PNR_DIR)/final_clock.png) \
	  LAYOUT_HIGHLIGHT='clk clock_trunk clock_spine* clock_tap*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(ECO2_PNR_DIR)/logs/final_picture.log 2>&1
	convert \( $(ECO2_PNR_DIR)/final_cells.png -modulate 100,45 \) \( $(ECO2_PNR_DIR)/final_grid.png -transparent black \) -composite \
	  \( $(ECO2_PNR_DIR)/final_clock.png -fuzz 12% -fill black +opaque '#64fa96' -fill '#ffee33' -opaque '#64fa96' \
	  -morphology Dilate Square:1 -transparent black \) -composite -alpha off PNG8:$(ECO2_PNR_DIR)/final.png
