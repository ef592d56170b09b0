PROBES_DIR ?= build/probes
PROBES_RUNS = observe bist_short_read bist_short_write mode_exit config_copy

.PHONY: probes

# bench runs that reach inside the design, which the sign-off bench may not do
probes:
	$(call fourstate_files,rtl,$(PROBES_DIR))
	sed -i 's|^tb/power_up_tb.sv$$|tb/pandeirox_tb.sv|' $(PROBES_DIR)/files.f
	@status=0; for run in $(PROBES_RUNS); do \
	  poppy sim -f $(PROBES_DIR)/files.f -Itb -Irtl -DUNIT_DELAY= -DINTERNAL_PROBES --timescale 1ns/1ps \
	    --top pandeirox_tb --threads 1 +test=$$run +period_ns=8 > $(PROBES_DIR)/$$run.log 2>&1 || status=1; \
	  grep -q "^BENCH PASS" $(PROBES_DIR)/$$run.log || status=1; \
	  printf "%-20s %s\n" $$run "$$(grep -E '^BENCH (PASS|FAIL)|check failed' $(PROBES_DIR)/$$run.log | head -2 | tr '\n' ' ')"; \
	done; exit $$status
