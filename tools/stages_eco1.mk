# The name sorts after pnr.mk and scanshift.mk, whose variables the prerequisites below use, because make
# includes tools/*.mk in name order.
# Release 1.1: the functional ECO of eco/*.patch on the 1.0 routed database. The patched copy of the
# sources, its synthesis and the ECO layout live under ECO_DIR, and 1.0's own build is only read.
ECO_DIR ?= build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/bist_compare.patch
ECO_CONFIG = signoff/pandeirox_mbd_eco1.toml
ECO_SIGNOFF_DIR = build/signoff-eco1
ECO_OWN_CHECK_DIR = build/ownchecks-eco1
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ENV = PNR_DIR=$(ECO_PNR_DIR) PNR_NETLIST=$(ECO_SYNTH_DIR)/pandeirox_mbd.v

.PHONY: eco1 eco1-src eco1-synth eco1-gds eco1-check eco1-bench eco1-signoff eco1-signoff-whole eco1-own-checks
.PHONY: eco1-floorplan eco1-chains eco1-scanshift eco1-fourstate eco1-hold-buffers eco1-equivalence eco1-scan-shift-power
.PHONY: eco1-release eco1-picture

$(eval $(call content_stamp,eco1-src,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*) design.json scripts/eco_design.py))
$(eval $(call content_stamp,eco1-synth,tools/synth.tcl tools/synth_patched.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,eco1-choices,tools/synth_choices.tcl))
$(eval $(call content_stamp,eco1-cones,scripts/eco_cones.py flow/lib/eco_dump.tcl))
$(eval $(call content_stamp,eco1-patch,flow/lib/eco_patch.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,eco1-route,flow/lib/eco_route.tcl flow/pandeirox_mbd/route.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(eval $(call content_stamp,eco1-finish,flow/lib/eco_finish.tcl flow/pandeirox_mbd/timing.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)))

eco1: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds

# patched copy of the RTL and the testbench
eco1-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco1-src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --copy $(ECO_SRC) --out $@

# How the 1.0 synthesis built each operator: the block's synthesis run once more on the unpatched
# sources, with report_choices after it. Its netlist must equal the 1.0 netlist byte for byte, or the
# file would not describe the layout that the ECO starts from.
ECO_CHOICES_DIR = $(ECO_DIR)/choices
ECO_CHOICES = $(ECO_CHOICES_DIR)/choices.txt

$(ECO_CHOICES): $(NETLIST) $(STAMP_DIR)/synthesis.md5 $(STAMP_DIR)/eco1-choices.md5
	rm -rf $(ECO_CHOICES_DIR)
	@mkdir -p $(ECO_CHOICES_DIR)
	LANES=$(LANES) SYNTH_DIR=$(ECO_CHOICES_DIR) gatesyn tools/synth_choices.tcl > $(ECO_CHOICES_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_CHOICES_DIR)/synth.log; rm -f $@; exit 1; }
	@cmp -s $(ECO_CHOICES_DIR)/pandeirox_mbd.v $(NETLIST) \
	  || { echo "the choices run's netlist differs from $(NETLIST)"; rm -f $@; exit 1; }
	@echo "choices: $$(wc -l < $@) lines, from a run whose netlist equals $(NETLIST)"

# The patched RTL through the block's own synthesis script, with the operators built as the 1.0
# synthesis built them (-like), so that the netlist keeps 1.0's structure where the patch changes nothing.
eco1-synth: $(ECO_SYNTH_DIR)/pandeirox_mbd.v

$(ECO_SYNTH_DIR)/pandeirox_mbd.v: $(ECO_SRC)/design.json $(ECO_CHOICES) $(STAMP_DIR)/eco1-synth.md5
	@mkdir -p $(ECO_SYNTH_DIR)
	LANES=$(LANES) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_DESIGN=$(ECO_SRC)/design.json SYNTH_LIKE=$(ECO_CHOICES) gatesyn tools/synth_patched.tcl \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-063\|FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/cell_counts.txt

# changed cones, from the 1.0 database and both netlists
$(ECO_PNR_DIR)/start_dump.txt: $(PNR_DIR)/final.odb $(STAMP_DIR)/eco1-cones.md5
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_ENV) ECO_START=$(PNR_DIR)/final.odb ECO_DUMP=$@ $(PNR_SHELL) flow/lib/eco_dump.tcl > $(ECO_PNR_DIR)/logs/dump.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/dump.log; exit 1; }

$(ECO_PNR_DIR)/patch.tcl: $(ECO_PNR_DIR)/start_dump.txt $(NETLIST) $(ECO_SYNTH_DIR)/pandeirox_mbd.v $(STAMP_DIR)/eco1-cones.md5
	python3 scripts/eco_cones.py --start-netlist $(NETLIST) --netlist $(ECO_SYNTH_DIR)/pandeirox_mbd.v \
	  --dump $(ECO_PNR_DIR)/start_dump.txt --liberty $(ECO_LIBERTY) --prefix eco1 --tcl $@ \
	  --summary $(ECO_PNR_DIR)/patch_summary.txt | grep -v "^  endpoint"

# ECO stages: patch and place, route the touched nets, then repair where a report misses, fill and write
define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_ENV) $(2) $(PNR_SHELL) $(1) > $(ECO_PNR_DIR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(ECO_PNR_DIR)/logs/$(3).log; exit 1; }
endef

$(ECO_PNR_DIR)/1_patch.odb $(ECO_PNR_DIR)/touched_nets.txt &: $(ECO_PNR_DIR)/patch.tcl $(PNR_DIR)/final.odb $(STAMP_DIR)/eco1-patch.md5
	$(call eco_stage,flow/lib/eco_patch.tcl,ECO_START=$(PNR_DIR)/final.odb ECO_EDITS=$(ECO_PNR_DIR)/patch.tcl ECO_PREFIX=eco1,1_patch)
	@cat $(ECO_PNR_DIR)/reports/1_patch.txt | grep -v "^  "

$(ECO_PNR_DIR)/2_route.odb: $(ECO_PNR_DIR)/1_patch.odb $(STAMP_DIR)/eco1-route.md5
	$(call eco_stage,flow/lib/eco_route.tcl,,2_route)

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def &: $(ECO_PNR_DIR)/2_route.odb $(STAMP_DIR)/eco1-finish.md5
	$(call eco_stage,flow/lib/eco_finish.tcl,,final)
	@cat $(ECO_PNR_DIR)/reports/8_final_modes.txt

# final layout merged with the kit's cell and SRAM layouts, as for 1.0
eco1-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def
	@mkdir -p $(ECO_PNR_DIR)/gds $(ECO_PNR_DIR)/logs
	sed 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $(GDS_LAYERS)/sg13g2.lyt > $(ECO_PNR_DIR)/gds/sg13g2.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=pandeirox_mbd -rd in_def=$(abspath $<) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_PNR_DIR)/gds/sg13g2.lyt) -rd layer_map=$(GDS_LAYERS)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }

$(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.def
	@mkdir -p $(ECO_PNR_DIR)/logs
	printf 'read_lef %s\nread_lef %s\n' $(GDS_LEFS) > $(ECO_PNR_DIR)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) >> $(ECO_PNR_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(ECO_PNR_DIR)/write_netlist.tcl > $(ECO_PNR_DIR)/logs/write_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/write_netlist.log; exit 1; }

# the ECO configuration's sources, bench and lock, as CI runs them
eco1-bench: $(ECO_SRC)/design.json
	signoff run -j $(SIGNOFF_JOBS) $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

eco1-check: eco1-bench $(ECO_PNR_DIR)/final.def

# own checks on the ECO database
eco1-floorplan: $(ECO_PNR_DIR)/final.odb scripts/check_floorplan.tcl
	@mkdir -p $(ECO_PNR_DIR)/reports
	PNR_DIR=$(ECO_PNR_DIR) CHECK_STAGE=final $(PNR_SHELL) scripts/check_floorplan.tcl > $(ECO_PNR_DIR)/reports/check_floorplan.txt.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB" $(ECO_PNR_DIR)/reports/check_floorplan.txt.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|^generated-by" $(ECO_PNR_DIR)/reports/check_floorplan.txt.log | tee $(ECO_PNR_DIR)/reports/check_floorplan.txt

eco1-chains: $(ECO_PNR_DIR)/final.odb scripts/check_chains.tcl
	@mkdir -p $(ECO_PNR_DIR)/reports
	PNR_DIR=$(ECO_PNR_DIR) CHECK_STAGE=final $(PNR_SHELL) scripts/check_chains.tcl > $(ECO_PNR_DIR)/reports/check_chains.txt.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO_PNR_DIR)/reports/check_chains.txt.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO_PNR_DIR)/reports/check_chains.txt.log | tee $(ECO_PNR_DIR)/reports/check_chains.txt

eco1-hold-buffers: $(ECO_PNR_DIR)/final.odb scripts/check_hold_buffers.tcl
	@mkdir -p $(ECO_OWN_CHECK_DIR)
	PNR_DIR=$(ECO_PNR_DIR) CHECK_STAGE=final HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(PNR_SHELL) scripts/check_hold_buffers.tcl \
	  > $(ECO_OWN_CHECK_DIR)/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -v "^read \|^\[INFO ODB\|generated-by" $(ECO_OWN_CHECK_DIR)/check_hold_buffers.log; exit $$status

# shift through every chain of the ECO database, with the chain order read back from it
ECO_SCANSHIFT_DIR = $(ECO_DIR)/scanshift

$(ECO_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt: $(ECO_PNR_DIR)/final.odb scripts/handoff_chains.tcl $(HANDOFF_COMMON)
	@mkdir -p $(ECO_SCANSHIFT_DIR)/logs
	HANDOFF_DIR=$(abspath $(ECO_SCANSHIFT_DIR)) HANDOFF_PNR_DIR=$(abspath $(ECO_PNR_DIR)) PNR_DIR=$(abspath $(ECO_PNR_DIR)) \
	  $(HANDOFF_SHELL) scripts/handoff_chains.tcl > $(ECO_SCANSHIFT_DIR)/logs/chains.log 2>&1 \
	  || { tail -n 20 $(ECO_SCANSHIFT_DIR)/logs/chains.log; exit 1; }

$(ECO_SCANSHIFT_DIR)/pandeirox_mbd.v: $(ECO_PNR_DIR)/final.odb
	@mkdir -p $(ECO_SCANSHIFT_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(ECO_SCANSHIFT_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(ECO_SCANSHIFT_DIR)/write_netlist.tcl > $(ECO_SCANSHIFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_SCANSHIFT_DIR)/write_netlist.log; exit 1; }

eco1-scanshift: $(ECO_SRC)/design.json $(ECO_SCANSHIFT_DIR)/pandeirox_mbd.v $(ECO_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt $(SCANSHIFT_DIR)/cells.v
	awk '$$1 == "chain" {print "+chain_length_" $$2 "=" $$8}' $(ECO_SCANSHIFT_DIR)/pandeirox_mbd_chains.txt > $(ECO_SCANSHIFT_DIR)/lengths.f
	{ echo "+define+FUNCTIONAL"; \
	  echo "-nospecify"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "$(SCANSHIFT_DIR)/cells.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; \
	  echo "$(ECO_SCANSHIFT_DIR)/pandeirox_mbd.v"; \
	  echo "$(ECO_SRC)/tb/scan_shift_tb.sv"; \
	  cat $(ECO_SCANSHIFT_DIR)/lengths.f; } > $(ECO_SCANSHIFT_DIR)/files.f
	poppy sim -f $(ECO_SCANSHIFT_DIR)/files.f --top scan_shift_tb --threads 4 \
	  > $(ECO_SCANSHIFT_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(ECO_SCANSHIFT_DIR)/sim.log; exit $$status

# power-up of the patched RTL in four states
ECO_FOURSTATE_DIR = $(ECO_DIR)/fourstate

eco1-fourstate: $(ECO_SRC)/design.json
	$(call fourstate_files,$(ECO_SRC)/rtl,$(ECO_FOURSTATE_DIR))
	sed -i 's|^tb/power_up_tb.sv$$|$(ECO_SRC)/tb/power_up_tb.sv|' $(ECO_FOURSTATE_DIR)/files.f
	poppy sim -f $(ECO_FOURSTATE_DIR)/files.f --top power_up_tb -G LANES=$(FOURSTATE_LANES) --threads 4 \
	  > $(ECO_FOURSTATE_DIR)/sim.log 2>&1; status=$$?; cat $(ECO_FOURSTATE_DIR)/sim.log; exit $$status

# The final ECO netlist against the reference that synthesis wrote from the patched RTL. The layout keeps
# the 1.0 synthesis's structure outside the ECO cones, so the hints are 1.0's. (Before the patched
# synthesis followed 1.0's choices, its own hints, from multipliers built otherwise, left 906 points open
# after the 3,600 s budget.)
ECO_EQUIVALENCE_DIR = $(ECO_PNR_DIR)/equivalence

eco1-equivalence: $(ECO_PNR_DIR)/final.v $(ECO_SYNTH_DIR)/pandeirox_mbd.v $(NETLIST)
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	cp $(ECO_PNR_DIR)/final.v $(ECO_EQUIVALENCE_DIR)/in/netlist.v
	cp $(ECO_SYNTH_DIR)/reference/pandeirox_mbd.v $(ECO_EQUIVALENCE_DIR)/in/reference.v
	cp $(ECO_SYNTH_DIR)/reference/pandeirox_mbd.v.boxes $(ECO_EQUIVALENCE_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/in/stages
	sed -e "s|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g" tools/equivalence.yaml > $(ECO_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && eqcheck --config job.yaml

eco1-scan-shift-power: $(ECO_PNR_DIR)/final.def
	python3 scripts/scan_shift_power.py --def $(ECO_PNR_DIR)/final.def --spef $(ECO_PNR_DIR)/final.spef \
	  --report $(ECO_SIGNOFF_DIR)/report.json

ECO_OWN_CHECKS = eco1-floorplan eco1-chains eco1-scanshift eco1-fourstate eco1-hold-buffers eco1-equivalence mutant-proof mutant-proof-control

eco1-own-checks:
	@mkdir -p $(ECO_OWN_CHECK_DIR)
	@rm -f $(ECO_OWN_CHECK_DIR)/summary.txt
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO_OWN_CHECK_DIR)/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(ECO_OWN_CHECK_DIR)/summary.txt; \
	  else echo "FAIL $$check" >> $(ECO_OWN_CHECK_DIR)/summary.txt; status=1; fi; \
	done; cat $(ECO_OWN_CHECK_DIR)/summary.txt; exit $$status

eco1-signoff-whole: $(ECO_SRC)/design.json
	signoff run -j $(SIGNOFF_FULL_JOBS) $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) > $(ECO_SIGNOFF_DIR).log 2>&1 \
	  || { tail -n 30 $(ECO_SIGNOFF_DIR).log; exit 1; }

# The whole sign-off of the ECO database with the own checks beside it. The target passes only on
# SIGNOFF PASS with every own check passed.
eco1-signoff: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.v
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 eco1-signoff-whole eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-scan-shift-power > $(ECO_OWN_CHECK_DIR)/eco1-scan-shift-power.log 2>&1 \
	  && echo "PASS eco1-scan-shift-power" >> $(ECO_OWN_CHECK_DIR)/summary.txt \
	  || { echo "FAIL eco1-scan-shift-power" >> $(ECO_OWN_CHECK_DIR)/summary.txt; status=1; }; \
	tail -n 1 $(ECO_SIGNOFF_DIR).log; cat $(ECO_OWN_CHECK_DIR)/summary.txt; \
	tail -n 1 $(ECO_SIGNOFF_DIR).log | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status

eco1-release: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_SRC)/design.json
	signoff run -j $(SIGNOFF_FULL_JOBS) $(ECO_CONFIG) --release --out build/signoff-eco1-release > build/signoff-eco1-release.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff-eco1-release.log; exit $$status

# picture of the ECO layout (runs/pictures/final-1.1.png), drawn as the final-picture target draws 1.0's
eco1-picture: $(ECO_PNR_DIR)/final.def scripts/layout_picture.tcl
	@mkdir -p $(ECO_PNR_DIR)/logs
	LAYOUT_DEF=$(ECO_PNR_DIR)/final.def LAYOUT_PNG=$(abspath $(ECO_PNR_DIR)/final_cells.png) \
	  LAYOUT_GRID=$(abspath $(ECO_PNR_DIR)/final_grid.png) LAYOUT_CLOCK=$(abspath $(ECO_PNR_DIR)/final_clock.png) \
	  LAYOUT_HIGHLIGHT='clk clock_trunk clock_spine* clock_tap*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(ECO_PNR_DIR)/logs/final_picture.log 2>&1
	convert \( $(ECO_PNR_DIR)/final_cells.png -modulate 100,45 \) \( $(ECO_PNR_DIR)/final_grid.png -transparent black \) -composite \
	  \( $(ECO_PNR_DIR)/final_clock.png -fuzz 12% -fill black +opaque '#64fa96' -fill '#ffee33' -opaque '#64fa96' \
	  -morphology Dilate Square:1 -transparent black \) -composite -alpha off PNG8:$(ECO_PNR_DIR)/final.png
