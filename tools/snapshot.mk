# SNAPSHOT SWEEP
# Poppy runs tests/snapshot/snapshot_top.sv, which pulses the core reset at the clk edge that takes a
# counter snapshot, for every hclk phase in 25 ps steps at both speed grades.
SNAPSHOT_DIR   = build/snapshot
SNAPSHOT_LIST  = $(SNAPSHOT_DIR)/files.f
SNAPSHOT_LOG   = $(SNAPSHOT_DIR)/sweep.log
SNAPSHOT_FLAGS = --top snapshot_top --seed 1 --timescale 1ns/1fs --threads 4 --build-threads 4

# The sweep passes when its last line, without the simulator's own report, is SNAPSHOT PASS.
snapshot_verdict = grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1 | grep -qx 'SNAPSHOT PASS' \
		   && ! grep -q -E 'SNAPSHOT FAIL|^%(Error|Fatal)|Assertion failed' $(1)

.PHONY: snapshot-sweep

snapshot-sweep:
	@mkdir -p $(SNAPSHOT_DIR)
	@printf '%s\n' $(TB_RTL) $(TB_MODELS) tests/snapshot/snapshot_top.sv > $(SNAPSHOT_LIST)
	@poppy sim -f $(SNAPSHOT_LIST) $(SNAPSHOT_FLAGS) > $(SNAPSHOT_LOG) 2>&1; \
	  if [ $$? -eq 0 ] && $(call snapshot_verdict,$(SNAPSHOT_LOG)); then \
	    grep '^grade' $(SNAPSHOT_LOG); echo "snapshot-sweep PASS"; \
	  else grep -E '^ERROR|error' $(SNAPSHOT_LOG) | head -n 16; grep '^grade' $(SNAPSHOT_LOG); \
	    echo "snapshot-sweep FAIL, see $(SNAPSHOT_LOG)"; exit 1; fi
