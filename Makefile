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
include eco/eco2.mk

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

# The function checks of release 1.2 and of ECO 2's patched sources (with
# its hand mutants), and the flow to global placement with its early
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
	( failed=""; \
	  $(MAKE) function THREADS=$(CI_CHECK_THREADS) || failed="$$failed function"; \
	  $(MAKE) eco2-function THREADS=$(CI_CHECK_THREADS) || failed="$$failed eco2-function"; \
	  $(MAKE) eco2-hand-mutants THREADS=$(CI_CHECK_THREADS) || failed="$$failed eco2-hand-mutants"; \
	  test -z "$$failed" || { echo "CI function jobs failed:$$failed"; exit 1; } ) & function_job=$$!; \
	$(MAKE) ci-layout THREADS=$(CI_PLACE_THREADS) || failed="$$failed layout"; \
	wait $$function_job || failed="$$failed function"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ==============================================================
# Sign-off
# ==============================================================

.PHONY: signoff

# Release 1.2 from the checkout to GDS, the patched RTL's synthesis (the
# equivalence check's reference), ECO 2 on 1.2's final database to
# release 1.3's GDS, then three jobs side by side: the sign-off command
# on each release's final database (SIGNOFF_JOBS checks at a time), which
# reads the database, the GDS and the synthesis netlist; and the hand-off
# views of both releases (VIEW_JOBS at a time, VIEW_THREADS each), each
# followed by its own checks (layout with the spares, scan shift,
# four-state and the hand-off SDCs). Every job runs, and the target
# fails if any failed. Only SIGNOFF PASS signs off. The release bars
# compare a run's figures with runs/signoff.csv, which a run of its own
# writes (--record), so a release run takes the committed record:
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
	$(MAKE) eco2-synth THREADS=$(THREADS)
	$(MAKE) eco2-finish THREADS=$(THREADS)
	$(ECO2_MAKE) gds
	@mkdir -p $(SIGNOFF_OUT) $(ECO2_SIGNOFF_OUT)
	@failed=""; \
	echo "sign-off of release 1.2: log in $(SIGNOFF_OUT)/full.log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(filter-out --record,$(SIGNOFF_FLAGS)) --out $(SIGNOFF_OUT)/full \
	  > $(SIGNOFF_OUT)/full.log 2>&1 & release_12=$$!; \
	echo "sign-off of release 1.3: log in $(ECO2_SIGNOFF_OUT)/full.log"; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT)/full \
	  > $(ECO2_SIGNOFF_OUT)/full.log 2>&1 & release_13=$$!; \
	echo "views and own checks: logs in $(SIGNOFF_OUT)/views.log and own_checks.log"; \
	( own=""; \
	  $(MAKE) -j $(VIEW_JOBS) views THREADS=$(VIEW_THREADS) || own="$$own views-1.2"; \
	  $(ECO2_MAKE) -j $(VIEW_JOBS) views THREADS=$(VIEW_THREADS) || own="$$own views-1.3"; \
	  echo "views failed:$$own" ) > $(SIGNOFF_OUT)/views.log 2>&1; \
	failed="$$failed$$(sed -n 's/^views failed://p' $(SIGNOFF_OUT)/views.log)"; \
	( own=""; \
	  $(MAKE) own-checks THREADS=$(THREADS) || own="$$own own-checks-1.2"; \
	  $(MAKE) eco2-own-checks THREADS=$(THREADS) || own="$$own own-checks-1.3"; \
	  echo "own checks failed:$$own" ) > $(SIGNOFF_OUT)/own_checks.log 2>&1; \
	failed="$$failed$$(sed -n 's/^own checks failed://p' $(SIGNOFF_OUT)/own_checks.log)"; \
	grep -E '^(OWN CHECKS|ECO2 OWN CHECKS|LAYOUT CHECKS|SPARES CHECK|HANDOFF SDC CHECKS)' $(SIGNOFF_OUT)/own_checks.log; \
	wait $$release_12 || failed="$$failed signoff-1.2"; \
	wait $$release_13 || failed="$$failed signoff-1.3"; \
	echo "release 1.2: $$(tail -1 $(SIGNOFF_OUT)/full.log)"; \
	echo "release 1.3: $$(tail -1 $(ECO2_SIGNOFF_OUT)/full.log)"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET DONE: see the verdicts above"
