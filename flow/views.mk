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

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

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
       $(VIEWS_DIR)/$(DESIGN)_func.sdc \
       $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
       $(VIEWS_DIR)/$(DESIGN).hold_buffers.rpt
