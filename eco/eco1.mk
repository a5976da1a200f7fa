# ECO 1
# Release 1.1's routed database is the start, and the tree that builds it stays as it is. The patches
# below make a copy of the tree with ECO 1's RTL, model, cases and testbench; the copy's synthesis
# gives the cones that eco/eco1.tcl takes into the database. The stages behind it are the flow's own
# repair and final stages, run on the ECO's folder.
ECO1_DIR      := build/eco1
ECO1_TREE     := $(ECO1_DIR)/tree
ECO1_PATCHES  := eco/eco1-rtl.patch eco/eco1-model.patch eco/eco1-bench.patch
ECO1_SOURCES  := $(RTL_FILES) $(wildcard tb/*.sv tb/*.py tb/*.mk model/*.py sim/*.sv) tests/gen_cases.py design.json
ECO1_CASES    := +cases=$(ECO1_TREE)/tests/cases/
ECO1_CONFIG   := signoff/$(TOP)_eco1.toml
BASE_DIR      := build/flow
BASE_VIEWS    := $(BASE_DIR)/views

# The other settings of a sub-make on the ECO's folder: the route stage is the ECO's, never the flow's.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/route.odb \
	    HANDOFF_DIR=$(ECO1_DIR)/handoff READBACK_DIR=$(ECO1_DIR)/readback \
	    HANDOFF_NOTES=eco/eco1-manifest.txt

.PHONY: eco1 eco1-tree eco1-checks eco1-equiv eco1-base eco1-pictures

# Rules only at the top level: a sub-make on the ECO's folder reads the stages of the flow alone.
ifeq ($(FLOW_DIR),$(BASE_DIR))

# PATCHED COPY
$(ECO1_DIR)/stamps/tree: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/relocate.py eco/eco1.mk FORCE
	$(call stamp)

$(ECO1_TREE)/design.json: $(ECO1_DIR)/stamps/tree
	@echo "== eco1 tree"
	@rm -rf $(ECO1_TREE)
	@mkdir -p $(ECO1_TREE)/tests
	@cp -r rtl tb model sim design.json $(ECO1_TREE)/
	@cp tests/gen_cases.py $(ECO1_TREE)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_TREE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO1_TREE) && python3 model/mdet_model.py --self-check > model.log && python3 tests/gen_cases.py > cases.log
	@python3 eco/relocate.py $(ECO1_TREE)

eco1-tree: $(ECO1_TREE)/design.json

# SYNTHESIS OF THE PATCHED RTL
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v

$(ECO1_DIR)/stamps/synth: eco/eco1-rtl.patch $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_CONSTRAINTS) FORCE
	$(call stamp,$(SYNTH_LIBS) $(DONT_USE))

$(ECO1_NETLIST): $(ECO1_DIR)/stamps/synth | $(ECO1_TREE)/design.json
	@mkdir -p $(ECO1_DIR)/synth $(ECO1_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO1_TREE)/design.json"))["files"]))' \
	  > $(ECO1_DIR)/synth/files.txt
	@echo "== eco1 synth"
	@$(SYNTH_RUN) $(ECO1_DIR)/synth $(TOP) $(ECO1_DIR)/synth/files.txt > $(ECO1_DIR)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/logs/synth.log; exit 1; }

# START DATABASE
# The ECO is made on release 1.1's database alone, so its final DEF is checked byte for byte first.
eco1-base: $(BASE_DIR)/final.def eco/release-1.1.sha256
	@cd $(BASE_DIR) && sha256sum --quiet -c $(CURDIR)/eco/release-1.1.sha256 \
	  || { echo "$(BASE_DIR)/final.def is not release 1.1's"; exit 1; }
	@echo "release 1.1's final DEF rebuilt byte for byte"

# CONES
$(ECO1_DIR)/cones/cones.tcl: $(ECO1_NETLIST) $(SYNTH_NETLIST) $(BASE_DIR)/final.v eco/cones.py eco/eco1-registers.txt
	@mkdir -p $(@D)
	python3 eco/cones.py --new $(ECO1_NETLIST) --old $(SYNTH_NETLIST) --layout $(BASE_DIR)/final.v \
	  --registers eco/eco1-registers.txt --lef $(CELL_LEFS) --json $(@D)/cones.json --tcl $@ | tee $(@D)/cones.txt

# ECO ON THE ROUTED DATABASE
$(ECO1_DIR)/stamps/route: $(ECO1_DIR)/cones/cones.tcl $(BASE_DIR)/final.odb $(BASE_VIEWS)/$(TOP).spef \
                          $(BASE_DIR)/reports/scan_chains_cts.txt eco/eco1.tcl flow/scan_common.tcl \
                          flow/restitch.tcl $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)

$(ECO1_DIR)/route.odb: $(ECO1_DIR)/stamps/route | eco1-base
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@echo "== eco1"
	@start=$$(date +%s); \
	  FLOW_DIR=$(ECO1_DIR) ECO_BASE_ODB=$(BASE_DIR)/final.odb ECO_BASE_SPEF=$(BASE_VIEWS)/$(TOP).spef \
	  ECO_BASE_SCAN=$(BASE_DIR)/reports/scan_chains_cts.txt $(PNR_RUN) eco/eco1.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 \
	    || { tail -30 $(ECO1_DIR)/logs/eco1.log; exit 1; }; \
	  echo "eco1 $$(( $$(date +%s) - start )) s"
	@grep -E '^(ECO 1|Scan)' $(ECO1_DIR)/logs/eco1.log
	@cat $(ECO1_DIR)/reports/route.wns.txt $(ECO1_DIR)/reports/route.hold.txt

# The flow's repair stages, final database, GDS and views, on the ECO's folder.
eco1: $(ECO1_DIR)/route.odb
	$(ECO1_MAKE) final views

endif

# OWN CHECKS ON THE ECO'S LAYOUT
# The same as release 1.1's, on the patched copy's testbench and the ECO's layout and reports.
eco1-checks: eco1
	@failed=; \
	  $(MAKE) --no-print-directory reset-x TB_JSON=$(ECO1_TREE)/design.json SIM_DIR=build/tb/eco1_sim \
	    TB_PLUSARGS=$(ECO1_CASES) || failed="$$failed reset-x"; \
	  $(MAKE) --no-print-directory scan-shift SCAN_DIR=build/scan_eco1 SCAN_NETLIST=$(ECO1_DIR)/final.v \
	    SCAN_REPORT=$(ECO1_DIR)/reports/scan_chains_cts.txt || failed="$$failed scan-shift"; \
	  $(ECO1_MAKE) check-floorplan-final || failed="$$failed floorplan"; \
	  $(ECO1_MAKE) check-skew || failed="$$failed skew"; \
	  $(ECO1_MAKE) handoff-readback || failed="$$failed hand-off"; \
	  $(ECO1_MAKE) risks || failed="$$failed risks"; \
	  $(MAKE) --no-print-directory eco1-equiv || failed="$$failed equivalence"; \
	  if [ -n "$$failed" ]; then echo "own checks of ECO 1 failed:$$failed"; exit 1; fi; \
	  echo "own checks of ECO 1 passed"

# PICTURES
# The regions of the new cells, for the run record: new cells red, the new flop dark red, the
# removed cells' places outlined in blue.
eco1-pictures: $(ECO1_DIR)/final.def $(ECO1_DIR)/reports/eco1_added.txt eco/eco1_picture.py
	python3 eco/eco1_picture.py --def $(ECO1_DIR)/final.def --start $(BASE_DIR)/final.def \
	  --added $(ECO1_DIR)/reports/eco1_added.txt --removed $(ECO1_DIR)/reports/eco1_removed.txt \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --output runs
