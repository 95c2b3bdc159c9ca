# ==============================================================
# Makefile
# Build and check targets of dubline_hao
# ==============================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/checks.mk
include flow/sim.mk
include flow/views.mk
include eco/eco1.mk

SIGNOFF_CONFIG = signoff/dubline_hao.toml
SIGNOFF_OUT    = build/signoff

# ==============================================================
# Function
# ==============================================================

.PHONY: bench mutants coverage function early ci

# Testbench runs on the RTL, with the lock and design.json checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out $(SIGNOFF_OUT)/coverage

# All of the above in one run, which builds and runs the three side by side
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# ==============================================================
# Constraints and taps before routing
# ==============================================================

EARLY_DB ?= $(BUILD_DIR)/5_1_global.odb

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DB) --out $(SIGNOFF_OUT)/early

# ==============================================================
# Continuous integration
# ==============================================================

# The function checks and the flow to global placement with its early
# sign-off run side by side. The flow runs one tool at a time, so it takes
# CI_PLACE_THREADS of the THREADS and the checks take the rest. Both run
# to the end, and the target fails if either failed.
CI_PLACE_THREADS ?= 2
CI_CHECK_THREADS  = $(shell echo $$(( $(THREADS) > $(CI_PLACE_THREADS) ? $(THREADS) - $(CI_PLACE_THREADS) : 1 )))

.PHONY: ci-layout

ci-layout: ci-place
	$(MAKE) early

ci:
	@failed=""; \
	$(MAKE) function THREADS=$(CI_CHECK_THREADS) & function_job=$$!; \
	$(MAKE) ci-layout THREADS=$(CI_PLACE_THREADS) || failed="$$failed layout"; \
	wait $$function_job || failed="$$failed function"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ==============================================================
# Sign-off
# ==============================================================

.PHONY: signoff

# The whole block from the checkout to GDS and views, the sign-off
# command on it, then the project's own checks. Every part runs, and
# the target fails if any part failed. Only SIGNOFF PASS signs off.
# A release run records its figures in runs/signoff.csv:
#   make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

signoff: $(BUILD_DIR)/final.odb
	$(MAKE) gds views THREADS=$(THREADS)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || failed="$$failed signoff"; \
	$(MAKE) check-layout THREADS=$(THREADS) || failed="$$failed layout"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) four-state || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET DONE: see the verdict of $(SIGNOFF_OUT)/full"
