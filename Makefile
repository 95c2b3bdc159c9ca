# ==============================================================
# Makefile
# Build and check targets of dubline_hao
# ==============================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/checks.mk
include flow/sim.mk
include flow/views.mk
include eco/eco.mk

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

EARLY_DB ?= $(BUILD_DIR)/5_2_spares.odb

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DB) --out $(SIGNOFF_OUT)/early

# ==============================================================
# Continuous integration
# ==============================================================

# The function checks, and the flow to global placement with its early
# sign-off run, side by side. The flow runs one tool at a time, so it
# takes CI_PLACE_THREADS of the THREADS and the checks take the rest.
# Every job runs to the end, and the target fails if any failed.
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

# The release from the checkout to GDS, then three jobs side by side:
# the sign-off command on the final database (SIGNOFF_JOBS checks at a
# time), which reads the database, the GDS and the synthesis netlist; and
# the hand-off views (VIEW_JOBS at a time, VIEW_THREADS each), followed by
# the own checks (layout with the spares, scan shift, four-state and the
# hand-off SDCs). Every job runs, and the target fails if any failed.
# Only SIGNOFF PASS signs off. The release bars compare a run's figures
# with runs/signoff.csv, which a run of its own writes (--record):
#   make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 5
VIEW_JOBS     ?= 3
VIEW_THREADS  ?= 2

.PHONY: own-checks

own-checks:
	@failed=""; \
	$(MAKE) check-layout THREADS=$(THREADS) || failed="$$failed layout"; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) four-state || failed="$$failed four-state"; \
	$(MAKE) check-handoff-sdc THREADS=$(THREADS) || failed="$$failed handoff-sdc"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

signoff: $(BUILD_DIR)/final.odb
	$(MAKE) gds THREADS=$(THREADS)
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	echo "sign-off: log in $(SIGNOFF_OUT)/full.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full \
	  > $(SIGNOFF_OUT)/full.log 2>&1 & release=$$!; \
	echo "views and own checks: logs in $(SIGNOFF_OUT)/views.log and own_checks.log"; \
	$(MAKE) -j $(VIEW_JOBS) views THREADS=$(VIEW_THREADS) > $(SIGNOFF_OUT)/views.log 2>&1 || failed="$$failed views"; \
	$(MAKE) own-checks THREADS=$(THREADS) > $(SIGNOFF_OUT)/own_checks.log 2>&1 || failed="$$failed own-checks"; \
	grep -E '^(OWN CHECKS|LAYOUT CHECKS|SPARES CHECK|HANDOFF SDC CHECKS)' $(SIGNOFF_OUT)/own_checks.log; \
	wait $$release || failed="$$failed signoff"; \
	echo "sign-off: $$(tail -1 $(SIGNOFF_OUT)/full.log)"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET DONE: see the verdict above"
