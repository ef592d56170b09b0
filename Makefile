SHELL = /bin/bash
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) signoff/pandeirox_mbd.toml

.DELETE_ON_ERROR:
.PHONY: all model bench mutants coverage scan-shift-power floorplan place cts route gds early check-floorplan picture place-units final-picture check clean layout-check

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

# The proof runs beside the sign-off checks, because each takes about a quarter of an hour.
layout-check: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@mkdir -p $(PNR_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory layout-equivalence > $(PNR_DIR)/logs/layout-equivalence.log 2>&1 & proof=$$!; \
	$(SIGNOFF) -D synth_dir=$(SYNTH_DIR) -D pnr_dir=$(PNR_DIR) --only $(LAYOUT_CHECKS) --out build/signoff-layout || status=1; \
	wait $$proof || status=1; \
	tail -n 4 $(PNR_DIR)/logs/layout-equivalence.log; \
	exit $$status

picture: $(PNR_DIR)/4_place.def scripts/layout_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/4_place.def LAYOUT_PNG=$(abspath $(PNR_DIR)/4_place_cells.png) \
	  LAYOUT_GRID=$(abspath $(PNR_DIR)/4_place_grid.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	convert \( $(PNR_DIR)/4_place_cells.png -modulate 100,45 \) \( $(PNR_DIR)/4_place_grid.png -transparent black \) \
	  -composite -alpha off PNG8:$(PNR_DIR)/4_place.png

# cells coloured by unit, with the crossbar and lane wire lengths as placed
place-units: $(PNR_DIR)/4_place.def scripts/placement_units.py
	@mkdir -p $(PNR_DIR)/reports
	openroad -python -exit scripts/placement_units.py --def $(PNR_DIR)/4_place.def --png $(abspath $(PNR_DIR)/4_place_units.png) \
	  --units $(PNR_DIR)/reports/4_place_units.tsv > $(PNR_DIR)/reports/4_place_units.txt

# What CI runs on every landing, in two sides run at once: the layout chain with the checks that hang on
# it and the release 1.1 and 1.2 ECOs to the final 1.2 database, and the checks that need only the sources,
# with the 1.2 configuration's lock, design and bench and the proof of mutant 23. The patched copies of the
# sources are made first, because both sides read them. Each side has its own job slots, so the layout chain,
# the longest, never waits for a free slot. Thread counts are pinned (PNR_THREADS, SIGNOFF_JOBS, the
# simulator's 4).
CHECK_LAYOUT = layout-check check-hold-buffers place early check-floorplan check-chains scanshift equivalence \
  eco2-timing
CHECK_SOURCES = mutants coverage bench model fourstate probes eco2-bench mutant-proof mutant-proof-control

.PHONY: check-layout check-sources

check:
	@mkdir -p build
	@$(MAKE) --no-print-directory eco1-src eco2-src
	@status=0; \
	$(MAKE) --no-print-directory -j 2 check-sources > build/check-sources.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory -j 2 check-layout || status=1; \
	wait $$sources || { echo "check-sources failed"; status=1; }; \
	cat build/check-sources.log; exit $$status

check-layout: $(CHECK_LAYOUT)

check-sources: $(CHECK_SOURCES)

# Sign-off of release 1.2: the 1.0 layout from the netlist to its routed database, the release 1.1 ECO on
# it (tools/stages_eco1.mk), the release 1.2 ECO on that to GDS, the whole sign-off of the 1.2 configuration
# and beside it the project's own checks on the 1.2 database (tools/stages_eco2.mk). It fails unless the
# verdict is SIGNOFF PASS and every own check passed. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
# signoff-1.1 and signoff-1.0 do the same for the earlier releases.
signoff: eco2-signoff

signoff-1.1: eco1-signoff

# Sign-off of release 1.0: its layout to GDS, the whole sign-off command, and beside it the project's own
# checks. Every check runs even after a failure, and the target fails when any of them failed.
SIGNOFF_FULL_JOBS ?= 10
SIGNOFF_FULL_DIR = build/signoff-full
OWN_CHECKS = check-floorplan check-chains scanshift fourstate check-hold-buffers layout-equivalence
OWN_CHECK_DIR = build/ownchecks

.PHONY: signoff signoff-1.1 signoff-1.0 signoff-whole own-checks release release-1.1 release-1.0 extra-drc density

signoff-1.0: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-whole own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift-power > $(OWN_CHECK_DIR)/scan-shift-power.log 2>&1 \
	  && echo "PASS scan-shift-power" >> $(OWN_CHECK_DIR)/summary.txt \
	  || { echo "FAIL scan-shift-power" >> $(OWN_CHECK_DIR)/summary.txt; status=1; }; \
	tail -n 1 $(SIGNOFF_FULL_DIR).log; cat $(OWN_CHECK_DIR)/summary.txt; \
	exit $$status

signoff-whole:
	signoff run -j $(SIGNOFF_FULL_JOBS) signoff/pandeirox_mbd.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL_DIR) > $(SIGNOFF_FULL_DIR).log 2>&1 \
	  || { tail -n 30 $(SIGNOFF_FULL_DIR).log; exit 1; }

# the own checks one after another, each with its log and a line in the summary
own-checks:
	@mkdir -p $(OWN_CHECK_DIR)
	@rm -f $(OWN_CHECK_DIR)/summary.txt
	@status=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_CHECK_DIR)/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(OWN_CHECK_DIR)/summary.txt; \
	  else echo "FAIL $$check" >> $(OWN_CHECK_DIR)/summary.txt; status=1; fi; \
	done; cat $(OWN_CHECK_DIR)/summary.txt; exit $$status

# the release bars; nothing may be open
release: eco2-release

release-1.1: eco1-release

release-1.0: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	signoff run -j $(SIGNOFF_FULL_JOBS) signoff/pandeirox_mbd.toml --release --out build/signoff-release > build/signoff-release.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff-release.log; exit $$status

# The kit's extra DRC rules, which the sign-off configuration leaves out because they run on one core for
# hours at this size. Run by hand on the signed-off GDS, outside CI. The deck prints each rule's count as it
# ends, but only to a terminal, so the run is given one to keep rules.log current.
EXTRA_DRC_DIR ?= build/extra-drc
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

extra-drc: $(PNR_DIR)/final.gds
	@mkdir -p $(EXTRA_DRC_DIR)
	script -f -q -e -c "klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $<) -rd topcell=pandeirox_mbd \
	  -rd report=$(abspath $(EXTRA_DRC_DIR))/maximal.lyrdb -rd log=$(abspath $(EXTRA_DRC_DIR))/maximal.log \
	  -rd run_mode=deep -rd threads=1 -rd no_recommended=false" $(EXTRA_DRC_DIR)/rules.log > /dev/null
	python3 scripts/count_markers.py $(EXTRA_DRC_DIR)/maximal.lyrdb

# The kit's density rules on the release 1.2 layout, which no sign-off DRC run covers. The block carries no fill of its
# own, so the minimum densities are met, or not, by the chip's fill step. The deck's script exits non-zero on
# any marker, so the count of the report decides, and a missing or partial report fails.
DENSITY_DIR ?= build/density

density: $(ECO2_PNR_DIR)/final.gds
	rm -rf $(DENSITY_DIR)
	@mkdir -p $(DENSITY_DIR)
	-python3 $(KIT_DRC)/run_drc.py --path=$(abspath $<) --topcell=pandeirox_mbd --density_only --density_thr=4 \
	  --run_dir=$(abspath $(DENSITY_DIR))/run > $(DENSITY_DIR)/run.log 2>&1
	grep -h "Density %" $(DENSITY_DIR)/run/*_density.log | sed 's/.*: //' | tee $(DENSITY_DIR)/densities.txt
	python3 scripts/count_markers.py $(DENSITY_DIR)/run/final_pandeirox_mbd_density.lyrdb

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

# the trunk is drawn in highlight group 2 (#64fa96), which is picked out, turned yellow and widened a pixel
final-picture: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PNG=$(abspath $(PNR_DIR)/final_cells.png) \
	  LAYOUT_GRID=$(abspath $(PNR_DIR)/final_grid.png) LAYOUT_CLOCK=$(abspath $(PNR_DIR)/final_clock.png) \
	  LAYOUT_HIGHLIGHT='clk clock_trunk clock_spine* clock_tap*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
	convert \( $(PNR_DIR)/final_cells.png -modulate 100,45 \) \( $(PNR_DIR)/final_grid.png -transparent black \) -composite \
	  \( $(PNR_DIR)/final_clock.png -fuzz 12% -fill black +opaque '#64fa96' -fill '#ffee33' -opaque '#64fa96' \
	  -morphology Dilate Square:1 -transparent black \) -composite -alpha off PNG8:$(PNR_DIR)/final.png
