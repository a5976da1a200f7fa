HANDOFF_DIR := $(BUILD_DIR)/handoff
READBACK_DIR := $(BUILD_DIR)/readback
HANDOFF_NOTES ?= flow/handoff-notes$(if $(PART),-$(PART)).txt

# Every file of the set is named after the cell, and so is the design inside it.
HANDOFF_SDC := $(foreach mode,func shift,.$(mode) $(foreach grade,$(OTHER_GRADES),_$(grade).$(mode)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(CELL_NAME),.gds .lef .v _ss.lib _ff.lib .spef $(HANDOFF_SDC:%=%.sdc) \
                                                        _scan.txt _spares.txt)
RENAME := python3 scripts/rename_cell.py

.PHONY: handoff handoff-readback

handoff: $(HANDOFF_DIR)/manifest.txt

# SET
# Every shape of the GDS inside the outline, so that the top needs no halo round the block.
$(HANDOFF_DIR)/$(CELL_NAME).gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def scripts/rename_cell.py scripts/check_outline.py
	@mkdir -p $(@D)
	$(RENAME) gds $(TOP) $(CELL_NAME) $< $@
	python3 scripts/check_outline.py --gds $@ --def $(FLOW_DIR)/final.def --top $(CELL_NAME)

$(HANDOFF_DIR)/$(CELL_NAME).v: $(FLOW_DIR)/final.v scripts/rename_cell.py
	@mkdir -p $(@D)
	$(RENAME) verilog $(TOP) $(CELL_NAME) $< $@

$(HANDOFF_DIR)/$(CELL_NAME).lef: $(VIEWS_DIR)/$(TOP).lef $(FLOW_DIR)/final.def scripts/rename_cell.py scripts/check_abstract.py
	@mkdir -p $(@D)
	$(RENAME) lef $(TOP) $(CELL_NAME) $< $@
	python3 scripts/check_abstract.py --lef $@ --def $(FLOW_DIR)/final.def --macro $(CELL_NAME)

$(HANDOFF_DIR)/$(CELL_NAME)_%.lib: $(VIEWS_DIR)/$(CELL_NAME)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(CELL_NAME).spef: $(VIEWS_DIR)/$(TOP).spef scripts/rename_cell.py
	@mkdir -p $(@D)
	$(RENAME) spef $(TOP) $(CELL_NAME) $< $@

$(HANDOFF_SDC:%=$(HANDOFF_DIR)/$(CELL_NAME)%.sdc): $(HANDOFF_DIR)/$(CELL_NAME)%.sdc: $(VIEWS_DIR)/$(TOP)%.sdc \
                                                  scripts/rename_cell.py
	@mkdir -p $(@D)
	$(RENAME) sdc $(TOP) $(CELL_NAME) $< $@

# The chains are traced on the final database and held to the stitch made behind the clock tree.
$(HANDOFF_DIR)/$(CELL_NAME)_scan.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/scan_chains_cts.txt flow/handoff_scan.tcl \
                                      flow/scan_common.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@STITCH_REPORT=$(FLOW_DIR)/reports/scan_chains_cts.txt SCAN_DESCRIPTION=$@ $(PNR_RUN) flow/handoff_scan.tcl \
	  > $(FLOW_DIR)/logs/handoff_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_scan.log; rm -f $@; exit 1; }
	@grep '^Chain' $(FLOW_DIR)/logs/handoff_scan.log

# The spare cells with their groups and places, read from the final DEF.
$(HANDOFF_DIR)/$(CELL_NAME)_spares.txt: $(FLOW_DIR)/final.def scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py $(FLOW_DIR)/final.def --list $@

# The manifest is written last, and again on every call, since it names the commit.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py $(HANDOFF_NOTES) FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --output $@ --cell $(CELL_NAME) --notes $(HANDOFF_NOTES) \
	  $(HANDOFF_FILES)

# READ-BACK
# A top that holds the block alone, timed with the models at SS and at FF, against the flat timing of
# the final database at the same corner. Each side and corner runs in a session of its own.
READBACK_LIBS_ss := $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))
READBACK_LIBS_ff := $(filter-out $(MACRO_LIBS),$(FAST_LIBS))

define readback_run
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	  READBACK_SIDE=$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) READBACK_RESULT=$@ \
	  READBACK_CELL_LIBS="$(READBACK_LIBS_$(2))" $(PNR_RUN) flow/readback.tcl > $(@D)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(@D)/$(1)_$(2).log; rm -f $@; exit 1; }; \
	  echo "read-back $(1) $(2) $$(( $$(date +%s) - start )) s"
endef

$(READBACK_DIR)/top_%.tsv: $(HANDOFF_DIR)/$(CELL_NAME).lef $(HANDOFF_DIR)/$(CELL_NAME)_%.lib flow/readback.tcl $(FLOW_TCL)
	$(call readback_run,top,$*)

$(READBACK_DIR)/flat_%.tsv: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/$(CELL_NAME).spef flow/readback.tcl $(FLOW_TCL)
	$(call readback_run,flat,$*)

handoff-readback: handoff $(foreach corner,ss ff,$(READBACK_DIR)/top_$(corner).tsv $(READBACK_DIR)/flat_$(corner).tsv) \
                  scripts/readback_table.py
	python3 scripts/readback_table.py --folder $(READBACK_DIR) --manifest $(HANDOFF_DIR)/manifest.txt \
	  --output $(READBACK_DIR)/table.rst
