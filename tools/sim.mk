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

# SRAM DUTY
# Poppy runs the workload test under tests/duty/duty_top.sv, which counts the cycles in which each SRAM
# macro's clock gate is enabled over a window of output symbols: the workload case over the rate
# window, and the long-job case over its second and third jobs.
DUTY_DIR    = build/duty
DUTY_LIST   = $(DUTY_DIR)/files.f
DUTY_PERIOD = 0.941
DUTY_FLAGS  = --top duty_top --seed 1 --timescale 1ns/1fs --threads 2 --build-threads 2 \
	      +period_ns=$(DUTY_PERIOD)

# One run: $(1) its name, $(2) the case, $(3) the case folder, $(4) and $(5) the window's symbols, and
# $(6) the test, the workload's where none is given.
define duty_run
	@poppy sim -f $(DUTY_LIST) $(DUTY_FLAGS) +test=$(or $(6),workload) +case=$(2) +cases=$(3) \
	  +duty_first=$(4) +duty_last=$(5) \
	  > $(DUTY_DIR)/$(1).log 2>&1; \
	  if [ $$? -eq 0 ] && $(call tb_verdict,$(DUTY_DIR)/$(1).log); then \
	    echo "$(1) PASS"; grep '^FIGURE duty' $(DUTY_DIR)/$(1).log; \
	  else grep -E '^ERROR|BENCH|^duty' $(DUTY_DIR)/$(1).log | head -n 20; \
	    echo "$(1) FAIL, see $(DUTY_DIR)/$(1).log"; exit 1; fi
endef

.PHONY: sram-duty

sram-duty:
	@mkdir -p $(DUTY_DIR)
	python3 tests/duty/longjob_case.py $(DUTY_DIR)/cases
	@printf '%s\n' $(RTL_FILES) $(TB_MODELS) $(TB_FILES) tests/duty/duty_top.sv > $(DUTY_LIST)
	$(call duty_run,workload,workload,tests/cases/,64,416)
	$(call duty_run,longjob_2,longjob,$(DUTY_DIR)/cases/,192,384)
	$(call duty_run,longjob_3,longjob,$(DUTY_DIR)/cases/,384,576)

# THE RELEASE BENCH'S LONG JOB
# The release bench's jobs test holds one job of 16 RBs and 168 subcarriers, its symbols 81 to 248
# (after jobs of 33, 12 and 36 subcarriers). The same run gives the job's window in simulated time
# at the derivative's and the specification's period, for the power configuration of that window.
.PHONY: long-job-window

long-job-window:
	@mkdir -p $(DUTY_DIR)
	@printf '%s\n' $(RTL_FILES) $(TB_MODELS) $(TB_FILES) tests/duty/duty_top.sv > $(DUTY_LIST)
	$(call duty_run,jobs_long,jobs,tests/cases/,81,249,jobs)
	@grep '^FIGURE duty_window' $(DUTY_DIR)/jobs_long.log
