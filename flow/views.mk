# ==============================================================
# views.mk
# GDS stream-out and hand-off views
# ==============================================================

FINAL_DB     = $(BUILD_DIR)/final.odb
VIEWS_DIR    = $(BUILD_DIR)/views
VIEW_INPUTS  = $(FINAL_DB) flow/views.tcl $(LOAD_INPUTS)
VIEW_CORNERS = SS TT FF

# ==============================================================
# GDS
# ==============================================================

STREAM_VT   = $(sort $(LIB_MAP_VT) $(LIB_REPAIR_VT) $(LIB_FIXED_VT))
STREAM_GDS  = $(foreach vt,$(STREAM_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(BUILD_DIR)/final.def: $(VIEW_INPUTS) | $(ALL_LIBS)
	$(call run_stage,def,env VIEW=def $(OPENROAD) flow/views.tcl)

# KLayout finds the .lyt's LEF files from the DEF's folder, and a wrong
# path only drops vias and cells with a warning. The .lyt therefore lies
# beside the DEF, and gds.py fails on any such warning. It is generated
# on every run and replaced only when its content changes.
$(BUILD_DIR)/klayout.lyt: FORCE
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@.new --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

# KLayout joins a routed wire whose segment next to an end is shorter than
# its width into one path, and loses the extension at the joint, which the
# database keeps (r10: 14 places on M2, found by the sign-off LVS check).
# The merge therefore reads a copy of the DEF in which every such segment
# is a statement of its own; the copy lies beside the .lyt, as the DEF does.
$(BUILD_DIR)/final.stream.def: $(BUILD_DIR)/final.def flow/def_stream.py
	python3 flow/def_stream.py $< $(TECH_LEF) $@.new
	mv $@.new $@

# The fake memories have no layout and stay empty cells, which the
# sign-off decks take as black boxes.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.stream.def $(BUILD_DIR)/klayout.lyt flow/gds.py
	rm -f $@
	$(call run_stage,merge,env GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(@:.gds=.unchecked.gds) -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	$(call run_stage,gds_check,klayout -zz \
	  -rd gds=$(@:.gds=.unchecked.gds) -rd def_file=$< -rd log=$(LOG_DIR)/merge.log -rd design=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -r flow/gds.py)
	mv $(@:.gds=.unchecked.gds) $@

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ==============================================================
# Abstract, netlist and parasitics
# ==============================================================

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_INPUTS) | $(ALL_LIBS)
	$(call run_stage,lef,env VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEW_INPUTS) | $(ALL_LIBS)
	$(call run_stage,netlist,env VIEW=netlist $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEW_INPUTS) | $(ALL_LIBS)
	$(call run_stage,spef,env VIEW=spef $(OPENROAD) flow/views.tcl)

# ==============================================================
# Timing models and constraints
# ==============================================================

# The timing models read func.sdc without its set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc.
$(BUILD_DIR)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	@if grep -n set_driving_cell $@.new; then echo "$@: set_driving_cell left"; exit 1; fi
	mv $@.new $@

# One session a corner, with PLACE_CORNERS naming that corner alone
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).spef $(BUILD_DIR)/func_model.sdc $(VIEW_INPUTS) | $(ALL_LIBS)
	$(call run_stage,lib_$*,env VIEW=lib PLACE_CORNERS=$* $(OPENROAD) flow/views.tcl)

# ==============================================================
# Constraints for chip integration
# ==============================================================

# The flow's constraints count the port delays from each clock's mean
# arrival through at_mean_arrival of the sign-off tool's sdc.tcl, which
# the chip does not have. The hand-off copies, one a mode and corner,
# carry that corner's arrivals from the database as numbers. A copy
# takes its name only after plain sta has read it with the views alone,
# without a warning and with every port's slack within SDC_TOLERANCE
# (ps) of the original constraints', which leaves room for the rounding
# of the arrivals to 0.001 ps.
SDC_MODES     = func shift
SDC_FILES     = $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
SDC_TOLERANCE = 0.01
SDC_INPUTS    = $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
                flow/views_sdc.tcl flow/load.tcl scripts/check_handoff_sdc.tcl

# The copies name the commit that the database was built from: the last
# one that changed a file whose content the stages' stamps hash, which
# must match the checkout. For a database of another flow, give
# DB_SOURCES, or DB_COMMIT itself.
DB_SOURCES ?= $(DESIGN_JSON) $(DESIGN_FILES) $(SETTINGS) $(SYNTH_ABC_SCRIPT) constraints/func.sdc \
              constraints/shift.sdc $(foreach stage,synth floorplan pins load pdn scan global_place spares \
              place cts stitch cts_repair shift_repair groute groute_shift droute eco_extract \
              eco_swap eco_swap_shift eco_common eco_func eco_hold eco finish,flow/$(stage).tcl) \
              $(WINDOW_INPUTS)
DB_COMMIT  ?= $(shell git log -1 --format=%H -- $(DB_SOURCES))

# $(1): file, $(2): mode, $(3): corner
sdc_check = env SDC_FILE=$(1) SDC_CORNER=$(3) SDC_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
              SDC_SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_SLACKS=$(REPORT_DIR)/$(DESIGN)_$(2)_$(3).slacks \
              SDC_TOLERANCE=$(SDC_TOLERANCE) sta -no_init -no_splash -threads $(THREADS) -exit \
              scripts/check_handoff_sdc.tcl

# $(1): mode, $(2): corner
define handoff_sdc
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(1).sdc $(SDC_INPUTS) | $(LIBS_$(2))
	@git diff --quiet $(DB_COMMIT) -- $(DB_SOURCES) || \
	  { echo "$$(@F): the flow's inputs differ from commit $(DB_COMMIT)"; exit 1; }
	$$(call run_stage,sdc_$(1)_$(2),env SDC_MODE=$(1) PLACE_CORNERS=$(2) SDC_SOURCE=$$< \
	  SDC_TARGET=$$@ SDC_UNCHECKED=$$(basename $$@).unchecked.sdc SDC_DB=$(FINAL_DB) \
	  SDC_SPEF=$(VIEWS_DIR)/$(DESIGN).spef SDC_SLACKS=$(REPORT_DIR)/$(DESIGN)_$(1)_$(2).slacks \
	  SDC_COMMIT=$(DB_COMMIT) $(OPENROAD) flow/views_sdc.tcl)
	$$(call run_stage,sdc_$(1)_$(2)_check,$$(call sdc_check,$$(basename $$@).unchecked.sdc,$(1),$(2)))
	mv $$(basename $$@).unchecked.sdc $$@
endef

$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The same check on the files as they stand, every one in its session
.PHONY: check-handoff-sdc

check-handoff-sdc: | $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	@failed=""; \
	$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call sdc_check,$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc,$(mode),$(corner)) \
	    || failed="$$failed $(mode)_$(corner)";)) \
	if [ -n "$$failed" ]; then echo "HANDOFF SDC CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF SDC CHECKS PASS"

# ==============================================================
# Hold-buffer report
# ==============================================================

# Delay cells by mode, domain pair and macro, against the budget. The
# check writes the file only when it passes.
HOLD_REPORT_INPUTS = $(VIEW_INPUTS) scripts/check_hold_buffers.tcl constraints/func.sdc

$(VIEWS_DIR)/$(DESIGN).hold_buffers.rpt: $(HOLD_REPORT_INPUTS) | $(LIBS_SS) $(LIBS_FF)
	$(call run_stage,hold_buffers,env CHECK_DB=$(FINAL_DB) HOLD_REPORT=$@ PLACE_CORNERS="$(CHECK_CORNERS)" \
	  $(OPENROAD) scripts/check_hold_buffers.tcl)

# ==============================================================
# Targets
# ==============================================================

.PHONY: gds views

gds: $(BUILD_DIR)/final.gds

views: $(VIEWS_DIR)/$(DESIGN).gds \
       $(VIEWS_DIR)/$(DESIGN).lef \
       $(VIEWS_DIR)/$(DESIGN).v \
       $(VIEWS_DIR)/$(DESIGN).spef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
       $(SDC_FILES) \
       $(VIEWS_DIR)/$(DESIGN).hold_buffers.rpt
