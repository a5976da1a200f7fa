# EQUIVALENCE OF ECO 2 WITH RELEASE 2.0
# eqcheck compares release 2.0's final netlist with the ECO's, register by register, with the next-state
# inputs of the changed registers cut to the same free ports in both. The two spare flops that move to
# hclk leave the release's netlist, where they drive nothing, and their outputs become free ports in
# the ECO's. Every other register and every output must then be equal. Only exit 0 is a proof.
ECO2_PROOF_DIR = $(ECO2_DIR)/equiv
ECO2_REGISTERS = eco/eco2-registers.txt
ECO2_MOVED     = spare_30_flop0 spare_26_flop0
ECO2_FREED     = $(foreach register,$(ECO2_MOVED),cut_$(register)_qn)

.PHONY: eco2-equiv

eco2-equiv:
	@for file in $(BASE_DIR)/final.v $(ECO2_DIR)/final.v $(ECO2_REGISTERS); do \
	  test -f $$file || { echo "eco2-equiv: no $$file"; echo "eco2-equiv FAIL"; exit 1; }; done
	@rm -rf $(ECO2_PROOF_DIR)
	@mkdir -p $(ECO2_PROOF_DIR)/in $(ECO2_PROOF_DIR)/out
	python3 eco/cut_registers.py $(BASE_DIR)/final.v --registers $(ECO2_REGISTERS) --top $(TOP) \
	  $(addprefix --remove ,$(ECO2_MOVED)) $(addprefix --add-port ,$(ECO2_FREED)) -o $(ECO2_PROOF_DIR)/in/release.v
	python3 eco/cut_registers.py $(ECO2_DIR)/final.v --registers $(ECO2_REGISTERS) --top $(TOP) \
	  $(addprefix --drop ,$(ECO2_MOVED)) -o $(ECO2_PROOF_DIR)/in/eco.v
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
	   echo "log_file: 'out/eqcheck.log'"; } > $(ECO2_PROOF_DIR)/job.yaml
	@cd "$$(realpath $(ECO2_PROOF_DIR))" && eqcheck --config job.yaml > out/run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|points that differ' out/run.log; \
	  if [ $$status -eq 0 ]; then echo "eco2-equiv PASS"; else echo "eco2-equiv FAIL (exit $$status)"; exit 1; fi
