OWNCHECK_DIR ?= build/ownchecks
HOLD_BUFFER_LIMIT ?= 2.0

.PHONY: check-hold-buffers

# hold buffer share of the routed database
check-hold-buffers: $(PNR_DIR)/final.odb scripts/check_hold_buffers.tcl
	@mkdir -p $(OWNCHECK_DIR)
	PNR_DIR=$(PNR_DIR) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(PNR_SHELL) scripts/check_hold_buffers.tcl \
	  > $(OWNCHECK_DIR)/check_hold_buffers.log 2>&1; status=$$?; \
	  grep -v "^read \|^\[INFO ODB\|generated-by" $(OWNCHECK_DIR)/check_hold_buffers.log \
	  | tee $(OWNCHECK_DIR)/check_hold_buffers.txt; exit $$status
