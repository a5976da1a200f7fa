# TESTBENCH
# The runs and their plusargs are those of the bench entry in design.json.
TB_TOP    = izumo_mdet_tb
TB_DIR    = build/tb
TB_JSON  ?= design.json
TB_PERIOD = 0.941
TB_JOBS   = 8
TB_MODELS = sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_L.sv
TB_BIN    = $(TB_DIR)/obj/V$(TB_TOP)

tb_json   = $(shell python3 -c 'import json; d = json.load(open("$(TB_JSON)")); b = d.get("bench") or {}; $(1)')
TB_RTL    = $(call tb_json,print(" ".join(d["files"])))
TB_FILES  = $(call tb_json,print(" ".join(b.get("files", []))))
TB_RUNS   = $(shell python3 tb/runs.py $(TB_JSON))
tb_args   = $(shell python3 tb/runs.py $(TB_JSON) $(1))

# A run passes when its last line, without the simulator's own report and figures, is BENCH PASS.
tb_verdict = grep -v -E '^(- |FIGURE )' $(1) | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS' \
	     && ! grep -q -E 'BENCH FAIL|^%(Error|Fatal)|Assertion failed' $(1)

.PHONY: sim tb-cases

$(TB_BIN): $(TB_RTL) $(TB_MODELS) $(TB_FILES) tb/tb.mk $(TB_JSON)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	  > $(TB_DIR)/build.log 2>&1 || { tail -n 30 $(TB_DIR)/build.log; exit 1; }

sim: $(addprefix sim-,$(TB_RUNS))

sim-%: $(TB_BIN)
	@start=$$(date +%s.%N); \
	  $(TB_BIN) $(call tb_args,$*) +period_ns=$(TB_PERIOD) > $(TB_DIR)/$*.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call tb_verdict,$(TB_DIR)/$*.log); then \
	    printf '%-14s PASS %5.2f s  %s\n' $* $$(awk "BEGIN { print $$end - $$start }") \
	      "$$(grep '^FIGURE' $(TB_DIR)/$*.log | tr '\n' ' ')"; \
	  else \
	    grep -E '^ERROR|BENCH' $(TB_DIR)/$*.log | head -n 20; echo "$* FAIL, see $(TB_DIR)/$*.log"; exit 1; fi

# Stimulus and expected symbols come from the reference model.
tb-cases:
	python3 tests/gen_cases.py
