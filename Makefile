# ==============================================================
# Makefile
# Build and check targets of dubline_hao
# ==============================================================

.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF_CONFIG = signoff/dubline_hao.toml
SIGNOFF_OUT    = build/signoff

# ==============================================================
# Function
# ==============================================================

.PHONY: bench mutants coverage early ci

# Testbench runs on the RTL, with the lock and design.json checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out $(SIGNOFF_OUT)/coverage

# ==============================================================
# Constraints and taps before routing
# ==============================================================

EARLY_DB ?= $(BUILD_DIR)/5_1_global.odb

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DB) --out $(SIGNOFF_OUT)/early

# ==============================================================
# Continuous integration
# ==============================================================

ci:
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) ci-place
	$(MAKE) early
