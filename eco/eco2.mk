# ==============================================================
# eco2.mk
# Release 1.3: ECO 2 on release 1.2's final database
# ==============================================================

ECO2_DIR          = build/eco2
ECO2_SOURCE_DIR   = $(ECO2_DIR)/src
ECO2_RTL_PATCH    = eco/eco2_rtl.patch
ECO2_BENCH_PATCH  = eco/eco2_bench.patch
ECO2_CONFIG       = signoff/dubline_hao_eco2.toml
ECO2_SIGNOFF_OUT  = $(ECO2_DIR)/signoff

.PHONY: eco2-src eco2-synth eco2-bench eco2-mutants eco2-coverage eco2-function

# ==============================================================
# Patched sources
# ==============================================================

ECO2_SOURCES = $(shell find rtl model tb -type f | LC_ALL=C sort) design.json eco/design_json.py \
               $(ECO2_RTL_PATCH) $(wildcard $(ECO2_BENCH_PATCH))

# A hunk that needs fuzz is rejected, and any reject stops the build.
ECO2_PATCH_FLAGS = -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

$(ECO2_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO2_SOURCES))

# The copy is made afresh from the checkout, so that a patch never
# lands on a file that an earlier run has patched.
$(ECO2_SOURCE_DIR)/patches.txt: $(ECO2_DIR)/src.stamp
	rm -rf $(ECO2_SOURCE_DIR)
	mkdir -p $(ECO2_SOURCE_DIR)
	cp -a rtl model tb design.json $(ECO2_SOURCE_DIR)/
	patch -d $(ECO2_SOURCE_DIR) $(ECO2_PATCH_FLAGS) -i $(CURDIR)/$(ECO2_RTL_PATCH)
	@echo $(ECO2_RTL_PATCH) > $@.new
	@if [ -s $(ECO2_BENCH_PATCH) ]; then \
	  echo "patch -d $(ECO2_SOURCE_DIR) $(ECO2_PATCH_FLAGS) -i $(CURDIR)/$(ECO2_BENCH_PATCH)"; \
	  patch -d $(ECO2_SOURCE_DIR) $(ECO2_PATCH_FLAGS) -i $(CURDIR)/$(ECO2_BENCH_PATCH) || exit 1; \
	  echo $(ECO2_BENCH_PATCH) >> $@.new; \
	else \
	  echo "$(ECO2_BENCH_PATCH) is absent or empty: only $(ECO2_RTL_PATCH) is applied"; \
	fi
	@mv $@.new $@

$(ECO2_DIR)/design.json: $(ECO2_SOURCE_DIR)/patches.txt eco/design_json.py
	python3 eco/design_json.py $(ECO2_SOURCE_DIR)/design.json $(ECO2_SOURCE_DIR) $@

eco2-src: $(ECO2_DIR)/design.json

# ==============================================================
# Synthesis
# ==============================================================

# Release 1.2's synthesis on the patched copy, in a build folder of its
# own. It serves the equivalence check as its reference only. The inner
# make reads flow/flow.mk alone.
eco2-synth: $(ECO2_DIR)/design.json
	$(MAKE) -f flow/flow.mk synth BUILD_DIR=$(ECO2_DIR)/synth DESIGN_JSON=$(ECO2_DIR)/design.json

# ==============================================================
# Function
# ==============================================================

eco2-bench: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO2_SIGNOFF_OUT)/bench

eco2-mutants: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only mutants --out $(ECO2_SIGNOFF_OUT)/mutants

eco2-coverage: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only coverage --out $(ECO2_SIGNOFF_OUT)/coverage

eco2-function: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ECO2_SIGNOFF_OUT)/function

# ==============================================================
# Change in metal
# ==============================================================

# The change starts from release 1.2's final database, which it only
# reads, and is drawn with that database's spare cells and new wires.
ECO2_BASE_DIR  ?= build/dubline_hao
ECO2_START_DB   = $(ECO2_BASE_DIR)/final.odb
ECO2_DATABASES  = $(ECO2_DIR)/8_1_change.odb $(ECO2_DIR)/8_2_route.odb $(ECO2_DIR)/final.odb

$(ECO2_DATABASES): private LOG_DIR = $(ECO2_DIR)/logs
$(ECO2_DATABASES): private REPORT_DIR = $(ECO2_DIR)/reports

# The flow's stamp hashes settings of flow/settings.mk only. This one
# takes any variables by name.
# $(1): files, $(2): variables, $(3): the stamp before
define eco2_stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) cat $(1) $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Release 1.2's last stamp stands for its final database.
$(ECO2_DIR)/change.stamp: FORCE
	$(call eco2_stamp,eco/eco2_change.py eco/eco2_logic.py,,$(ECO2_BASE_DIR)/finish.stamp)

$(ECO2_DIR)/8_1_change.odb: $(ECO2_DIR)/change.stamp | $(ECO2_START_DB)
	$(call run_stage,eco2_change,env ECO2_START_DB=$(ECO2_START_DB) ECO2_OUT_DB=$@ \
	  ECO2_REPORT_DIR=$(ECO2_DIR)/reports openroad -python -no_splash -exit eco/eco2_change.py)

# Routing of the changed nets in windows, every other wire held. The
# thread count is ROUTE_THREADS, a setting of release 1.2's routing
# stages too: given on the command line, it changes their stamps, and
# release 1.2 is routed again before the ECO.
$(ECO2_DIR)/route.stamp: $(ECO2_DIR)/change.stamp FORCE
	$(call eco2_stamp,eco/eco2_route.tcl eco/window_route.tcl eco/window_scratch.tcl,ROUTE_THREADS ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_CLOCK_MIN_LAYER ROUTE_ADJUSTMENTS ROUTE_END_ITERATION ECO_WINDOW_MARGIN ECO_WINDOW_GUARD,$(ECO2_DIR)/change.stamp)

$(ECO2_DIR)/8_2_route.odb: $(ECO2_DIR)/route.stamp | $(ECO2_DIR)/8_1_change.odb
	$(call run_stage,eco2_route,env ECO2_CHANGE_DB=$(ECO2_DIR)/8_1_change.odb ECO2_NETS=$(ECO2_DIR)/reports/nets_changed.txt \
	  ECO2_WINDOW_FOLDER=$(ECO2_DIR)/windows ECO2_ROUTE_DB=$@ \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) eco/eco2_route.tcl)

.PHONY: eco2-change eco2-route

eco2-change: $(ECO2_DIR)/8_1_change.odb
eco2-route:  $(ECO2_DIR)/8_2_route.odb

# Final database and netlist of release 1.3, with 1.2's chain list, since
# the chains stay as they are. The views, the own checks and the
# simulations of release 1.3 are the flow's targets run with
# BUILD_DIR=$(ECO2_DIR), where flow.mk's rule for final.odb, which builds
# release 1.2, is not read.
ifneq ($(BUILD_DIR),$(ECO2_DIR))
$(ECO2_DIR)/final.stamp: $(ECO2_DIR)/route.stamp FORCE
	$(call eco2_stamp,eco/eco2_finish.tcl flow/load.tcl,FINISH_PHYSICAL_CELLS,$(ECO2_DIR)/route.stamp)

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.stamp | $(ECO2_DIR)/8_2_route.odb
	$(call run_stage,eco2_finish,env ECO2_DIR=$(ECO2_DIR) ECO2_FINISH_DB=$(ECO2_DIR)/8_2_route.odb \
	  $(OPENROAD) eco/eco2_finish.tcl)
	cp $(ECO2_BASE_DIR)/reports/scan_chains.tsv $(ECO2_DIR)/reports/scan_chains.tsv
endif

.PHONY: eco2-finish eco2-views eco2-own-checks

eco2-finish: $(ECO2_DIR)/final.odb

# The hand-off constraints name the last commit that changed an input of
# release 1.2's stages or of the change.
ECO2_DB_SOURCES = $(DB_SOURCES) eco/eco2_change.py eco/eco2_logic.py eco/eco2_route.tcl eco/eco2_finish.tcl
ECO2_MAKE       = $(MAKE) -o $(ECO2_DIR)/final.odb BUILD_DIR=$(ECO2_DIR) THREADS=$(THREADS) \
                  DB_SOURCES="$(ECO2_DB_SOURCES)"

eco2-views: $(ECO2_DIR)/final.odb
	$(ECO2_MAKE) gds views

# Every own check runs, and the target fails if any of them failed. The
# spare check holds the used spares to the change's list.
eco2-own-checks: $(ECO2_DIR)/final.odb
	@failed=""; \
	$(ECO2_MAKE) check-layout SPARES_USED=$(ECO2_DIR)/reports/spares_used.tsv || failed="$$failed layout"; \
	$(ECO2_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(ECO2_MAKE) four-state || failed="$$failed four-state"; \
	$(ECO2_MAKE) check-handoff-sdc || failed="$$failed handoff-sdc"; \
	if [ -n "$$failed" ]; then echo "ECO2 OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ECO2 OWN CHECKS PASS"

# Slack through the change at SS (setup) and FF (hold) in both modes,
# each corner in a session of its own. With release 1.2's database as
# ECO2_TIMING_DB and another ECO2_TIMING_DIR, the same script gives the
# figures before the change.
ECO2_TIMING_DB  ?= $(ECO2_DIR)/8_2_route.odb
ECO2_TIMING_DIR ?= $(ECO2_DIR)/timing
ECO2_TIMING_ENV  = env ECO2_TIMING_DB=$(ECO2_TIMING_DB) ECO2_SPEF=$(ECO2_TIMING_DIR)/$(notdir $(ECO2_TIMING_DB:.odb=.spef)) \
                   ECO2_SPARES=$(ECO2_DIR)/reports/spares_used.tsv

.PHONY: eco2-timing

eco2-timing: $(ECO2_TIMING_DB)
	@mkdir -p $(ECO2_TIMING_DIR)
	rm -f $(ECO2_TIMING_DIR)/$(notdir $(ECO2_TIMING_DB:.odb=.spef)) $(ECO2_TIMING_DIR)/*.rpt
	$(ECO2_TIMING_ENV) ECO2_MODE=func PLACE_CORNERS=ss ECO2_TIMING_REPORT=$(ECO2_TIMING_DIR)/func_ss.rpt \
	  $(OPENROAD) eco/eco2_timing.tcl > $(ECO2_TIMING_DIR)/func_ss.log 2>&1
	@for run in func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ECO2_TIMING_ENV) ECO2_MODE=$$mode PLACE_CORNERS=$$corner ECO2_TIMING_REPORT=$(ECO2_TIMING_DIR)/$${mode}_$$corner.rpt \
	    $(OPENROAD) eco/eco2_timing.tcl > $(ECO2_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; wait
	@for run in func_ss func_ff shift_ss shift_ff; do \
	  test -s $(ECO2_TIMING_DIR)/$$run.rpt.block || { tail -5 $(ECO2_TIMING_DIR)/$$run.log; echo "eco2-timing: $$run did not finish"; exit 1; }; \
	  grep -h "worst slack" $(ECO2_TIMING_DIR)/$$run.rpt | sed "s/^/$$run: /"; \
	done

# ==============================================================
# Survey before the change
# ==============================================================

# Spares in reach, their pin access, the core reset tree, slack and
# clocks on release 1.2's final database. The script extracts once and
# times each mode and corner in a session of its own, four side by side.
ECO2_SURVEY_DIR = $(ECO2_DIR)/survey

.PHONY: eco2-survey

eco2-survey: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(ECO2_SURVEY_DIR)
	env SURVEY_DB=$(BUILD_DIR)/final.odb SURVEY_DIR=$(ECO2_SURVEY_DIR) \
	  $(OPENROAD) eco/eco2_survey.tcl > $(ECO2_SURVEY_DIR)/survey.log 2>&1 \
	  || { tail -40 $(ECO2_SURVEY_DIR)/survey.log; exit 1; }
	@cat $(ECO2_SURVEY_DIR)/summary.rpt

# ==============================================================
# Hand mutants
# ==============================================================

# Each eco/eco2_mutant_*.patch, applied to a copy of the patched
# sources, must make a bench run fail, and the unmutated copy must pass.
.PHONY: eco2-hand-mutants

eco2-hand-mutants: $(ECO2_DIR)/design.json
	eco/eco2_hand_mutants.sh $(THREADS)

# ==============================================================
# Picture of the change
# ==============================================================

# The changed nets (yellow) and used spares over the placed cells,
# framed on the change, and a copy at 40% for the README
.PHONY: eco2-picture

eco2-picture: $(ECO2_DIR)/final.odb
	env PICTURE_DB=$(ECO2_DIR)/final.odb PICTURE_NETS=$(ECO2_DIR)/reports/nets_changed.txt \
	  PICTURE_SPARES=$(ECO2_DIR)/reports/spares_used.tsv PICTURE_OUT=$(ECO2_DIR)/reports/eco2_change.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 2 eco/eco2_picture.tcl \
	  > $(ECO2_DIR)/logs/eco2_picture.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco2_picture.log; exit 1; }
	@test -s $(ECO2_DIR)/reports/eco2_change.png || { echo "eco2-picture: no picture written"; exit 1; }
	convert $(ECO2_DIR)/reports/eco2_change.png -resize 40% -colors 64 $(ECO2_DIR)/reports/eco2_change_small.png
