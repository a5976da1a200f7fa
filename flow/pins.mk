# PIN TABLE
# Release 2.0 takes release 1.2's place on the SoC floorplan, so its abstract must keep release 1.2's
# outline, pins and pin order. The table is written from release 1.2's hand-off LEF and committed,
# because that LEF is not part of the checkout.
PINS_RELEASE := 1.2
PINS_TABLE   := flow/pins-release-$(PINS_RELEASE).csv

$(if $(and $(VIEWS_DIR),$(HANDOFF_DIR)),,$(error flow/pins.mk must be included after VIEWS_DIR and HANDOFF_DIR are set))

# A derivative's pins keep the table's sides, order along each edge and layers, but not its positions,
# because the derivative spreads them over an outline of its own.
# Its hand-off LEF carries the derivative's cell name.
PINS_CHECK := $(if $(PART),sides --macro $(CELL_NAME),check)
PINS_LEF   := $(if $(PART),$(HANDOFF_DIR)/$(CELL_NAME).lef,$(VIEWS_DIR)/$(TOP).lef)

.PHONY: check-pins check-pins-test pins-table

check-pins: $(PINS_LEF) $(PINS_TABLE) scripts/lef_pins.py
	python3 scripts/lef_pins.py $(PINS_CHECK) $< $(PINS_TABLE)

# The derivative's check on LEFs written from the table: one spread over a smaller outline, which
# must pass, and copies of it with one fault each, which must fail.
check-pins-test: $(PINS_TABLE) scripts/lef_pins.py tests/pins/pin_cases.py
	python3 tests/pins/pin_cases.py $(PINS_TABLE) -o build/pins-test

pins-table:
	@test -n "$(PINS_SOURCE_LEF)" || { echo "pins-table: set PINS_SOURCE_LEF to release $(PINS_RELEASE)'s hand-off LEF"; exit 1; }
	python3 scripts/lef_pins.py table $(PINS_SOURCE_LEF) -o $(PINS_TABLE) --release $(PINS_RELEASE)
