SCANSHIFT_DIR ?= build/scanshift
SCANSHIFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCANSHIFT_CELLS = $(SCANSHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-chains scanshift

# chains are stitched inside the placement stage (its stamp holds the stitch script) and their order is written beside it
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/4_place.odb

check-chains: $(PNR_DIR)/reports/check_chains.txt

$(PNR_DIR)/reports/check_chains.txt: scripts/check_chains.tcl $(PNR_DIR)/4_place.odb
	@mkdir -p $(PNR_DIR)/reports
	PNR_DIR=$(PNR_DIR) $(PNR_SHELL) scripts/check_chains.tcl > $@.log 2>&1 \
	  || { grep -v "^read \|^\[INFO ODB\|generated-by" $@.log | tail -n 40; exit 1; }
	@grep -v "^read \|^\[INFO ODB\|generated-by" $@.log > $@
	@cat $@

# stitched netlist from the placed database
$(SCANSHIFT_DIR)/pandeirox_mbd.v: $(PNR_DIR)/4_place.odb
	@mkdir -p $(SCANSHIFT_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(SCANSHIFT_DIR)/write_netlist.tcl
	$(PNR_SHELL) $(SCANSHIFT_DIR)/write_netlist.tcl > $(SCANSHIFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(SCANSHIFT_DIR)/write_netlist.log; exit 1; }

# The kit's flop and latch models switch Q in zero time, so a flop behind a clock gate
# would take its neighbour's new value on the same edge. This run-time copy gives Q and
# Q_N 100 ps, which stands in for the clock-to-output delay.
$(SCANSHIFT_DIR)/cells.v: $(SCANSHIFT_CELLS)
	@mkdir -p $(SCANSHIFT_DIR)
	sed 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire/\1buf #0.1 (\2, int_fwire/' $< > $@
	@grep -q "buf #0.1 (Q, int_fwire" $@

$(SCANSHIFT_DIR)/lengths.f: $(PNR_DIR)/scan_chains.txt
	@mkdir -p $(SCANSHIFT_DIR)
	awk '$$1 == "chain" {print "+chain_length_" $$2 "=" $$8}' $< > $@

# FUNCTIONAL connects the SRAM models' pins without their specify delays.
scanshift: tb/scan_shift_tb.sv $(SCANSHIFT_DIR)/pandeirox_mbd.v $(SCANSHIFT_DIR)/cells.v $(SCANSHIFT_DIR)/lengths.f
	{ echo "+define+FUNCTIONAL"; \
	  echo "-nospecify"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "$(SCANSHIFT_DIR)/cells.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	  echo "$(SCANSHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; \
	  echo "$(SCANSHIFT_DIR)/pandeirox_mbd.v"; \
	  echo "tb/scan_shift_tb.sv"; \
	  cat $(SCANSHIFT_DIR)/lengths.f; } > $(SCANSHIFT_DIR)/files.f
	poppy sim -f $(SCANSHIFT_DIR)/files.f --top scan_shift_tb --threads 4 \
	  > $(SCANSHIFT_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(SCANSHIFT_DIR)/sim.log; exit $$status
