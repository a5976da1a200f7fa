# SYNTHESIS
SYNTH_RUN = gatesyn tools/synth.tcl

# A constraint that synthesis could not apply, or that names nothing.
SYNTH_UNMATCHED = SDC-002\] constraints/

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl. Its databases open only in the router itself, so other tools get DEF.
PNR_RUN = laypnr -exit

# The router's own bounds on the clock tree, which OpenROAD's tree builder lacks. Without a skew
# bound the router spends skew on timing. A tree within 30 ps keeps the port registers well inside
# 5% of the core period of the mean arrival, and leaves aimed at 45 ps at SS stay under the 60 ps
# limit at TT (the first tree, aimed at 65 ps, reached 78.5 ps there).
export CTS_TOOL_ARGS = -max_skew 30 -max_slew 45

# In an ECO the router's hold repair pads every end under the margin, not only those that fail: one
# failing end in shift brought 736 buffers. The ECO keeps its hold repair to the ends that fail.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only

# Warnings of the timer when a constraint names an object that the design lacks, or does nothing.
PNR_UNMATCHED = STA-0(349|363|366|367|471|472|473)|not found|does nothing

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder of the build, with its inputs one folder below.
PROOF_DIR     = $(FLOW_DIR)/eqcheck
PROOF_STAGE   = place
PROOF_WALL    = 1800

$(PROOF_DIR)/in/ref.v: $(FLOW_DIR)/stamps/synth
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	gatesyn ref --threads $(THREADS) --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(PROOF_DIR)/in/ref.found -o $@ $(RTL_FILES) > $(FLOW_DIR)/logs/eqcheck_ref.log 2>&1

$(PROOF_DIR)/job.yaml: $(PROOF_DIR)/in/ref.v $(FLOW_DIR)/$(PROOF_STAGE)_functional.v $(SYNTH_NETLIST) tools/tools.mk
	@mkdir -p $(PROOF_DIR)/out
	cp $(FLOW_DIR)/$(PROOF_STAGE)_functional.v $(PROOF_DIR)/in/netlist.v
	rm -rf $(PROOF_DIR)/in/stages && cp -r $(FLOW_DIR)/synth/stages $(PROOF_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   if grep -qE '^(x|undriven|full_case|parallel_case) ' $(PROOF_DIR)/in/ref.found; \
	     then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(PROOF_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > $@

# Only exit 0 is a proof: 2 is no answer, and counts as a failure.
$(PROOF_DIR)/pass: $(PROOF_DIR)/job.yaml
	@rm -f $@
	cd $(realpath $(PROOF_DIR)) && eqcheck --config job.yaml > out/run.log 2>&1 \
	  || { tail -20 out/run.log; exit 1; }
	@grep Verdict $(PROOF_DIR)/out/run.log | tee $@
