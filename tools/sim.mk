# FOUR-STATE SIMULATION
# Poppy runs the testbench's runs from tb/tb.mk, and the short reset check, in four states.
# SIM_DIR is the simulator's work folder; other makefiles name only SIM_DIR.
SIM_DIR     = build/tb/poppy
POPPY_DIR   = $(SIM_DIR)
POPPY_LIST  = $(POPPY_DIR)/files.f
POPPY_FLAGS = --top $(TB_TOP) --seed 1 --timescale 1ns/1fs --threads 4 --build-threads 4

.PHONY: sim-four-state reset-x

$(POPPY_LIST): $(TB_JSON) tb/tb.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $@

sim-four-state: $(addprefix sim-four-state-,$(TB_RUNS))

sim-four-state-%: $(POPPY_LIST)
	@poppy sim -f $(POPPY_LIST) $(POPPY_FLAGS) $(call tb_args,$*) +period_ns=$(TB_PERIOD) \
	  > $(POPPY_DIR)/$*.log 2>&1; \
	  if $(call tb_verdict,$(POPPY_DIR)/$*.log); then echo "$* PASS (four-state)"; \
	  else grep -E '^ERROR|BENCH|error' $(POPPY_DIR)/$*.log | head -n 20; \
	    echo "$* FAIL (four-state), see $(POPPY_DIR)/$*.log"; exit 1; fi

# Both resets, one short job and the unknown-value checks on every control output.
reset-x: $(POPPY_LIST)
	@poppy sim -f $(POPPY_LIST) $(POPPY_FLAGS) +test=reset_x +period_ns=$(TB_PERIOD) $(TB_PLUSARGS) \
	  > $(POPPY_DIR)/reset_x.log 2>&1; \
	  if $(call tb_verdict,$(POPPY_DIR)/reset_x.log); then echo "reset-x PASS"; \
	  else grep -E '^ERROR|BENCH|error' $(POPPY_DIR)/reset_x.log | head -n 20; \
	    echo "reset-x FAIL, see $(POPPY_DIR)/reset_x.log"; exit 1; fi
