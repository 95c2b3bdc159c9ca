# ==============================================================
# flow.mk
# Implementation stages with content stamps
# ==============================================================

FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
THREADS     ?= 4
BUILD_DIR   ?= build/dubline_hao
SETTINGS    ?= flow/settings.mk

include $(SETTINGS)

SETTINGS_VARS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\)[ \t]*[:?]*=.*/\1/p' $(SETTINGS))
DESIGN_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# A stage that fails leaves no database behind that looks finished, also
# where one recipe runs two sessions on one file.
.DELETE_ON_ERROR:

LOG_DIR    = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports

# ==============================================================
# Libraries
# ==============================================================

# The kit's Liberty files are gzipped, and ABC reads only plain text.
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
LIB_PARTS  = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120

lib_name   = asap7sc7p5t_$(word 1,$(subst :, ,$(1)))_$(2)VT_$(3)_nldm_$(word 2,$(subst :, ,$(1))).lib
lib_path   = $(if $(wildcard $(LIB_SOURCE)/$(1)),$(LIB_SOURCE)/$(1),$(BUILD_DIR)/lib/$(1))
cell_libs  = $(foreach vt,$(2),$(foreach part,$(LIB_PARTS),$(call lib_path,$(call lib_name,$(part),$(vt),$(1)))))
fixed_libs = $(foreach vt,$(LIB_FIXED_VT),$(LIB_SOURCE)/$(call lib_name,SEQ:220123,$(vt),$(1)))

MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_SOURCE)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  = $(foreach vt,$(sort $(LIB_MAP_VT) $(LIB_REPAIR_VT) $(LIB_FIXED_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SYNTH_LIBS = $(call cell_libs,$(SYNTH_CORNER),$(LIB_MAP_VT))
LIBS_SS    = $(call cell_libs,SS,$(LIB_REPAIR_VT)) $(call fixed_libs,SS) $(MACRO_LIBS)
LIBS_TT    = $(call cell_libs,TT,$(LIB_REPAIR_VT)) $(call fixed_libs,TT) $(MACRO_LIBS)
LIBS_FF    = $(call cell_libs,FF,$(LIB_REPAIR_VT)) $(call fixed_libs,FF) $(MACRO_LIBS)
ALL_LIBS   = $(sort $(SYNTH_LIBS) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(BUILD_DIR)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

export DESIGN DESIGN_JSON THREADS BUILD_DIR REPORT_DIR PLATFORM_DIR FLOW_HOME $(SETTINGS_VARS)
export SYNTH_LIBS LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
export FIXED_LIBS = $(call fixed_libs,$(SYNTH_CORNER))

# ==============================================================
# Content stamps
# ==============================================================

# A stage reruns when the hash of its scripts, its settings and the
# stamp of the stage before it changes, never for a file's date alone.
# $(1): files, $(2): setting prefixes, $(3): the stamp before
define stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(filter $(2),$(SETTINGS_VARS)),echo '$(name)=$($(name))';) \
	   cat $(1) $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# $(1): stage name, $(2): command
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): log in $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; echo "$(1) failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/runtime.txt
endef

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

FORCE:
.PHONY: FORCE

# ==============================================================
# Synthesis
# ==============================================================

SYNTH_INPUTS = flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(DESIGN_JSON) $(DESIGN_FILES)

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),DESIGN LIB_% MACROS DONT_USE TIE_% BUFFER SYNTH_%)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp | $(ALL_LIBS)
	@test -n "$(DESIGN_FILES)" || { echo "no design files in $(DESIGN_JSON)"; exit 1; }
	$(call run_stage,synth,env DESIGN_FILES="$(DESIGN_FILES)" yosys -c flow/synth.tcl)

# ==============================================================
# Floorplan, power grid and scan flops
# ==============================================================

LOAD_INPUTS   = flow/load.tcl
TIMED_INPUTS  = flow/load.tcl constraints/func.sdc

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.stamp FORCE
	$(call stamp,flow/floorplan.tcl flow/pins.tcl $(LOAD_INPUTS),FLOOR_% ROUTE_MIN_LAYER ROUTE_MAX_LAYER TAP_CELL SCAN_%,$(BUILD_DIR)/synth.stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp | $(BUILD_DIR)/1_synth.v
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.stamp FORCE
	$(call stamp,flow/pdn.tcl $(LOAD_INPUTS),PDN_%,$(BUILD_DIR)/floorplan.stamp)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp | $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/pdn.stamp FORCE
	$(call stamp,flow/scan.tcl $(LOAD_INPUTS),SCAN_%,$(BUILD_DIR)/pdn.stamp)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.stamp | $(BUILD_DIR)/3_pdn.odb
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# ==============================================================
# Placement
# ==============================================================

$(BUILD_DIR)/global.stamp: $(BUILD_DIR)/scan.stamp FORCE
	$(call stamp,flow/global_place.tcl flow/pins.tcl $(TIMED_INPUTS),PLACE_% FLOOR_PIN_% FLOOR_CHANNEL,$(BUILD_DIR)/scan.stamp)

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/global.stamp | $(BUILD_DIR)/4_scan.odb
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

# Spare cells go in after global placement and before legalization,
# fixed and untouchable, so that later stages route around them.
$(BUILD_DIR)/spares.stamp: $(BUILD_DIR)/global.stamp FORCE
	$(call stamp,flow/spares.tcl $(TIMED_INPUTS),SPARE_% FLOOR_% TIE_%,$(BUILD_DIR)/global.stamp)

$(BUILD_DIR)/5_2_spares.odb: $(BUILD_DIR)/spares.stamp | $(BUILD_DIR)/5_1_global.odb
	$(call run_stage,spares,$(OPENROAD) flow/spares.tcl)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/spares.stamp FORCE
	$(call stamp,flow/place.tcl $(TIMED_INPUTS),PLACE_%,$(BUILD_DIR)/spares.stamp)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/place.stamp | $(BUILD_DIR)/5_2_spares.odb
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# ==============================================================
# Clock trees, scan chains and repair
# ==============================================================

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.stamp FORCE
	$(call stamp,flow/cts.tcl $(TIMED_INPUTS),CTS_%,$(BUILD_DIR)/place.stamp)

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/cts.stamp | $(BUILD_DIR)/5_place.odb
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/stitch.stamp: $(BUILD_DIR)/cts.stamp FORCE
	$(call stamp,flow/stitch.tcl $(TIMED_INPUTS),STITCH_%,$(BUILD_DIR)/cts.stamp)

$(BUILD_DIR)/6_2_stitch.odb: $(BUILD_DIR)/stitch.stamp | $(BUILD_DIR)/6_1_cts.odb
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD_DIR)/cts_repair.stamp: $(BUILD_DIR)/stitch.stamp FORCE
	$(call stamp,flow/cts_repair.tcl flow/shift_repair.tcl $(TIMED_INPUTS) constraints/shift.sdc,REPAIR_%,$(BUILD_DIR)/stitch.stamp)

$(BUILD_DIR)/6_3_cts_repair.odb: $(BUILD_DIR)/cts_repair.stamp | $(BUILD_DIR)/6_2_stitch.odb
	$(call run_stage,cts_repair,$(OPENROAD) flow/cts_repair.tcl)
	$(call run_stage,shift_repair,$(OPENROAD) flow/shift_repair.tcl)

# ==============================================================
# Routing and the final database
# ==============================================================

$(BUILD_DIR)/groute.stamp: $(BUILD_DIR)/cts_repair.stamp FORCE
	$(call stamp,flow/groute.tcl $(TIMED_INPUTS),ROUTE_% REPAIR_%,$(BUILD_DIR)/cts_repair.stamp)

$(BUILD_DIR)/7_1_groute.odb: $(BUILD_DIR)/groute.stamp | $(BUILD_DIR)/6_3_cts_repair.odb
	$(call run_stage,groute,$(OPENROAD) flow/groute.tcl)

$(BUILD_DIR)/routes.stamp: $(BUILD_DIR)/groute.stamp FORCE
	$(call stamp,flow/groute_shift.tcl $(TIMED_INPUTS) constraints/shift.sdc,ROUTE_% REPAIR_%,$(BUILD_DIR)/groute.stamp)

$(BUILD_DIR)/7_1_routes.odb: $(BUILD_DIR)/routes.stamp | $(BUILD_DIR)/7_1_groute.odb
	$(call run_stage,groute_shift,$(OPENROAD) flow/groute_shift.tcl)

$(BUILD_DIR)/droute.stamp: $(BUILD_DIR)/routes.stamp FORCE
	$(call stamp,flow/droute.tcl $(LOAD_INPUTS),ROUTE_%,$(BUILD_DIR)/routes.stamp)

# Detailed routing runs at its own pinned thread count, whose peak
# memory fits the machine without swap, and so repeats exactly.
$(BUILD_DIR)/7_2_route.odb: $(BUILD_DIR)/droute.stamp | $(BUILD_DIR)/7_1_routes.odb
	$(call run_stage,droute,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/droute.tcl)

# The threshold ECO: cells on the paths that detailed routing left below
# the setup margin, and drivers of nets over the slew limit, take their
# SLVT twins, which have the same outline and pins, so no wire changes.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/droute.stamp FORCE
	$(call stamp,flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_swap_shift.tcl flow/eco_common.tcl $(TIMED_INPUTS) constraints/shift.sdc,ECO_% DONT_USE PLACE_CORNERS,$(BUILD_DIR)/droute.stamp)

# Func decides the swaps; shift, whose test clock crosses the trees,
# takes back those on its hold paths below the floor.
$(BUILD_DIR)/7_3_eco.odb: $(BUILD_DIR)/eco.stamp | $(BUILD_DIR)/7_2_route.odb
	$(call run_stage,eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,eco_swap,$(OPENROAD) flow/eco_swap.tcl)
	$(call run_stage,eco_swap_shift,$(OPENROAD) flow/eco_swap_shift.tcl)

# The placement ECO (sizing, hold buffers, incremental routing) stays a
# stage of its own beside the chain. The changed nets are routed in
# windows of their own (eco/window_route.tcl), since detailed routing on
# the whole die sweeps every tile and needs about 35 GB, whatever the size
# of the change (runs/r07_eco_trial.rst).
WINDOW_INPUTS = eco/window_route.tcl eco/window_scratch.tcl

$(BUILD_DIR)/eco_route.stamp: $(BUILD_DIR)/eco.stamp FORCE
	$(call stamp,flow/eco_func.tcl flow/eco_hold.tcl flow/eco.tcl flow/eco_common.tcl $(WINDOW_INPUTS) $(TIMED_INPUTS) constraints/shift.sdc,ECO_% ROUTE_% REPAIR_HOLD_CELLS PLACE_CORNERS,$(BUILD_DIR)/eco.stamp)

# It starts from the threshold ECO's database, whose wires are those of
# detailed routing, so the extraction of that stage (7_3_eco.spef) serves.
$(BUILD_DIR)/7_3_eco_route.odb: $(BUILD_DIR)/eco_route.stamp | $(BUILD_DIR)/7_3_eco.odb
	$(call run_stage,eco_func,$(OPENROAD) flow/eco_func.tcl)
	$(call run_stage,eco_hold_func,env ECO_HOLD_MODE=func PLACE_CORNERS=ff $(OPENROAD) flow/eco_hold.tcl)
	$(call run_stage,eco_hold_shift,env ECO_HOLD_MODE=shift PLACE_CORNERS=ff $(OPENROAD) flow/eco_hold.tcl)
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/eco_route.stamp FORCE
	$(call stamp,flow/finish.tcl $(TIMED_INPUTS),FINISH_%,$(BUILD_DIR)/eco_route.stamp)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.stamp | $(BUILD_DIR)/7_3_eco_route.odb
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

# ==============================================================
# Reports
# ==============================================================

# A report of any stage's database in one mode, with its picture
REPORT_STAGE ?= 5_place
REPORT_MODE  ?= func
REPORT_NAME   = $(REPORT_STAGE)$(if $(filter-out func,$(REPORT_MODE)),_$(REPORT_MODE))

$(REPORT_DIR)/$(REPORT_NAME).rpt: $(BUILD_DIR)/$(REPORT_STAGE).odb flow/report.tcl $(TIMED_INPUTS) constraints/shift.sdc
	$(call run_stage,report_$(REPORT_NAME),env REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(REPORT_MODE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl)
	@# The viewer draws no cells below 0.2 um a pixel, so the small copy
	@# for the README and the run records is scaled from the full picture.
	convert $(BUILD_DIR)/$(REPORT_STAGE).png -resize 40% -colors 64 $(BUILD_DIR)/$(REPORT_STAGE)_small.png

# ==============================================================
# Targets
# ==============================================================

.PHONY: synth floorplan pdn scan global-place spares place cts stitch cts-repair groute droute eco eco-route finish report check-floorplan ci-place

synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
pdn:          $(BUILD_DIR)/3_pdn.odb
scan:         $(BUILD_DIR)/4_scan.odb
global-place: $(BUILD_DIR)/5_1_global.odb
spares:       $(BUILD_DIR)/5_2_spares.odb
place:        $(BUILD_DIR)/5_place.odb
cts:          $(BUILD_DIR)/6_1_cts.odb
stitch:       $(BUILD_DIR)/6_2_stitch.odb
cts-repair:   $(BUILD_DIR)/6_3_cts_repair.odb
groute:       $(BUILD_DIR)/7_1_routes.odb
droute:       $(BUILD_DIR)/7_2_route.odb
eco:          $(BUILD_DIR)/7_3_eco.odb
eco-route:    $(BUILD_DIR)/7_3_eco_route.odb
finish:       $(BUILD_DIR)/final.odb
report:       $(REPORT_DIR)/$(REPORT_NAME).rpt

CHECK_DB ?= $(BUILD_DIR)/5_place.odb

check-floorplan:
	env CHECK_DB=$(CHECK_DB) SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# The flow through global placement and the spare cells, as CI runs it
ci-place: spares
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/5_2_spares.odb

# ==============================================================
# Detailed-routing probe (runs/r15_route_diagnosis.rst)
# ==============================================================

# Routes PROBE_DB in PROBE_OUT with the settings given, and samples the
# router's resident memory every 10 s into PROBE_OUT/rss.txt. It writes
# no database and depends on no stage.
PROBE_DB       ?= $(BUILD_DIR)/7_1_routes.odb
PROBE_OUT      ?= $(BUILD_DIR)/probe
PROBE_FILL     ?= 1
PROBE_DROP_RAIL_VIAS ?= 0
PROBE_END_ITER ?= 1

.PHONY: route-probe
route-probe:
	@mkdir -p $(PROBE_OUT)
	@echo "route probe: log in $(PROBE_OUT)/probe.log"
	@export PROBE_DB=$(PROBE_DB) PROBE_OUT=$(PROBE_OUT) PROBE_FILL=$(PROBE_FILL) \
	        PROBE_DROP_RAIL_VIAS=$(PROBE_DROP_RAIL_VIAS) PROBE_END_ITER=$(PROBE_END_ITER); \
	$(OPENROAD) flow/route_probe.tcl > $(PROBE_OUT)/probe.log 2>&1 & pid=$$!; \
	start=$$(date +%s); \
	while kill -0 $$pid 2>/dev/null; do \
	  echo "$$(( $$(date +%s) - start )) $$(ps -o rss= -p $$pid)" >> $(PROBE_OUT)/rss.txt; sleep 10; \
	done; wait $$pid

# Runs TCL with the flow's settings on BUILD_DIR, outside the stage chain
.PHONY: tcl
tcl:
	$(OPENROAD) $(TCL)
