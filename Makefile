TOP      := izumo_mdet
FLOW_DIR := build/flow

include flow/settings.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

FLOW_SDC ?= constraints/flow.sdc

export TOP FLOW_DIR FLOW_SDC THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SYNTH_LIBS SLOW_LIBS DONT_USE

.PHONY: all synth floorplan pdn scan global_place stitch place netlist ci-flow ci-checks equivalence early \
        image check-floorplan test clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds a hash of
# them and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One run of a script in the router, with its log and its time.
define layout_run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "== $(2)"
	@start=$$(date +%s); \
	  $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$(2).time; \
	  cat $(FLOW_DIR)/logs/$(2).time
endef

FLOW_TCL := flow/common.tcl flow/settings.tcl flow/settings.mk $(FLOW_SDC) constraints/func.sdc \
            constraints/ports.sdc constraints/crossings.sdc constraints/derates.sdc

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
comma := ,

include tools/tools.mk

# SYNTHESIS
$(FLOW_DIR)/stamps/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_TCL) FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_LIBS) $(DONT_USE))

$(SYNTH_NETLIST): $(FLOW_DIR)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	@printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/synth/files.txt
	@echo "== synth"
	@start=$$(date +%s); \
	  $(SYNTH_RUN) $(FLOW_DIR)/synth $(TOP) $(FLOW_DIR)/synth/files.txt > $(FLOW_DIR)/logs/synth.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/synth.time; \
	  cat $(FLOW_DIR)/logs/synth.time

synth: $(SYNTH_NETLIST)

# LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
$(FLOW_DIR)/stamps/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(call layout_run,floorplan,floorplan)

$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(call layout_run,pdn,pdn)

$(FLOW_DIR)/stamps/scan: $(FLOW_DIR)/pdn.odb flow/scan.tcl flow/scan_common.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/stamps/scan
	$(call layout_run,scan,scan)

$(FLOW_DIR)/stamps/global_place: $(FLOW_DIR)/scan.odb flow/global_place.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(call layout_run,global_place,global_place)

$(FLOW_DIR)/stamps/stitch: $(FLOW_DIR)/global_place.odb flow/stitch.tcl flow/scan_common.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stamps/stitch
	$(call layout_run,stitch,stitch)

$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/stitch.odb flow/place.tcl flow/report_timing.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/stamps/place
	$(call layout_run,place,place)
	@python3 flow/path_summary.py $(FLOW_DIR)/reports/place.paths.json 20 > $(FLOW_DIR)/reports/place.summary.txt
	@cat $(FLOW_DIR)/reports/place.wns.txt

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
stitch: $(FLOW_DIR)/stitch.odb
place: $(FLOW_DIR)/place.odb

# NETLIST OF THE PLACED DESIGN
$(FLOW_DIR)/place.v $(FLOW_DIR)/place_functional.v &: $(FLOW_DIR)/place.odb flow/netlist.tcl
	@STAGE=place $(PNR_RUN) flow/netlist.tcl > $(FLOW_DIR)/logs/netlist.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/netlist.log; exit 1; }

netlist: $(FLOW_DIR)/place.v

# CI
# The layout through placement, held to the constraints, the macros and the supplies, proved equal to
# the RTL, and judged by the early sign-off and the floorplan check.
ci-checks: $(FLOW_DIR)/place.odb flow/ci_checks.tcl
	$(call layout_run,ci_checks,ci_checks)
	@if grep -E '$(PNR_UNMATCHED)' $(FLOW_DIR)/logs/ci_checks.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	@if grep -E '$(SYNTH_UNMATCHED)' $(FLOW_DIR)/logs/synth.log; then \
	  echo "a constraint matches nothing in synthesis"; exit 1; fi

equivalence: $(PROOF_DIR)/pass

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(FLOW_DIR)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

check-floorplan: $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

ci-flow: ci-checks equivalence early check-floorplan

# PICTURE
image: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE=place openroad -exit -no_init -threads $(THREADS) flow/image.tcl \
	  > $(FLOW_DIR)/logs/image.log 2>&1

# SIMULATION, MODEL AND SIGN-OFF
include tb/tb.mk
include tools/sim.mk

.PHONY: model function ci

model:
	python3 model/mdet_model.py --self-check

# The testbench on the RTL, its mutants and coverage, judged by the sign-off command.
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/function

# TESTS
# The README's test command; CI runs it on a clean clone.
ci: model function ci-flow

test: ci

clean-flow:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/synth $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v \
	  $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(PROOF_DIR)

print-%:
	@echo '$($*)'
