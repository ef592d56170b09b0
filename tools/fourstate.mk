FOURSTATE_DIR ?= build/fourstate
FOURSTATE_LANES ?= 4
FOURSTATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_FAULT = tests/faults/unreset_ready.patch

.PHONY: fourstate fourstate-fault

# FUNCTIONAL connects the SRAM models' pins directly instead of through their specify
# delays, which this zero-delay run does not use.
define fourstate_files
	mkdir -p $(2)
	python3 -c 'import json; print("\n".join(name.replace("rtl/", "$(1)/", 1) for name in json.load(open("design.json"))["files"]))' > $(2)/design.f
	{ echo "+define+FUNCTIONAL"; \
	  echo "-nospecify"; \
	  echo "$(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "$(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "$(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  echo "$(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	  echo "$(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; \
	  cat $(2)/design.f; \
	  echo "tb/power_up_tb.sv"; } > $(2)/files.f
endef

fourstate:
	$(call fourstate_files,rtl,$(FOURSTATE_DIR))
	poppy sim -f $(FOURSTATE_DIR)/files.f --top power_up_tb -G LANES=$(FOURSTATE_LANES) --threads 4 \
	  > $(FOURSTATE_DIR)/sim.log 2>&1; status=$$?; cat $(FOURSTATE_DIR)/sim.log; exit $$status

# The bench must reject the RTL with the reset of fill_half removed. A pass, or a run
# that stops before the bench's own verdict, fails the target.
fourstate-fault:
	rm -rf $(FOURSTATE_DIR)/fault
	mkdir -p $(FOURSTATE_DIR)/fault
	cp -r rtl $(FOURSTATE_DIR)/fault/rtl
	patch -p1 -d $(FOURSTATE_DIR)/fault < $(FOURSTATE_FAULT)
	$(call fourstate_files,$(FOURSTATE_DIR)/fault/rtl,$(FOURSTATE_DIR)/fault)
	if poppy sim -f $(FOURSTATE_DIR)/fault/files.f --top power_up_tb -G LANES=$(FOURSTATE_LANES) --threads 4 \
	  > $(FOURSTATE_DIR)/fault/sim.log 2>&1; then \
	  echo "FAIL fourstate-fault: the bench passed $(FOURSTATE_FAULT)"; exit 1; fi
	grep -E "^ERROR cycle|FAIL power_up: [0-9]+ errors" $(FOURSTATE_DIR)/fault/sim.log
	grep -qE "FAIL power_up: [0-9]+ errors" $(FOURSTATE_DIR)/fault/sim.log
	@echo "PASS fourstate-fault: the bench rejected $(FOURSTATE_FAULT)"
