# Stand-alone hand-off constraints

HANDOFF_THREADS = 1

# Sessions side by side, one thread each. Six take about 11 GB of memory at a time.
HANDOFF_JOBS ?= 6

# Write the constraints of every mode and corner into VIEWS_DIR: $(call handoff_sdc_write,NETLIST,SPEF)
handoff_sdc_write = HANDOFF_TASK=write HANDOFF_SDC_PREFIX=$(VIEWS_SDC_PREFIX) HANDOFF_WORK=$(VIEWS_RUN)/handoff_sdc HANDOFF_NETLIST=$(1) HANDOFF_SPEF=$(2) \
  HANDOFF_OUTPUT=$(VIEWS_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
  > $(VIEWS_RUN)/handoff_sdc.log 2>&1 || { grep -E "^(handoff_sdc|FAIL)" $(VIEWS_RUN)/handoff_sdc.log; exit 1; }

# Views and sign-off run that the comparison reads, by default those of make views and make signoff
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff/ciip
HANDOFF_CHECK_DIR ?= $(HANDOFF_VIEWS)/check_sdc
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS TT FF

# Compare: $(call handoff_sdc_compare,VIEWS,WORK,MODES,CORNERS)
handoff_sdc_compare = HANDOFF_TASK=compare HANDOFF_VIEWS=$(1) HANDOFF_WORK=$(2) HANDOFF_MODES="$(3)" HANDOFF_CORNERS="$(4)" \
  HANDOFF_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-fault

# Port slacks with the stand-alone constraints against a sign-off run's, each mode and
# corner with its own file
check-handoff-sdc: SHELL = /bin/bash
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_sdc_compare,$(HANDOFF_VIEWS),$(HANDOFF_CHECK_DIR),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) 2>&1 \
	  | tee $(HANDOFF_CHECK_DIR)/check_sdc.log; exit $${PIPESTATUS[0]}

# Copy of one corner's file with the setup output delay of one port moved by 5 ps
HANDOFF_FAULT_VIEWS ?= $(BUILD)/handoff_sdc_fault
HANDOFF_FAULT_MODE = func
HANDOFF_FAULT_CORNER = SS
HANDOFF_FAULT_PORT = cmd_ready
HANDOFF_FAULT_FROM = -max 233
HANDOFF_FAULT_TO = -max 238
HANDOFF_FAULT_FILE = ciip_top_$(HANDOFF_FAULT_MODE)_$(HANDOFF_FAULT_CORNER).sdc
HANDOFF_FAULT_LOG = $(HANDOFF_FAULT_VIEWS)/check_sdc.log

# The comparison of that mode and corner alone must fail and name the moved port
check-handoff-sdc-fault: SHELL = /bin/bash
check-handoff-sdc-fault:
	rm -rf $(HANDOFF_FAULT_VIEWS)
	mkdir -p $(HANDOFF_FAULT_VIEWS)
	ln -s $(abspath $(HANDOFF_VIEWS)/ciip_top.v $(HANDOFF_VIEWS)/ciip_top_SS.spef) $(HANDOFF_FAULT_VIEWS)/
	sed 's/ $(HANDOFF_FAULT_FROM) \[get_ports $(HANDOFF_FAULT_PORT)\]$$/ $(HANDOFF_FAULT_TO) [get_ports $(HANDOFF_FAULT_PORT)]/' \
	  $(HANDOFF_VIEWS)/$(HANDOFF_FAULT_FILE) > $(HANDOFF_FAULT_VIEWS)/$(HANDOFF_FAULT_FILE)
	@test "$$(diff $(HANDOFF_VIEWS)/$(HANDOFF_FAULT_FILE) $(HANDOFF_FAULT_VIEWS)/$(HANDOFF_FAULT_FILE) | grep -c '^>')" = 1 \
	  || { echo "FAIL check-handoff-sdc-fault: no single output delay '$(HANDOFF_FAULT_FROM)' of $(HANDOFF_FAULT_PORT) to move"; exit 1; }
	@diff $(HANDOFF_VIEWS)/$(HANDOFF_FAULT_FILE) $(HANDOFF_FAULT_VIEWS)/$(HANDOFF_FAULT_FILE) | grep '^>'
	{ $(call handoff_sdc_compare,$(HANDOFF_FAULT_VIEWS),$(HANDOFF_FAULT_VIEWS)/check_sdc,$(HANDOFF_FAULT_MODE),$(HANDOFF_FAULT_CORNER)); \
	  echo $$? > $(HANDOFF_FAULT_VIEWS)/status; } 2>&1 | tee $(HANDOFF_FAULT_LOG)
	@if [ "$$(cat $(HANDOFF_FAULT_VIEWS)/status)" = 0 ]; then \
	  echo "FAIL check-handoff-sdc-fault: the comparison passed with $(HANDOFF_FAULT_PORT) moved to $(HANDOFF_FAULT_TO)"; exit 1; fi
	@grep -F "$(HANDOFF_FAULT_MODE) $(HANDOFF_FAULT_CORNER): over 1.0 ps: $(HANDOFF_FAULT_PORT) setup:" $(HANDOFF_FAULT_LOG) \
	  || { echo "FAIL check-handoff-sdc-fault: the comparison failed without naming $(HANDOFF_FAULT_PORT) at $(HANDOFF_FAULT_CORNER)"; exit 1; }
	@echo "PASS check-handoff-sdc-fault: the comparison fails on $(HANDOFF_FAULT_PORT) in $(HANDOFF_FAULT_FILE) with its output delay moved to $(HANDOFF_FAULT_TO)"
