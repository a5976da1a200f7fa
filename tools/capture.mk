# CAPTURE TEST
# Poppy runs the capture testbench on the final netlist with the cell models that gatesyn writes for
# tools/scan.mk, and runs it again with each planted fault, which must fail.
CAPTURE_DIR       = $(BUILD_DIR)/capture
CAPTURE_NETLIST  ?= $(FLOW_DIR)/final.v
CAPTURE_REPORT   ?= $(FLOW_DIR)/reports/scan_chains_cts.txt
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED     ?= 1
CAPTURE_TIMEOUT   = 600
CAPTURE_MACROS    = sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv
CAPTURE_GATES     = sim/ICGx1_ASAP7_75t_L.sv
CAPTURE_FLAGS     = --top capture_tb --timescale 1ns/1ps --seed $(CAPTURE_SEED) +seed=$(CAPTURE_SEED) \
		    +patterns=$(CAPTURE_PATTERNS) --threads 4 --build-threads 4

# PLANTED FAULTS
CAPTURE_FAULTS      = d-tied scan-enable-stuck sram-gate
CAPTURE_FAULT_FLOP  = g_lane[0].u_lane.product_real[3]
CAPTURE_FAULT_CHAIN = 3
CAPTURE_FAULT_MACRO = u_gram_store.u_set0_sram0

.PHONY: capture capture-faults capture-setup

capture-setup: $(SCAN_CELLS)
	@test -f "$(CAPTURE_NETLIST)" || { echo "capture: no netlist '$(CAPTURE_NETLIST)'"; exit 1; }
	@test -f "$(CAPTURE_REPORT)" || { echo "capture: no scan chain report '$(CAPTURE_REPORT)'"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_DIR)/capture_flops.svh $(CAPTURE_DIR)/device*.v
	@# Setup and simulation read one copy, because a flow run may rewrite the netlist in between.
	@cp $(CAPTURE_NETLIST) $(CAPTURE_DIR)/netlist.v
	python3 scripts/capture/capture_setup.py --netlist $(CAPTURE_DIR)/netlist.v --models $(SCAN_CELLS) \
	  --macro-models $(CAPTURE_MACROS) --gate-models $(CAPTURE_GATES) --stitch-report $(CAPTURE_REPORT) \
	  --fault-flop '$(CAPTURE_FAULT_FLOP)' --fault-chain $(CAPTURE_FAULT_CHAIN) --fault-macro $(CAPTURE_FAULT_MACRO) \
	  --include $(CAPTURE_DIR)/capture_flops.svh --table $(CAPTURE_DIR)/flops.txt --stubs $(CAPTURE_DIR)/stubs.v \
	  --device-dir $(CAPTURE_DIR)
	@printf '%s\n' $(SCAN_CELLS) $(CAPTURE_DIR)/stubs.v $(CAPTURE_GATES) $(CAPTURE_MACROS) $(CAPTURE_DIR)/netlist.v \
	  scripts/capture/capture_tb.sv > $(CAPTURE_DIR)/files.f

capture: capture-setup
	@echo "== capture on $(CAPTURE_NETLIST)"
	@log=$(CAPTURE_DIR)/capture.log; start=$$(date +%s); \
	  timeout $(CAPTURE_TIMEOUT) poppy sim -f $(CAPTURE_DIR)/files.f $(CAPTURE_DIR)/device.v +incdir+$(CAPTURE_DIR) \
	    $(CAPTURE_FLAGS) > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  last=$$(( $(CAPTURE_PATTERNS) - 1 )); \
	  grep -E "^pattern (0|$$last)( macros)?:|^ERROR" $$log | head -n 40; \
	  grep -E '^(FIGURE|MASK)' $$log; \
	  echo "FIGURE run time $$seconds s, exit $$status" | tee $(CAPTURE_DIR)/capture.time; \
	  if [ $$status -eq 0 ] && grep -qx 'CAPTURE PASS' $$log && ! grep -qE '^ERROR|CAPTURE FAIL' $$log; then \
	    echo "CAPTURE PASS"; \
	  else echo "CAPTURE FAIL, see $$log"; exit 1; fi

# A planted run counts as caught only if it ends with the testbench's failing verdict and reports a
# wrong value at the planted site, so a crash or a time-out is a miss.
capture-faults: capture-setup
	@missed=; \
	  for fault in $(CAPTURE_FAULTS); do \
	    log=$(CAPTURE_DIR)/fault_$$fault.log; start=$$(date +%s); \
	    timeout $(CAPTURE_TIMEOUT) poppy sim -f $(CAPTURE_DIR)/files.f $(CAPTURE_DIR)/device_$$fault.v \
	      +incdir+$(CAPTURE_DIR) $(CAPTURE_FLAGS) +fault=$$fault > $$log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    case $$fault in \
	      d-tied) site='^ERROR pattern [0-9]*: $(subst [,\[,$(subst ],\],$(subst .,\.,$(CAPTURE_FAULT_FLOP))))' ;; \
	      scan-enable-stuck) site='^ERROR pattern [0-9]*: .* \(chain $(CAPTURE_FAULT_CHAIN),' ;; \
	      sram-gate) site='^ERROR macro $(subst .,\.,$(CAPTURE_FAULT_MACRO))\.' ;; \
	    esac; \
	    if [ $$status -ne 0 ] && grep -q "^FAULT $$fault planted" $$log && grep -q 'CAPTURE FAIL' $$log \
	         && grep -qE "$$site" $$log; then \
	      echo "fault $$fault: caught in $$seconds s, $$(grep -c '^ERROR' $$log) error lines, first:"; \
	      grep -m 1 -E "$$site" $$log | sed 's/^/  /'; \
	    else \
	      echo "fault $$fault: NOT caught (exit $$status, $$seconds s), see $$log"; missed="$$missed $$fault"; \
	    fi; \
	  done; \
	  if [ -n "$$missed" ]; then echo "CAPTURE FAULTS FAIL, missed:$$missed"; exit 1; fi; \
	  echo "CAPTURE FAULTS PASS, $(words $(CAPTURE_FAULTS)) of $(words $(CAPTURE_FAULTS)) caught"
