# ==============================================================
# eco1.mk
# Patched sources, synthesis and checks of ECO 1
# ==============================================================

ECO_DIR         = build/eco1
ECO_SOURCE_DIR  = $(ECO_DIR)/src
ECO_RTL_PATCH   = eco/rtl.patch
ECO_BENCH_PATCH = eco/bench.patch
ECO_CONFIG      = signoff/dubline_hao_eco1.toml
ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff

.PHONY: eco-src eco-synth eco-bench eco-mutants eco-coverage eco-function

# ==============================================================
# Patched sources
# ==============================================================

ECO_SOURCES = $(shell find rtl model tb -type f | LC_ALL=C sort) design.json \
              $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH))

# A hunk that needs fuzz is rejected, and any reject stops the build.
ECO_PATCH_FLAGS = -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_SOURCES))

# The copy is made afresh from the checkout, so that a patch never
# lands on a file that an earlier run has patched.
$(ECO_SOURCE_DIR)/patches.txt: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -a rtl model tb design.json $(ECO_SOURCE_DIR)/
	patch -d $(ECO_SOURCE_DIR) $(ECO_PATCH_FLAGS) -i $(CURDIR)/$(ECO_RTL_PATCH)
	@echo $(ECO_RTL_PATCH) > $@.new
	@if [ -s $(ECO_BENCH_PATCH) ]; then \
	  echo "patch -d $(ECO_SOURCE_DIR) $(ECO_PATCH_FLAGS) -i $(CURDIR)/$(ECO_BENCH_PATCH)"; \
	  patch -d $(ECO_SOURCE_DIR) $(ECO_PATCH_FLAGS) -i $(CURDIR)/$(ECO_BENCH_PATCH) || exit 1; \
	  echo $(ECO_BENCH_PATCH) >> $@.new; \
	else \
	  echo "$(ECO_BENCH_PATCH) is absent or empty: only $(ECO_RTL_PATCH) is applied"; \
	fi
	@mv $@.new $@

$(ECO_DIR)/design.json: $(ECO_SOURCE_DIR)/patches.txt eco/design_json.py
	python3 eco/design_json.py $(ECO_SOURCE_DIR)/design.json $(ECO_SOURCE_DIR) $@

eco-src: $(ECO_DIR)/design.json

# ==============================================================
# Synthesis
# ==============================================================

# Release 1.0's synthesis stage, run on the patched copy in its own
# build folder. The inner make reads flow/flow.mk alone, because the
# rules below also name the ECO's netlist and would call back here.
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) -f flow/flow.mk synth BUILD_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DIR)/design.json

# ==============================================================
# Function
# ==============================================================

eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/bench

eco-mutants: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only mutants --out $(ECO_SIGNOFF_OUT)/mutants

eco-coverage: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only coverage --out $(ECO_SIGNOFF_OUT)/coverage

eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ECO_SIGNOFF_OUT)/function

# ==============================================================
# Physical patch
# ==============================================================

# The patch starts from release 1.0's final database and its netlist
# and chain list, which it only reads.
ECO_BASE_DIR          ?= build/dubline_hao
ECO_START_DB          ?= $(ECO_BASE_DIR)/final.odb
ECO_BASE_NETLIST      ?= $(ECO_BASE_DIR)/1_synth.v
ECO_BASE_CHAINS       ?= $(ECO_BASE_DIR)/reports/scan_chains.tsv
ECO_NETLIST           ?= $(ECO_DIR)/synth/1_synth.v
ECO_BASE_NETLIST_DB    = $(ECO_DIR)/patch/base_synth.odb
ECO_NETLIST_DB         = $(ECO_DIR)/patch/synth.odb

# Cones stop at flops, clock gates, latches and memories. Every cone
# that reads other registers must belong to a register listed here (*
# any text, % an engine). Their cones added about 370 cells to release
# 1.0's databases, and more than ECO_MAX_CELLS cells added means that
# the register match failed.
ECO_CUT_CELLS          = DFF* SDF* ICG* DHL* DLL*
ECO_NEW_REGISTERS      = u_egress_control.u_ramp.engine_done[%]
ECO_CHANGED_REGISTERS  = u_egress_control.u_ramp.tick_count[*] \
                         u_egress_control.u_ramp.engine[*].tick_pending \
                         u_egress_control.u_config.entry_data[*][2]
ECO_MAX_CELLS          = 500
ECO_INVERTER           = INVx1_ASAP7_75t_L A Y

# Each done flop is clocked with the state registers of its engine and
# joins one chain of their domain.
ECO_CLOCK_PEERS        = u_egress_control.u_ramp.engine_state[%][*]
ECO_CHAIN_DOMAIN       = clk_core
ECO_CHAIN_GROWTH       = 4

export ECO_DIR ECO_START_DB ECO_BASE_NETLIST ECO_BASE_CHAINS ECO_NETLIST ECO_BASE_NETLIST_DB ECO_NETLIST_DB
export ECO_CUT_CELLS ECO_NEW_REGISTERS ECO_CHANGED_REGISTERS ECO_MAX_CELLS ECO_INVERTER
export ECO_CLOCK_PEERS ECO_CHAIN_DOMAIN ECO_CHAIN_GROWTH

# The flow's stamp hashes settings of flow/settings.mk only. This one
# takes any variables by name.
# $(1): files, $(2): variables, $(3): the stamp before
define eco_stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) cat $(1) $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Logs and reports stay in the ECO's folder. The variables are private,
# so that release 1.0's stages keep their own.
ECO_DATABASES = $(ECO_DIR)/8_1_patch.odb $(ECO_DIR)/8_2_scan.odb $(ECO_DIR)/8_3_place.odb \
                $(ECO_DIR)/8_4_route.odb $(ECO_DIR)/8_5_repair.odb $(ECO_DIR)/final.odb

$(ECO_DATABASES): private LOG_DIR = $(ECO_DIR)/logs
$(ECO_DATABASES): private REPORT_DIR = $(ECO_DIR)/reports

$(ECO_DIR)/synth/1_synth.v: FORCE
	$(MAKE) eco-synth

# Netlist patch: both netlists are read into databases of their own,
# their cones compared, and the changed cones copied into the start
# database. Every input is hashed, the start database too.
ECO_PATCH_INPUTS = eco/netlist.tcl eco/common.tcl eco/patch.tcl $(ECO_BASE_NETLIST) $(ECO_NETLIST) $(ECO_START_DB)

$(ECO_DIR)/patch.stamp: FORCE | $(ECO_NETLIST) $(ECO_START_DB)
	$(call eco_stamp,$(ECO_PATCH_INPUTS),ECO_CUT_CELLS ECO_NEW_REGISTERS ECO_CHANGED_REGISTERS ECO_MAX_CELLS ECO_INVERTER SCAN_PLAIN_FLOPS)

$(ECO_DIR)/8_1_patch.odb: $(ECO_DIR)/patch.stamp
	@mkdir -p $(ECO_DIR)/patch
	$(call run_stage,eco1_netlist_base,env ECO_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST_DB=$(ECO_BASE_NETLIST_DB) $(OPENROAD) eco/netlist.tcl)
	$(call run_stage,eco1_netlist,$(OPENROAD) eco/netlist.tcl)
	$(call run_stage,eco1_patch,$(OPENROAD) eco/patch.tcl)

# Clock leaves, scan enable and chain of the new flops
$(ECO_DIR)/scan.stamp: $(ECO_DIR)/patch.stamp FORCE
	$(call eco_stamp,eco/scan.tcl eco/common.tcl $(ECO_BASE_CHAINS),ECO_NEW_REGISTERS ECO_CLOCK_PEERS ECO_CHAIN_DOMAIN ECO_CHAIN_GROWTH,$(ECO_DIR)/patch.stamp)

$(ECO_DIR)/8_2_scan.odb: $(ECO_DIR)/scan.stamp | $(ECO_DIR)/8_1_patch.odb
	$(call run_stage,eco1_scan,$(OPENROAD) eco/scan.tcl)

# Placement of the new cells among the locked old ones, and the list
# of nets for the window router
$(ECO_DIR)/place.stamp: $(ECO_DIR)/scan.stamp FORCE
	$(call eco_stamp,eco/place.tcl eco/common.tcl eco/window_route.tcl flow/eco_common.tcl $(TIMED_INPUTS),ROUTE_FILL_CELLS PLACE_CORNERS DONT_USE,$(ECO_DIR)/scan.stamp)

$(ECO_DIR)/8_3_place.odb: $(ECO_DIR)/place.stamp | $(ECO_DIR)/8_2_scan.odb $(LIBS_SS) $(LIBS_FF)
	$(call run_stage,eco1_place,$(OPENROAD) eco/place.tcl)

# Routing of the changed nets in windows, every other wire held. The
# thread count is ROUTE_THREADS, a setting of release 1.0's routing
# stages too: given on the command line, it changes their stamps, and
# release 1.0 is routed again before the ECO.
$(ECO_DIR)/route.stamp: $(ECO_DIR)/place.stamp FORCE
	$(call eco_stamp,eco/window_run.tcl eco/window_route.tcl eco/window_scratch.tcl,ROUTE_THREADS ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_CLOCK_MIN_LAYER ROUTE_ADJUSTMENTS ROUTE_END_ITERATION ECO_WINDOW_MARGIN ECO_WINDOW_GUARD,$(ECO_DIR)/place.stamp)

$(ECO_DIR)/8_4_route.odb: $(ECO_DIR)/route.stamp | $(ECO_DIR)/8_3_place.odb
	$(call run_stage,eco1_route,env WINDOW_DB=$(ECO_DIR)/8_3_place.odb WINDOW_NETS=$(ECO_DIR)/eco_nets.txt \
	  WINDOW_FOLDER=$(ECO_DIR)/windows WINDOW_OUT=$@ \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) eco/window_run.tcl)

# Hold repair of the ECO's own paths, on delay cells in place of filler
$(ECO_DIR)/repair.stamp: $(ECO_DIR)/route.stamp FORCE
	$(call eco_stamp,eco/repair.tcl eco/window_route.tcl $(TIMED_INPUTS),ECO_HOLD_MARGIN ROUTE_FILL_CELLS PLACE_CORNERS,$(ECO_DIR)/route.stamp)

$(ECO_DIR)/8_5_repair.odb: $(ECO_DIR)/repair.stamp | $(ECO_DIR)/8_4_route.odb $(LIBS_SS) $(LIBS_FF)
	$(call run_stage,eco1_extract,env REPAIR_STEP=extract $(OPENROAD) eco/repair.tcl)
	$(call run_stage,eco1_repair,env REPAIR_STEP=fix \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) eco/repair.tcl)

# Final database and netlist of release 1.1. The views, the own checks
# and the simulations of release 1.1 are the flow's targets run with
# BUILD_DIR=$(ECO_DIR), where flow.mk's rule for final.odb, which builds
# release 1.0, is not read.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/final.stamp: $(ECO_DIR)/repair.stamp FORCE
	$(call eco_stamp,eco/finish.tcl flow/load.tcl,FINISH_PHYSICAL_CELLS,$(ECO_DIR)/repair.stamp)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp | $(ECO_DIR)/8_5_repair.odb
	$(call run_stage,eco1_finish,$(OPENROAD) eco/finish.tcl)
endif

# The [frozen] table of the ECO's sign-off configuration is generated
# from the ECO's reports and committed. eco-frozen writes it again;
# eco-frozen-check fails if the committed one is not what the reports give.
ECO_FROZEN = signoff/dubline_hao_eco1.frozen.toml

eco-frozen: $(ECO_DIR)/final.odb
	python3 eco/frozen_table.py $(ECO_DIR) $(ECO_FROZEN)

eco-frozen-check: $(ECO_DIR)/final.odb
	python3 eco/frozen_table.py $(ECO_DIR) $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || \
	  { echo "$(ECO_FROZEN) differs from the ECO's reports: make eco-frozen"; exit 1; }

ECO_MAKE = $(MAKE) -o $(ECO_DIR)/final.odb BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS)

eco-views: $(ECO_DIR)/final.odb
	$(ECO_MAKE) gds views

# Every own check runs, and the target fails if any of them failed.
eco-own-checks: $(ECO_DIR)/final.odb
	@failed=""; \
	$(ECO_MAKE) check-layout || failed="$$failed layout"; \
	$(ECO_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(ECO_MAKE) four-state || failed="$$failed four-state"; \
	$(ECO_MAKE) check-handoff-sdc || failed="$$failed handoff-sdc"; \
	if [ -n "$$failed" ]; then echo "ECO OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ECO OWN CHECKS PASS"

.PHONY: eco-patch eco-scan eco-place eco-route-window eco-repair eco-finish eco-views eco-own-checks \
        eco-frozen eco-frozen-check

eco-patch: $(ECO_DIR)/8_1_patch.odb
eco-scan:  $(ECO_DIR)/8_2_scan.odb
eco-place: $(ECO_DIR)/8_3_place.odb
eco-route-window: $(ECO_DIR)/8_4_route.odb
eco-repair:       $(ECO_DIR)/8_5_repair.odb
eco-finish:       $(ECO_DIR)/final.odb
