# EQUIVALENCE OF ECO 1 WITH RELEASE 1.1
# eqcheck compares release 1.1's final netlist with the ECO's, register by register, with the next-state
# inputs of the changed registers cut to free ports in both and the new register's output freed in
# the ECO's. Every other register and every output must then be equal. Only exit 0 is a proof.
ECO1_PROOF_DIR = $(ECO1_DIR)/equiv
ECO1_ADDED     = u_regs.bus_error
ECO1_FREED     = $(foreach register,$(ECO1_ADDED),cut_$(subst .,_,$(register))_qn)

eco1-equiv:
	@for file in $(BASE_DIR)/final.v $(ECO1_DIR)/final.v eco/eco1-registers.txt; do \
	  test -f $$file || { echo "eco1-equiv: no $$file"; echo "eco1-equiv FAIL"; exit 1; }; done
	@rm -rf $(ECO1_PROOF_DIR)
	@mkdir -p $(ECO1_PROOF_DIR)/in $(ECO1_PROOF_DIR)/out
	python3 eco/cut_registers.py $(BASE_DIR)/final.v --registers eco/eco1-registers.txt --top $(TOP) \
	  $(addprefix --add-port ,$(ECO1_FREED)) -o $(ECO1_PROOF_DIR)/in/release.v
	python3 eco/cut_registers.py $(ECO1_DIR)/final.v --registers eco/eco1-registers.txt --top $(TOP) \
	  $(addprefix --drop ,$(ECO1_ADDED)) -o $(ECO1_PROOF_DIR)/in/eco.v
	@{ echo "input_paths: ['in/release.v', 'in/eco.v']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	   echo "mode: strict"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "budget_wall_s: $(PROOF_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > $(ECO1_PROOF_DIR)/job.yaml
	@cd "$$(realpath $(ECO1_PROOF_DIR))" && eqcheck --config job.yaml > out/run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|points that differ' out/run.log; \
	  if [ $$status -eq 0 ]; then echo "eco1-equiv PASS"; else echo "eco1-equiv FAIL (exit $$status)"; exit 1; fi
