# pin and scan chain tables of the integration notes
# The tables are written from the 7x7 macro's layout as it stands.  Neither
# input is a prerequisite, so that this target never starts the flow, and
# each script fails where its input is missing.
PIN_TABLE_DEF ?= $(HIGHLIGHT_RESULTS)/6_final.def
SCAN_CHAIN_REPORT ?= $(HIGHLIGHT_FLOW_WORK)/reports/asap7/skd/base/3_scan_chains.rpt

.PHONY: pin-table

pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --out doc/pins.rst
	python3 scripts/chain_table.py --chains $(SCAN_CHAIN_REPORT) --out doc/scan_chains.rst
