HANDOFF_DIR := build/handoff

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib .spef .func.sdc .shift.sdc _scan.txt)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/manifest.txt

# SET
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP).lef $(FLOW_DIR)/final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py --lef $< --def $(FLOW_DIR)/final.def
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).func.sdc $(HANDOFF_DIR)/$(TOP).shift.sdc: $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The chains are traced on the final database and held to the stitch report.
$(HANDOFF_DIR)/$(TOP)_scan.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/scan_chains.txt flow/handoff_scan.tcl \
                                flow/scan_common.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@STITCH_REPORT=$(FLOW_DIR)/reports/scan_chains.txt SCAN_DESCRIPTION=$@ $(PNR_RUN) flow/handoff_scan.tcl \
	  > $(FLOW_DIR)/logs/handoff_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_scan.log; rm -f $@; exit 1; }
	@grep '^Chain' $(FLOW_DIR)/logs/handoff_scan.log

# The manifest is written last, and again on every call, since it names the commit.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --output $@ $(HANDOFF_FILES)
