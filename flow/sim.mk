# ==============================================================
# sim.mk
# Scan shift and four-state netlist simulations
# ==============================================================

NETLIST ?= $(BUILD_DIR)/final.v
CHAINS  ?= $(REPORT_DIR)/scan_chains.tsv
SIM_DIR ?= $(BUILD_DIR)/sim

.PHONY: scan-shift four-state four-state-rtl

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(CHAINS) $(SIM_DIR)/scan_shift

four-state:
	scripts/four_state.sh $(NETLIST) $(SIM_DIR)/four_state

four-state-rtl:
	scripts/four_state.sh --rtl $(SIM_DIR)/four_state_rtl
