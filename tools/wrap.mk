# WRAP RUN
# Poppy runs the testbench's wrap run on a copy of the tree with ECO 2's patches, at both speed
# grades, under the top module eco/eco2_wrap_top.sv, which deposits the counters. With WRAP_NETLIST
# set it runs on that netlist with the cell models of tools/scan.mk. The verdict is tb/tb.mk's.
WRAP_DIR     ?= build/eco2/wrap
WRAP_TREE    ?= $(WRAP_DIR)/tree
WRAP_PATCHES ?= eco/eco2-rtl.patch eco/eco2-model.patch eco/eco2-bench.patch
WRAP_NETLIST ?=
WRAP_PERIODS ?= 0.941 0.8
WRAP_SEED    ?= 1
WRAP_LIST     = $(WRAP_DIR)/files.f
WRAP_MODELS   = $(addprefix $(WRAP_TREE)/sim/,ICGx1_ASAP7_75t_L.sv fakeram7_128x64.sv fakeram7_256x32.sv)
WRAP_DESIGN   = $(if $(WRAP_NETLIST),$(SCAN_CELLS) $(WRAP_MODELS) $(WRAP_NETLIST),$(wrap_rtl) $(WRAP_MODELS))
WRAP_FLAGS    = --top eco2_wrap_top --seed $(WRAP_SEED) --timescale 1ns/1fs --threads 4 --build-threads 4 \
		$(if $(WRAP_NETLIST),+define+WRAP_NETLIST +incdir+eco)

# The copy's design.json names its RTL from the copy's root, or from the project's root once
# eco/relocate.py has pointed it at the copy.
wrap_rtl = $(shell python3 -c 'import json, os, sys; tree = sys.argv[1]; \
	     print(" ".join(name if name.startswith(tree + "/") else os.path.join(tree, name) \
	                    for name in json.load(open(tree + "/design.json"))["files"]))' $(WRAP_TREE))

.PHONY: wrap-tree wrap-sim

# The patches apply in the order given, each with paths from the tree's root.
wrap-tree:
	rm -rf $(WRAP_TREE)
	mkdir -p $(WRAP_TREE)/tests
	cp -r rtl tb model sim design.json design_1g25.json $(WRAP_TREE)/
	cp -r tests/gen_cases.py tests/cases $(WRAP_TREE)/tests/
	for patch in $(WRAP_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(WRAP_TREE) < $$patch || exit 1; done
	cd $(WRAP_TREE) && python3 model/mdet_model.py --self-check

wrap-sim: $(if $(WRAP_NETLIST),$(SCAN_CELLS))
	@test -f $(WRAP_TREE)/design.json || { echo "wrap-sim: no patched tree '$(WRAP_TREE)' (make wrap-tree)"; exit 1; }
	@$(if $(WRAP_NETLIST),python3 eco/eco2_wrap_flops.py --check $(WRAP_NETLIST))
	@mkdir -p $(WRAP_DIR)
	@printf '%s\n' $(WRAP_DESIGN) $(WRAP_TREE)/tb/izumo_mdet_tb.sv eco/eco2_wrap_top.sv > $(WRAP_LIST)
	@status=0; \
	for period in $(WRAP_PERIODS); do \
	  log=$(WRAP_DIR)/wrap_$$period.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(WRAP_LIST) $(WRAP_FLAGS) +test=wrap +period_ns=$$period \
	    +cases=$(WRAP_TREE)/tests/cases/ > $$log 2>&1; \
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
