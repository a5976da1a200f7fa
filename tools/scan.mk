# SCAN SHIFT SIMULATION
# Poppy shifts the stitched netlist with cell models that gatesyn writes from the flow's Liberty.
SCAN_DIR      = build/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
SCAN_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_CELLS    = $(SCAN_DIR)/cells.v
SCAN_MODELS   = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv
SCAN_SEED    ?= 1
SCAN_TIMEOUT  = 300

.PHONY: scan-shift

# Clock gates and macros get no model from Liberty, so theirs come from sim/.
$(SCAN_CELLS): tools/scan.mk flow/settings.mk
	@mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(filter-out $(MACRO_LIBS),$(SLOW_LIBS))) -o $@ \
	  > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; exit 1; }

scan-shift: $(SCAN_CELLS)
	@test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no netlist '$(SCAN_NETLIST)' (make netlist)"; exit 1; }
	@test -f "$(SCAN_REPORT)" || { echo "scan-shift: no scan chain report '$(SCAN_REPORT)'"; exit 1; }
	@echo "== scan-shift on $(SCAN_NETLIST)"
	@rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/shift.log
	@# Trace and simulation read one copy, because a flow run may rewrite the netlist in between.
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	python3 scripts/scan_shift/trace_chains.py --netlist $(SCAN_DIR)/netlist.v --models $(SCAN_CELLS) $(SCAN_MODELS) \
	  --stitch-report $(SCAN_REPORT) --include $(SCAN_DIR)/chains.svh --table $(SCAN_DIR)/chains.txt \
	  --stubs $(SCAN_DIR)/stubs.v
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_DIR)/stubs.v $(SCAN_MODELS) $(SCAN_DIR)/netlist.v \
	  scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) --top scan_shift_tb \
	    --timescale 1ns/1ps --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --threads 4 --build-threads 4 \
	    > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; \
	  echo "scan-shift $$(( $$(date +%s) - start )) s, exit $$status" | tee $(SCAN_DIR)/shift.time; \
	  grep -E '^chain [0-9]|^ERROR' $(SCAN_DIR)/shift.log | head -n 40; \
	  if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log \
	       && ! grep -qE 'SCAN SHIFT FAIL|^ERROR' $(SCAN_DIR)/shift.log; then \
	    echo "scan-shift PASS"; \
	  else echo "scan-shift FAIL, see $(SCAN_DIR)/shift.log"; exit 1; fi
