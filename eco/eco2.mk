# ECO 2
# Release 2.0's routed database is the start, and the tree that builds it stays as it is. The patches
# make a copy of the tree with ECO 2's RTL, model, cases and testbench. The ECO itself is made in metal:
# eco/eco2.tcl connects spare cells as eco/eco2-spares.tsv lists, eco/eco2_route.tcl routes the
# touched nets with every other wire held, and the flow's final stage, GDS and views follow.
ECO2_DIR      := build/eco2
ECO2_TREE     := $(ECO2_DIR)/tree
ECO2_PATCHES  := $(wildcard eco/eco2-rtl.patch eco/eco2-model.patch eco/eco2-cases.patch eco/eco2-bench.patch \
                 eco/eco2-checks.patch)
ECO2_SOURCES  := $(RTL_FILES) $(wildcard tb/*.sv tb/*.py tb/*.mk model/*.py sim/*.sv) tests/gen_cases.py \
                 design.json design_1g25.json scripts/check_floorplan.tcl
ECO2_CONFIGS  := signoff/$(TOP)_eco2.toml signoff/$(TOP)_1g25_eco2.toml
BASE_DIR      := build/flow

# The other settings of a sub-make on the ECO's folder. Its database comes from the ECO, never from the
# flow's repair stages, which could add cells.
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/stamps/eco_shift \
	    HANDOFF_DIR=$(ECO2_DIR)/handoff READBACK_DIR=$(ECO2_DIR)/readback \
	    HANDOFF_NOTES=eco/eco2-manifest.txt

.PHONY: eco2 eco2-tree eco2-base eco2-paths eco2-checks eco2-wrap eco2-wrap-netlist eco2-picture

# Rules only at the top level: a sub-make on the ECO's folder reads the stages of the flow alone.
ifeq ($(FLOW_DIR),$(BASE_DIR))

# PATCHED COPY
$(ECO2_DIR)/stamps/tree: $(ECO2_PATCHES) $(ECO2_SOURCES) eco/relocate.py eco/eco2.mk FORCE
	$(call stamp)

$(ECO2_TREE)/design.json: $(ECO2_DIR)/stamps/tree
	@echo "== eco2 tree"
	@rm -rf $(ECO2_TREE)
	@mkdir -p $(ECO2_TREE)/tests $(ECO2_TREE)/scripts
	@cp -r rtl tb model sim design.json design_1g25.json $(ECO2_TREE)/
	@cp tests/gen_cases.py $(ECO2_TREE)/tests/
	@cp scripts/check_floorplan.tcl $(ECO2_TREE)/scripts/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_TREE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO2_TREE) && python3 model/mdet_model.py --self-check > model.log && python3 tests/gen_cases.py > cases.log
	@python3 eco/relocate.py $(ECO2_TREE) design.json design_1g25.json

eco2-tree: $(ECO2_TREE)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO's final netlist with this one.
ECO2_NETLIST := $(ECO2_DIR)/synth/$(TOP).v

$(ECO2_DIR)/stamps/synth: eco/eco2-rtl.patch $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_CONSTRAINTS) FORCE
	$(call stamp,$(SYNTH_LIBS) $(DONT_USE))

$(ECO2_NETLIST): $(ECO2_DIR)/stamps/synth | $(ECO2_TREE)/design.json
	@mkdir -p $(ECO2_DIR)/synth $(ECO2_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO2_TREE)/design.json"))["files"]))' \
	  > $(ECO2_DIR)/synth/files.txt
	@echo "== eco2 synth"
	@$(SYNTH_RUN) $(ECO2_DIR)/synth $(TOP) $(ECO2_DIR)/synth/files.txt > $(ECO2_DIR)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/logs/synth.log; exit 1; }

# START DATABASE
# The ECO is made on release 2.0's database alone, so its final DEF is checked byte for byte first.
eco2-base: $(BASE_DIR)/final.def eco/release-2.0.sha256
	@cd $(BASE_DIR) && sha256sum --quiet -c $(CURDIR)/eco/release-2.0.sha256 \
	  || { echo "$(BASE_DIR)/final.def is not release 2.0's"; exit 1; }
	@echo "release 2.0's final DEF rebuilt byte for byte"

# ECO ON THE ROUTED DATABASE
# Connections, then the stubs cut from nets that only lost pins, then routing in a scratch session
# with every other wire held, then the routed nets spliced into the ECO's DEF and read back as its
# database.
define eco2_run
	@mkdir -p $(ECO2_DIR)/logs
	@start=$$(date +%s); \
	  FLOW_DIR=$(ECO2_DIR) $(2) $(PNR_RUN) eco/$(1).tcl > $(ECO2_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(ECO2_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s"
endef

$(ECO2_DIR)/stamps/edit: $(BASE_DIR)/final.odb $(BASE_DIR)/reports/scan_chains_cts.txt eco/eco2.tcl \
                         eco/eco2-spares.tsv flow/scan_common.tcl flow/restitch.tcl flow/clock_common.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(ECO2_DIR)/eco2_edit.odb: $(ECO2_DIR)/stamps/edit | eco2-base
	@echo "== eco2 connections"
	$(call eco2_run,eco2,ECO_BASE_ODB=$(BASE_DIR)/final.odb ECO_BASE_SCAN=$(BASE_DIR)/reports/scan_chains_cts.txt)
	@grep -E '^(ECO 2|Scan)' $(ECO2_DIR)/logs/eco2.log

$(ECO2_DIR)/eco2_trimmed.def: $(ECO2_DIR)/eco2_edit.odb eco/eco2_trim.py
	python3 eco/eco2_trim.py $(ECO2_DIR)/eco2_edit.def --trim $(ECO2_DIR)/reports/eco2_trim.txt -o $@

$(ECO2_DIR)/eco2_routed.def: $(ECO2_DIR)/eco2_trimmed.def eco/eco2_route.tcl
	@echo "== eco2 routing"
	$(call eco2_run,eco2_route)
	@grep -E '^ECO 2|Number of violations' $(ECO2_DIR)/logs/eco2_route.log | tail -2

$(ECO2_DIR)/eco2_route.def: $(ECO2_DIR)/eco2_routed.def eco/eco2_splice.py
	python3 eco/eco2_splice.py $(ECO2_DIR)/eco2_trimmed.def $(ECO2_DIR)/eco2_routed.def \
	  --nets $(ECO2_DIR)/reports/eco2_nets.txt -o $@

$(ECO2_DIR)/eco_shift.odb: $(ECO2_DIR)/eco2_route.def eco/eco2_finish.tcl
	$(call eco2_run,eco2_finish)

# The flow's final stage, GDS and views, on the ECO's folder.
eco2: $(ECO2_DIR)/eco_shift.odb $(ECO2_NETLIST)
	$(ECO2_MAKE) final views

endif

# PATHS THROUGH THE NEW CELLS
# Each mode, grade and corner in a session of its own, on the final database's extracted wires.
ECO2_PATH_RUNS := $(foreach mode,func shift,$(foreach grade,1g25 1g0625,$(foreach corner,ss tt ff,$(mode)_$(grade)_$(corner))))
PATHS_DIR ?= $(ECO2_DIR)

eco2-paths:
	@for run in $(ECO2_PATH_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  FLOW_DIR=$(PATHS_DIR) PATHS_MODE=$$1 PATHS_GRADE=$$2 PATHS_CORNER=$$3 \
	    PATHS_SPEF=$(PATHS_DIR)/views/$(TOP).spef $(PNR_RUN) eco/eco2_paths.tcl \
	    > $(PATHS_DIR)/logs/eco2_paths_$$run.log 2>&1 || { tail -20 $(PATHS_DIR)/logs/eco2_paths_$$run.log; exit 1; }; \
	  echo "$$run"; column -t -s '	' $(PATHS_DIR)/reports/eco2_paths_$$run.txt; done

# WRAP RUN
# The testbench's wrap run on the copy's RTL, and on the ECO's final netlist, at both grades.
eco2-wrap: $(ECO2_TREE)/design.json
	@$(MAKE) --no-print-directory wrap-sim WRAP_TREE=$(ECO2_TREE) WRAP_DIR=$(ECO2_DIR)/wrap

eco2-wrap-netlist: $(ECO2_TREE)/design.json
	@$(MAKE) --no-print-directory wrap-sim WRAP_TREE=$(ECO2_TREE) WRAP_DIR=$(ECO2_DIR)/wrap_netlist \
	  WRAP_NETLIST=$(ECO2_DIR)/final.v

# OWN CHECKS ON THE ECO'S LAYOUT
# Those of release 2.0, on the copy's testbench and the ECO's layout and reports, with the equivalence
# against release 2.0 and the wrap run on both the RTL and the netlist. The floorplan check is the
# copy's, which takes the spare flops that the ECO put into the chains as scan flops.
eco2-checks: eco2
	@failed=; \
	  $(MAKE) --no-print-directory reset-x TB_JSON=$(ECO2_TREE)/design_1g25.json SIM_DIR=build/tb/eco2_sim \
	    TB_PLUSARGS=+cases=$(ECO2_TREE)/tests/cases/ || failed="$$failed reset-x"; \
	  $(MAKE) --no-print-directory scan-shift SCAN_DIR=build/scan_eco2 SCAN_NETLIST=$(ECO2_DIR)/final.v \
	    SCAN_REPORT=$(ECO2_DIR)/reports/scan_chains_cts.txt || failed="$$failed scan-shift"; \
	  FLOW_DIR=$(ECO2_DIR) CHECK_DEF=$(ECO2_DIR)/final.def openroad -exit -no_init -threads $(THREADS) \
	    $(ECO2_TREE)/scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	  $(ECO2_MAKE) check-pins || failed="$$failed pins"; \
	  $(ECO2_MAKE) check-spares || failed="$$failed spares"; \
	  $(ECO2_MAKE) check-skew || failed="$$failed skew"; \
	  $(ECO2_MAKE) handoff-readback || failed="$$failed hand-off"; \
	  $(ECO2_MAKE) risks || failed="$$failed risks"; \
	  $(MAKE) --no-print-directory eco2-equiv || failed="$$failed equivalence"; \
	  $(MAKE) --no-print-directory eco2-wrap || failed="$$failed wrap"; \
	  $(MAKE) --no-print-directory eco2-wrap-netlist || failed="$$failed wrap-netlist"; \
	  if [ -n "$$failed" ]; then echo "own checks of ECO 2 failed:$$failed"; exit 1; fi; \
	  echo "own checks of ECO 2 passed"

# PICTURE
# The ECO's region for the run record: used spares red (flops dark red), the changed register blue,
# spares left orange, and the routed nets' wires by layer.
eco2-picture: $(ECO2_DIR)/final.def eco/eco2_picture.py
	python3 eco/eco2_picture.py --def $(ECO2_DIR)/final.def --map eco/eco2-spares.tsv \
	  --nets $(ECO2_DIR)/reports/eco2_nets.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --output runs/eco2_region.png
