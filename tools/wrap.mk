# WRAP RUN
# Poppy runs the testbench's wrap run at both speed grades under the top module tests/wrap/wrap_top.sv,
# which deposits the counters. With WRAP_NETLIST set it runs on that netlist with the cell models of
# tools/scan.mk. The verdict is tb/tb.mk's.
WRAP_DIR     ?= build/wrap/rtl
WRAP_NETLIST ?=
WRAP_PERIODS ?= 0.941 0.8
WRAP_SEED    ?= 1
WRAP_LIST     = $(WRAP_DIR)/files.f
WRAP_MODELS   = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv
WRAP_DESIGN   = $(if $(WRAP_NETLIST),$(SCAN_CELLS) $(WRAP_MODELS) $(WRAP_NETLIST),$(RTL_FILES) $(WRAP_MODELS))
# A netlist starts from a random state of its flops, drawn from the seed, as in the sign-off command's
# gate-level runs: the release bench's scan episode shifts every chain inside the resets, and from X
# most flops would still be unknown when the episode ends and the control outputs be unknown in it.
WRAP_FLAGS    = --top wrap_top --seed $(WRAP_SEED) --timescale 1ns/1fs --threads 4 --build-threads 4 \
		$(if $(WRAP_NETLIST),+define+WRAP_NETLIST +incdir+tests/wrap \
		  --two-state=random:$(WRAP_SEED) --two-state-module $(TOP))

.PHONY: wrap-sim

wrap-sim: $(if $(WRAP_NETLIST),$(SCAN_CELLS))
	@$(if $(WRAP_NETLIST),python3 tests/wrap/wrap_flops.py --check $(WRAP_NETLIST))
	@mkdir -p $(WRAP_DIR)
	@printf '%s\n' $(WRAP_DESIGN) tb/izumo_mdet_tb.sv tests/wrap/wrap_top.sv > $(WRAP_LIST)
	@status=0; \
	for period in $(WRAP_PERIODS); do \
	  log=$(WRAP_DIR)/wrap_$$period.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(WRAP_LIST) $(WRAP_FLAGS) +test=wrap +period_ns=$$period +cases=tests/cases/ > $$log 2>&1; \
	  exit_code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$exit_code -eq 0 ] && $(call tb_verdict,$$log); then \
	    printf 'wrap %-6s PASS %5.1f s\n' $$period $$seconds; \
	  else \
	    grep -E '^ERROR|BENCH' $$log | head -n 20; \
	    echo "wrap $$period FAIL, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
