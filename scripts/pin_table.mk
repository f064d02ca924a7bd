# pin and scan chain tables of the integration notes
# The tables are written from the layout as it stands.  Neither input is a
# prerequisite, so that this target never starts the flow, and each script
# fails where its input is missing.
SIGNOFF_LAYOUT ?= $(FLOW_RESULTS)
PIN_TABLE_DEF ?= $(SIGNOFF_LAYOUT)/6_final.def
SCAN_CHAIN_REPORT ?= $(FLOW_REPORTS)/3_scan_chains.rpt

.PHONY: pin-table

pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --out doc/pins.rst
	python3 scripts/chain_table.py --chains $(SCAN_CHAIN_REPORT) --out doc/scan_chains.rst
