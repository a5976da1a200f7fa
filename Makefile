TOP      := izumo_mdet

# PARTS
# With no part named, the flow builds release 3.0's layout in build/flow. A derivative is built by
# naming its settings file, as in 'make PART=compact': flow/part_compact.tcl gives its outline, grade,
# cell name and floorplan, and overrides the flow's settings after they are read; its results go to
# build/compact/. Every shared flow and constraint file keeps release 3.0's values by default.
PART ?=
PART_SETTINGS := $(if $(PART),flow/part_$(PART).tcl)
$(if $(PART),$(if $(wildcard $(PART_SETTINGS)),,$(error no settings file $(PART_SETTINGS) for PART=$(PART))))
# A value of the part's settings file: $(call part_setting,NAME) reads 'set NAME VALUE'.
part_setting = $(if $(PART_SETTINGS),$(shell sed -n 's/^set $(1) \([^ ]*\).*/\1/p' $(PART_SETTINGS)))
# A value of the flow's settings, or the part's own where it sets one.
flow_setting = $(or $(call part_setting,$(1)),$(shell sed -n 's/^set $(1) \([^ ]*\).*/\1/p' flow/settings.tcl))
BUILD_DIR := build$(if $(PART),/$(PART))
FLOW_DIR  := $(BUILD_DIR)/flow
# The name that the hand-off views give the block (LEF macro, GDS top cell, Liberty cell, netlist module).
CELL_NAME := $(or $(call part_setting,cell_name),$(TOP))

include flow/settings.mk

# SPEED GRADES
# One layout serves two grades: it is implemented at the 1.25 GHz grade and signs off at both. Each
# grade's core period is set once, in constraints/grade_GRADE.sdc; the simulator's period and the
# design description of the grade are derived from it.
GRADES      := 1g0625 1g25
FLOW_GRADE  := $(or $(call part_setting,flow_grade),1g25)
# The grades, other than its own, at which the layout signs off and whose constraints it hands off:
# release 3.0's layout signs off at the specification's grade too, a derivative at its own alone.
OTHER_GRADES := $(if $(PART),,1g0625)
grade_period_ps = $(shell sed -n 's/^set ::core_period \([0-9.]*\).*/\1/p' constraints/grade_$(1).sdc)
CORE_PERIOD_PS := $(call grade_period_ps,$(FLOW_GRADE))
override TB_PERIOD := $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

FLOW_SDC ?= constraints/flow.sdc

export TOP FLOW_DIR FLOW_SDC FLOW_GRADE PART_SETTINGS CELL_NAME THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SYNTH_LIBS SLOW_LIBS DONT_USE \
       TYPICAL_LIBS FAST_LIBS CELL_GDS KLAYOUT_TECH

.PHONY: all synth floorplan pdn scan global_place stitch spares place netlist ci-flow ci-flows ci-checks equivalence early \
        image check-floorplan test clean-flow FORCE cts groute route eco final gds views check-skew \
        check-skew-cts final-image runs-image risks risks-place risks-cts check-spares signoff release signoff-checks check-floorplan-final \
        hold-report hold-report-cts check-sync-test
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

# One run of a script in the router, with its log and its time, and the environment given as $(3).
define layout_run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "== $(2)"
	@start=$$(date +%s); \
	  $(3) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$(2).time; \
	  cat $(FLOW_DIR)/logs/$(2).time
endef

FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/grade_$(FLOW_GRADE).sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc \
                    constraints/derates.sdc
FLOW_TCL := flow/common.tcl flow/settings.tcl flow/settings.mk $(PART_SETTINGS) $(FLOW_CONSTRAINTS)

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
comma := ,

include tools/tools.mk

# SYNTHESIS
$(FLOW_DIR)/stamps/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_CONSTRAINTS) FORCE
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

$(FLOW_DIR)/stamps/global_place: $(FLOW_DIR)/scan.odb flow/global_place.tcl flow/lanes.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(call layout_run,global_place,global_place)

$(FLOW_DIR)/stamps/stitch: $(FLOW_DIR)/global_place.odb flow/stitch.tcl flow/scan_common.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stamps/stitch
	$(call layout_run,stitch,stitch)

# Spare cells for metal-only fixes, after the chains are stitched, so that they join none.
$(FLOW_DIR)/stamps/spares: $(FLOW_DIR)/stitch.odb flow/spares.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/stamps/spares
	$(call layout_run,spares,spares)

$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/spares.odb flow/place.tcl flow/lanes.tcl flow/report_timing.tcl $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/stamps/place
	$(call layout_run,place,place)
	@python3 flow/path_summary.py $(FLOW_DIR)/reports/place.paths.json 20 > $(FLOW_DIR)/reports/place.summary.txt
	@cat $(FLOW_DIR)/reports/place.wns.txt

# Behind the tree every stage times setup at SS and hold at SS and FF.
CLOCKED_TCL := flow/clock_common.tcl flow/report_timing.tcl

$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/place.odb flow/cts.tcl flow/restitch.tcl flow/scan_common.tcl flow/sync_pairs.tcl \
                       $(FLOW_DIR)/sync_levels.txt $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/stamps/cts
	$(call layout_run,cts,cts)
	@cat $(FLOW_DIR)/reports/cts.wns.txt $(FLOW_DIR)/reports/cts.hold.txt

$(FLOW_DIR)/stamps/groute: $(FLOW_DIR)/cts.odb flow/groute.tcl $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/stamps/groute
	$(call layout_run,groute,groute)
	@cat $(FLOW_DIR)/reports/groute.wns.txt $(FLOW_DIR)/reports/groute.hold.txt

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/groute.odb flow/route.tcl $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/stamps/route
	$(call layout_run,route,route)
	@cat $(FLOW_DIR)/reports/route.wns.txt $(FLOW_DIR)/reports/route.hold.txt

# ECO
# The last misses on the routed database are repaired in place, on extracted wires: first under the
# flow's functional constraints, then hold under the shift mode's, whose test multiplexers and
# scan-clocked reset the functional pass does not time.
$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/route.odb flow/eco.tcl $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/stamps/eco
	$(call layout_run,eco,eco,ECO_FROM=route ECO_TO=eco)
	@cat $(FLOW_DIR)/reports/eco.wns.txt $(FLOW_DIR)/reports/eco.hold.txt

$(FLOW_DIR)/stamps/eco_shift: $(FLOW_DIR)/eco.odb flow/eco.tcl constraints/flow_shift.sdc constraints/shift.sdc $(CLOCKED_TCL) $(FLOW_TCL) FORCE
	$(call stamp)
$(FLOW_DIR)/eco_shift.odb: $(FLOW_DIR)/stamps/eco_shift
	$(call layout_run,eco,eco_shift,ECO_FROM=eco ECO_TO=eco_shift FLOW_SDC=constraints/flow_shift.sdc)
	@cat $(FLOW_DIR)/reports/eco_shift.wns.txt $(FLOW_DIR)/reports/eco_shift.hold.txt

# FINAL DATABASE, NETLIST AND GDS
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco_shift.odb flow/final.tcl
	$(call layout_run,final,final)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	@echo "== gds"
	@klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd top_name=$(TOP) -r flow/gds.py \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco_shift.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
gds: $(FLOW_DIR)/final.gds

# HAND-OFF VIEWS
# Liberty at SS and FF, each corner in a session of its own.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).func.sdc \
              $(VIEWS_DIR)/$(TOP).shift.sdc \
              $(foreach grade,$(OTHER_GRADES),$(VIEWS_DIR)/$(TOP)_$(grade).func.sdc $(VIEWS_DIR)/$(TOP)_$(grade).shift.sdc) \
              $(VIEWS_DIR)/$(CELL_NAME)_ss.lib $(VIEWS_DIR)/$(CELL_NAME)_ff.lib

define view_run
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	@$(2) $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/logs/view_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/view_$(1).log; exit 1; }
	@echo "view $(1)"
endef

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb flow/views.tcl
	$(call view_run,lef,VIEW=lef)
$(VIEWS_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb flow/views.tcl
	$(call view_run,spef,VIEW=spef)
# The SDC of each mode at the layout's own grade, and for release 3.0's layout at the specification's grade.
$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/$(TOP).spef $(FLOW_TCL) constraints/func_scan_off.sdc constraints/shift.sdc
	$(call view_run,sdc_$*,VIEW=sdc MODE=$*)
$(VIEWS_DIR)/$(TOP)_1g0625.%.sdc: $(VIEWS_DIR)/$(TOP).spef $(FLOW_TCL) constraints/func_scan_off.sdc \
                                 constraints/shift.sdc constraints/grade_1g0625.sdc
	$(call view_run,sdc_$*_1g0625,VIEW=sdc MODE=$* GRADE=1g0625)
# The timing models are written under the cell name of the hand-off set. The other views keep the
# design's name, and are renamed as they are copied into the set.
$(VIEWS_DIR)/$(CELL_NAME)_%.lib: $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).spef
	$(call view_run,lib_$*,VIEW=lib CORNER=$*)

views: $(VIEW_FILES) $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
include flow/handoff.mk
include flow/pins.mk

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
stitch: $(FLOW_DIR)/stitch.odb
spares: $(FLOW_DIR)/spares.odb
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

# Release 3.0's layout has a sign-off configuration for each grade: the specification's limits at 941 ps
# and the grade's at 800. A derivative has one of its own, named after the part.
SIGNOFF_CONFIG  ?= signoff/$(TOP)_$(or $(PART),1g25).toml
SIGNOFF_CONFIGS := $(if $(PART),signoff/$(TOP)_$(PART).toml,signoff/$(TOP).toml signoff/$(TOP)_1g25.toml)
# Every configuration of every layout, for the checks that read no layout.
ALL_CONFIGS     := signoff/$(TOP).toml signoff/$(TOP)_1g25.toml signoff/$(TOP)_compact.toml

early: $(FLOW_DIR)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

check-floorplan: $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

ci-flow: ci-checks equivalence early check-floorplan

# The same for every layout: release 3.0's and the compact derivative's.
# Both layouts side by side, each with its own log, printed when both have ended.
ci-flows:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-flow > build/ci-flow.log 2>&1 & first=$$!; \
	  $(MAKE) --no-print-directory ci-flow PART=compact > build/ci-flow-compact.log 2>&1 & second=$$!; \
	  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	  cat build/ci-flow.log build/ci-flow-compact.log; \
	  if [ $$first_status -ne 0 ]; then echo "ci-flows: release 3.0's layout failed"; fi; \
	  if [ $$second_status -ne 0 ]; then echo "ci-flows: the compact derivative failed"; fi; \
	  test $$first_status -eq 0 && test $$second_status -eq 0

# SKEW, INSERTION AND UTILIZATION
# At each corner in a session of its own: behind the tree on estimated wires, on the final layout
# with its extracted wires.
SKEW_CORNERS := SS TT FF

check-skew-cts: $(FLOW_DIR)/cts.odb scripts/check_skew.tcl
	@for corner in $(SKEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DEF=$(FLOW_DIR)/cts.def openroad -exit -no_init -threads $(THREADS) \
	    scripts/check_skew.tcl > $(FLOW_DIR)/logs/skew_cts_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|   )|checks' $(FLOW_DIR)/logs/skew_cts_$$corner.log; \
	  test $$status -eq 0 || failed=1; done; test -z "$$failed"

check-skew: $(FLOW_DIR)/final.def $(VIEWS_DIR)/$(TOP).spef scripts/check_skew.tcl
	@for corner in $(SKEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_skew.tcl > $(FLOW_DIR)/logs/skew_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|   )|checks' $(FLOW_DIR)/logs/skew_$$corner.log; \
	  test $$status -eq 0 || failed=1; done; test -z "$$failed"

# The clk leaves' arrivals against the register mean at SS on the final layout (LEAF_STAGE=cts: the
# tree stage's estimated wires), the latest and the earliest leaves; it judges nothing.
LEAF_STAGE ?= final
.PHONY: leaf-arrivals
leaf-arrivals: $(FLOW_DIR)/$(LEAF_STAGE).def scripts/leaf_arrivals.tcl
	@CHECK_DEF=$(FLOW_DIR)/$(LEAF_STAGE).def CHECK_SPEF=$(if $(filter final,$(LEAF_STAGE)),$(VIEWS_DIR)/$(TOP).spef) \
	  openroad -exit -no_init -threads $(THREADS) scripts/leaf_arrivals.tcl > $(FLOW_DIR)/logs/leaf_arrivals_$(LEAF_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/leaf_arrivals_$(LEAF_STAGE).log; exit 1; }
	@grep -E '^(clk registers|side|late|early|swapped)' $(FLOW_DIR)/logs/leaf_arrivals_$(LEAF_STAGE).log

# KNOWN RISKS
# The loop, the bypass and the Gram read paths of the requirements' known risks, read on the final
# database at SS, the synchronizers, and the M7 tracks that the block uses beside the reserved stripes.
RISKS_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# The levels that the layout's sign-off configuration lists as crossing through two-flop synchronizers,
# and the number of synchronizers that they lead to, the core reset's included.
SYNC_PAIRS := 15
SYNC_CONFIG ?= $(firstword $(SIGNOFF_CONFIGS))
$(FLOW_DIR)/sync_levels.txt: $(SYNC_CONFIG) scripts/crossing_levels.py
	@mkdir -p $(@D)
	python3 scripts/crossing_levels.py $(SYNC_CONFIG) > $@

METASTABILITY_FIGURES := char/sdfhx1_ss.json
MTBF = python3 scripts/mtbf.py --figures $(METASTABILITY_FIGURES)

# The report ends with each synchronizer's MTBF at SS at every grade that the layout signs off at, from
# the table's settling slacks and the flop's characterization, and fails under the goal of 1,000 years
# for eight instances together; then the placement rule is checked.
MTBF_GRADES = $(foreach grade,$(FLOW_GRADE) $(OTHER_GRADES),--grade $(grade)=$(call grade_period_ps,$(grade)))

risks: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/$(TOP).spef $(FLOW_DIR)/sync_levels.txt flow/risks.tcl flow/sync_pairs.tcl \
       scripts/m7_usage.py scripts/check_sync.py scripts/mtbf.py $(METASTABILITY_FIGURES)
	$(call layout_run,risks,risks,THREADS=$(RISKS_THREADS))
	python3 scripts/m7_usage.py $(FLOW_DIR)/final.def --stripes $(call flow_setting,m7_reserved_stripes) \
	  --tracks $(call flow_setting,m7_reserved_tracks) >> $(FLOW_DIR)/reports/risks.txt
	@{ echo; echo "Synchronizer MTBF at SS"; } >> $(FLOW_DIR)/reports/risks.txt
	@$(MTBF) $(FLOW_DIR)/reports/risks.txt --period $(CORE_PERIOD_PS) $(MTBF_GRADES) \
	  >> $(FLOW_DIR)/reports/risks.txt 2>&1; status=$$?; cat $(FLOW_DIR)/reports/risks.txt; exit $$status
	python3 scripts/check_sync.py $(FLOW_DIR)/reports/risks.txt --distance $(call flow_setting,sync_pair_distance) \
	  --pairs $(SYNC_PAIRS) --synth $(SYNTH_NETLIST)

# The placement rule on a good table, which must pass, and on tables with one fault each, which must fail.
check-sync-test: scripts/check_sync.py
	@python3 scripts/check_sync.py tests/sync/good.txt --distance 3.0 --pairs 2 --synth tests/sync/synth.v
	@for case in tests/sync/bad_*.txt; do \
	  if python3 scripts/check_sync.py $$case --distance 3.0 --pairs 2 --synth tests/sync/synth.v > build/check_sync.log 2>&1; then \
	    echo "check-sync-test: $$case passed, but must fail"; exit 1; fi; \
	  echo "$$case fails as it must: $$(tail -n 1 build/check_sync.log)"; done

# The same paths at placement, on estimated wires with ideal clocks, and behind the tree.
risks-place risks-cts: risks-%: $(FLOW_DIR)/%.odb $(FLOW_DIR)/sync_levels.txt flow/risks.tcl flow/sync_pairs.tcl
	$(call layout_run,risks,risks_$*,THREADS=$(RISKS_THREADS) RISKS_STAGE=$*)
	@cat $(FLOW_DIR)/reports/risks_$*.txt

# HOLD BY CLASS
# Hold slack of every register and SRAM input, and the hold buffers by the class of what they feed,
# each corner in a session of its own: behind the tree on estimated wires, and on the final layout.
HOLD_CORNERS := ss ff

hold-report-cts: $(FLOW_DIR)/cts.odb flow/hold_report.tcl
	@for corner in $(HOLD_CORNERS); do \
	  HOLD_STAGE=cts HOLD_CORNER=$$corner $(PNR_RUN) flow/hold_report.tcl > $(FLOW_DIR)/logs/hold_cts_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/hold_cts_$$corner.log; exit 1; }; done
	@cat $(FLOW_DIR)/reports/hold_buffers_cts.txt

hold-report: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/$(TOP).spef flow/hold_report.tcl
	@for corner in $(HOLD_CORNERS); do \
	  HOLD_STAGE=final HOLD_CORNER=$$corner HOLD_SPEF=$(VIEWS_DIR)/$(TOP).spef $(PNR_RUN) flow/hold_report.tcl \
	    > $(FLOW_DIR)/logs/hold_final_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/hold_final_$$corner.log; exit 1; }; done
	@cat $(FLOW_DIR)/reports/hold_buffers_final.txt

# PICTURE
image: $(FLOW_DIR)/place.png
final-image: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE=final openroad -exit -no_init -threads $(THREADS) flow/image.tcl \
	  > $(FLOW_DIR)/logs/final_image.log 2>&1
# The README's small copy of the routed picture.
runs-image: $(FLOW_DIR)/final.png
	convert $< -resize 400x -colors 64 runs/final$(if $(PART),_$(PART)).png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE=place openroad -exit -no_init -threads $(THREADS) flow/image.tcl \
	  > $(FLOW_DIR)/logs/image.log 2>&1

include flow/picture.mk

# LAYOUT PICTURE
# The README's picture: the unit pictures of release 3.0's layout and of the compact derivative, side
# by side at one scale.
.PHONY: layout-image

layout-image:
	$(MAKE) --no-print-directory unit-image
	$(MAKE) --no-print-directory PART=compact unit-image
	python3 scripts/layout_image.py build/flow/units.png "izumo_mdet, release 3.0's layout" \
	  build/compact/flow/units.png izumo_mdet_compact runs/layouts.png

# CONGESTION MAP TEST
# The map must draw an excerpt of trial compact-t1's report and stop on a copy in which one line is
# written differently, rather than drop that entry.
.PHONY: congestion-map-test
CONGESTION_TEST_DIR := build/tests/congestion

congestion-map-test: flow/congestion_map.py tests/congestion/outline.def tests/congestion/good.rpt tests/congestion/bad.rpt
	@mkdir -p $(CONGESTION_TEST_DIR)
	MACRO_LEFS= python3 flow/congestion_map.py tests/congestion/outline.def tests/congestion/good.rpt \
	  $(CONGESTION_TEST_DIR)/good.png > $(CONGESTION_TEST_DIR)/good.log
	@cat $(CONGESTION_TEST_DIR)/good.log
	@grep -q ': 5 edges, 13 tracks over,' $(CONGESTION_TEST_DIR)/good.log \
	  || { echo "congestion-map-test: the good report did not give 5 edges and 13 tracks"; exit 1; }
	@if MACRO_LEFS= python3 flow/congestion_map.py tests/congestion/outline.def tests/congestion/bad.rpt \
	  $(CONGESTION_TEST_DIR)/bad.png 2> $(CONGESTION_TEST_DIR)/bad.log; then \
	  echo "congestion-map-test: the bad report was drawn"; exit 1; fi
	@cat $(CONGESTION_TEST_DIR)/bad.log
	@grep -q 'bad.rpt:11: expected capacity, usage and congestion' $(CONGESTION_TEST_DIR)/bad.log \
	  || { echo "congestion-map-test: the bad report failed for another reason"; exit 1; }
	@echo "congestion-map-test passed"

# SIMULATION, MODEL AND SIGN-OFF
include tb/tb.mk
include tools/sim.mk
include tools/scan.mk
include tools/capture.mk
include tools/wrap.mk
include tools/snapshot.mk

.PHONY: model function ci function-ci mutants-ci grade-check

model:
	python3 model/mdet_model.py --self-check

# The design description of each grade other than the specification's is generated from design.json
# and the grade's period file, and must be what the generator writes.
grade-check:
	python3 scripts/grade_design.py 1g25 --check

# The testbench on the RTL, its mutants and coverage, judged by the sign-off command for each configuration.
function: grade-check
	@failed=; for config in $(ALL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/function_$$name || failed="$$failed $$name"; done; \
	  test -z "$$failed" || { echo "function failed:$$failed"; exit 1; }

# The lock, the design description and the testbench for each configuration, at its grade's period.
function-ci: grade-check
	@failed=; for config in $(ALL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/function_ci_$$name || failed="$$failed $$name"; done; \
	  test -z "$$failed" || { echo "function-ci failed:$$failed"; exit 1; }

# The mutants and the coverage of the benches, judged on the specification's grade.
MUTANTS_CONFIG := signoff/$(TOP).toml

mutants-ci:
	signoff run $(MUTANTS_CONFIG) --only coverage,mutants -j $(THREADS) --out build/signoff/mutants_ci

# RELEASE BENCH ALONE
# A release is judged on the release bench, without the extra benches, but the command takes no
# --release with --only. The mutants and the coverage of the release bench alone are therefore
# measured on a copy of the configuration that leaves out every [[extra_bench]] table, written to
# the build folder. SEED picks another draw of mutants.
SEED ?=
BENCH_ALONE_CONFIG := build/signoff/mutants-bench.toml

.PHONY: mutants-bench coverage-bench $(BENCH_ALONE_CONFIG)
$(BENCH_ALONE_CONFIG):
	@mkdir -p $(@D)
	@{ echo "# Generated by make from $(MUTANTS_CONFIG), without its extra benches."; \
	  awk '/^\[\[extra_bench\]\]/ { skip = 1; next } /^\[/ { skip = 0 } !skip' $(MUTANTS_CONFIG); } > $@
	@! grep -q 'extra_bench' $@ || { echo "extra benches left in $@"; exit 1; }
	signoff validate $@

mutants-bench: $(BENCH_ALONE_CONFIG)
	signoff run $(BENCH_ALONE_CONFIG) --only mutants $(if $(SEED),--seed $(SEED)) -j $(THREADS) \
	  --out build/signoff/mutants-bench-$(or $(SEED),default)

coverage-bench: $(BENCH_ALONE_CONFIG)
	signoff run $(BENCH_ALONE_CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage-bench

# WRAP RUN
# The testbench's wrap run, which reaches COUNT_WRAP by depositing the counters, at both grades: on the
# RTL, and on the final netlist.
.PHONY: wrap wrap-netlist
wrap:
	@$(MAKE) --no-print-directory wrap-sim WRAP_DIR=build/wrap/rtl

wrap-netlist: $(FLOW_DIR)/final.v
	@$(MAKE) --no-print-directory wrap-sim WRAP_DIR=$(BUILD_DIR)/wrap/netlist WRAP_NETLIST=$(FLOW_DIR)/final.v

# WHOLE SIGN-OFF
# The layout rebuilt from nothing to GDS with its views, the project's own checks, and every check
# of the sign-off command in both modes at SS, TT and FF. All parts run, and any failure fails the
# target.
SIGNOFF_OUT ?= build/signoff/full
# --release for the release run, which then fails on any open item.
SIGNOFF_FLAGS ?=

signoff-checks: final views
	@failed=; \
	  $(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v \
	    SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains_cts.txt || failed="$$failed scan-shift"; \
	  $(MAKE) --no-print-directory check-floorplan-final || failed="$$failed floorplan"; \
	  $(MAKE) --no-print-directory check-pins || failed="$$failed pins"; \
	  $(MAKE) --no-print-directory check-spares || failed="$$failed spares"; \
	  $(MAKE) --no-print-directory check-skew || failed="$$failed skew"; \
	  $(MAKE) --no-print-directory handoff-readback || failed="$$failed hand-off"; \
	  $(MAKE) --no-print-directory risks || failed="$$failed risks"; \
	  $(MAKE) --no-print-directory wrap-netlist || failed="$$failed wrap-netlist"; \
	  $(MAKE) --no-print-directory capture || failed="$$failed capture"; \
	  $(MAKE) --no-print-directory capture-faults || failed="$$failed capture-faults"; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# About 1% of the placed cells as spares, every row site within 20 um of a group.
check-spares: $(FLOW_DIR)/final.def scripts/check_spares.py
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_spares.py $(FLOW_DIR)/final.def --list $(FLOW_DIR)/reports/spares_final.tsv \
	  --groups-rst $(FLOW_DIR)/reports/spares_groups.rst

check-floorplan-final: $(FLOW_DIR)/final.def scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/final.def openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Release 3.0's two configurations run side by side, each on half the cores; a derivative's one on all.
SIGNOFF_THREADS ?= $(if $(PART),14,7)

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=; \
	  $(MAKE) --no-print-directory signoff-checks || failed="own checks"; \
	  runs=; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_$$name \
	      > $(SIGNOFF_OUT)_$$name.log 2>&1 & runs="$$runs $$!:$$name"; done; \
	  for run in $$runs; do \
	    wait $${run%%:*} || failed="$$failed, sign-off of $${run#*:}"; \
	    tail -40 $(SIGNOFF_OUT)_$${run#*:}.log; done; \
	  if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# RELEASE
# The whole sign-off from a clean tree with the release bars, for release 3.0's layout at both grades
# and then the compact derivative. Both run, and either failing fails the release.
release:
	@failed=; \
	  $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release \
	    || failed="release 3.0's layout"; \
	  $(MAKE) --no-print-directory signoff PART=compact SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release \
	    || failed="$$failed, the compact derivative"; \
	  if [ -n "$$failed" ]; then echo "release failed: $$failed"; exit 1; fi; echo "release passed"

# TESTS
# The README's test command; CI runs it on a clean clone.
# The layouts' flows run beside the rest, which uses few of the cores while it compiles and simulates.
CI_REST := model function-ci mutants-ci wrap snapshot-sweep check-pins-test check-sync-test congestion-map-test \
           mtbf-test metastability-test

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-flows > build/ci-flows.log 2>&1 & flows=$$!; \
	  $(MAKE) --no-print-directory $(CI_REST); rest_status=$$?; \
	  wait $$flows; flows_status=$$?; cat build/ci-flows.log; \
	  if [ $$rest_status -ne 0 ]; then echo "ci: the function and check tests failed"; fi; \
	  if [ $$flows_status -ne 0 ]; then echo "ci: the layout flows failed"; fi; \
	  test $$rest_status -eq 0 && test $$flows_status -eq 0

test: ci

clean-flow:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/synth $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v \
	  $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.png $(VIEWS_DIR) $(FLOW_DIR)/logs $(FLOW_DIR)/reports \
	  $(PROOF_DIR) $(HANDOFF_DIR) $(READBACK_DIR)

print-%:
	@echo '$($*)'

# METASTABILITY
# The synchronizers' flop (SDFHx1_ASAP7_75t_L) simulated at SS from the kit's transistor netlist,
# with its tau and T_w compared with the committed figures: tau within 2%, T_w within 10%, the
# balance points within 0.05 ps and the normal delays within 0.1 ps. It takes about 4 minutes on 4 cores.
# The committed figures (METASTABILITY_FIGURES) are named with the risks report, which reads them.

.PHONY: metastability metastability-test

metastability:
	python3 char/metastability.py --folder build/metastability/run --json build/metastability/sdfhx1_ss.json \
	  --png build/metastability/sdfhx1_ss.png --reference $(METASTABILITY_FIGURES)

# The comparison of make metastability on the committed figures, which must agree with themselves,
# and on a copy with tau 5% longer, which must fail.
metastability-test:
	@mkdir -p build/metastability
	python3 char/metastability.py --compare $(METASTABILITY_FIGURES) --reference $(METASTABILITY_FIGURES)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])); figures["tau_ps"] *= 1.05; \
	  json.dump(figures, open(sys.argv[2], "w"))' $(METASTABILITY_FIGURES) build/metastability/tau_longer.json
	@if python3 char/metastability.py --compare build/metastability/tau_longer.json \
	  --reference $(METASTABILITY_FIGURES); then echo "metastability-test: tau 5% longer passed but must fail"; exit 1; fi
	@echo "metastability-test: tau 5% longer failed as it must"

# MTBF
# The MTBF of both layouts' synchronizers from the current risks record (both layouts of release
# 3.4) and the committed figures, at every grade that each layout signs off at.
MTBF_REPORT ?= runs/risks-8.txt

.PHONY: mtbf mtbf-test

mtbf: $(METASTABILITY_FIGURES)
	$(MTBF) $(MTBF_REPORT) --section "RELEASE 3.0'S LAYOUT" --period $(call grade_period_ps,1g25) \
	  --grade 1g25=$(call grade_period_ps,1g25) --grade 1g0625=$(call grade_period_ps,1g0625)
	$(MTBF) $(MTBF_REPORT) --section "THE COMPACT DERIVATIVE" --period $(call grade_period_ps,1g0625) \
	  --grade 1g0625=$(call grade_period_ps,1g0625)

# The good table must pass, and every faulty copy and the figures without tau must fail.
MTBF_TEST = python3 scripts/mtbf.py --period 800 --grade 1g25=800 --grade 1g0625=941

mtbf-test:
	@mkdir -p build
	@$(MTBF_TEST) tests/mtbf/good.txt --figures tests/mtbf/figures.json > /dev/null \
	  || { echo "mtbf-test: the good table failed"; exit 1; }
	@echo "mtbf-test: good.txt passed"
	@for case in bad_line bad_no_table bad_short bad_goal; do \
	  if $(MTBF_TEST) tests/mtbf/$$case.txt --figures tests/mtbf/figures.json > build/mtbf-test.log 2>&1; then \
	    echo "mtbf-test: $$case.txt passed but must fail"; exit 1; fi; \
	  echo "mtbf-test: $$case.txt failed as it must: $$(tail -1 build/mtbf-test.log)"; done
	@if $(MTBF_TEST) tests/mtbf/good.txt --figures tests/mtbf/bad_figures.json > build/mtbf-test.log 2>&1; then \
	  echo "mtbf-test: bad_figures.json passed but must fail"; exit 1; fi; \
	  echo "mtbf-test: bad_figures.json failed as it must: $$(tail -1 build/mtbf-test.log)"
