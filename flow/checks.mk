# ==============================================================
# checks.mk
# Layout targets that the sign-off command does not measure
# ==============================================================

.PHONY: check-clock-tree check-hold-buffers check-vt check-spares check-layout

# flow.mk already gives CHECK_DB the placed database for
# check-floorplan, so these targets take final.odb unless CHECK_DB is
# given on the command line or in the environment.
LAYOUT_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(BUILD_DIR)/final.odb)

# The clock tree is judged at SS and FF whatever placement repairs at.
CHECK_CORNERS = ss ff
CHECK_ENV     = env CHECK_DB=$(LAYOUT_DB) REPORT_DIR=$(REPORT_DIR) PLACE_CORNERS="$(CHECK_CORNERS)"

# The clock tree is judged in func, domain by domain, and in shift, where
# one test clock drives all three trees. Both sessions run, and the
# check fails if either does.
CLOCK_TREE_CHECK   = ( $(CHECK_ENV) CHECK_MODE=func $(OPENROAD) scripts/check_clock_tree.tcl; status=$$?; \
                       $(CHECK_ENV) CHECK_MODE=shift $(OPENROAD) scripts/check_clock_tree.tcl && test $$status -eq 0 )
HOLD_BUFFERS_CHECK = $(CHECK_ENV) $(OPENROAD) scripts/check_hold_buffers.tcl
VT_CHECK           = $(CHECK_ENV) $(OPENROAD) scripts/check_vt.tcl

# The spare check times its flops at FF in two sessions of its own, and
# reads SPEF_FF when it is given instead of estimating or extracting.
# SPARES_USED names the list of spares that a metal-only change used.
SPARES_CHECK       = $(CHECK_ENV) $(if $(SPEF_FF),SPEF_FF=$(SPEF_FF)) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) $(OPENROAD) scripts/check_spares.tcl

# check_floorplan.tcl writes no report of its own, so its output is kept.
FLOORPLAN_CHECK = $(CHECK_ENV) SETTINGS=$(SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl \
                  > $(REPORT_DIR)/check_floorplan.rpt 2>&1; \
                  status=$$?; cat $(REPORT_DIR)/check_floorplan.rpt; test $$status -eq 0

check-clock-tree: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(REPORT_DIR)
	$(CLOCK_TREE_CHECK)

check-hold-buffers: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(REPORT_DIR)
	$(HOLD_BUFFERS_CHECK)

check-vt:
	@mkdir -p $(REPORT_DIR)
	$(VT_CHECK)

check-spares: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(REPORT_DIR)
	$(SPARES_CHECK)

# Every check runs, and the target fails if any of them failed.
check-layout: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(REPORT_DIR)
	@failed=""; \
	( $(FLOORPLAN_CHECK) ) || failed="$$failed floorplan"; \
	$(CLOCK_TREE_CHECK) || failed="$$failed clock-tree"; \
	$(HOLD_BUFFERS_CHECK) || failed="$$failed hold-buffers"; \
	$(VT_CHECK) || failed="$$failed vt"; \
	$(SPARES_CHECK) || failed="$$failed spares"; \
	if [ -n "$$failed" ]; then echo "LAYOUT CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "LAYOUT CHECKS PASS"

# ==============================================================
# Worst paths
# ==============================================================

# The worst setup paths at SS and hold paths at FF in both modes, for
# the run records. Each corner and mode is a session of its own.
PATHS_DB    ?= $(BUILD_DIR)/final.odb
PATHS_COUNT ?= 5

.PHONY: paths

paths: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(REPORT_DIR)
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    env PATHS_DB=$(PATHS_DB) PATHS_MODE=$$mode PATHS_COUNT=$(PATHS_COUNT) PLACE_CORNERS=$$corner \
	      PATHS_OUT=$(REPORT_DIR)/paths_$${mode}_$$corner \
	      $(OPENROAD) flow/paths.tcl > $(LOG_DIR)/paths_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(LOG_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	    echo "paths: $(REPORT_DIR)/paths_$${mode}_$$corner.rpt"; \
	  done; \
	done

# ==============================================================
# Spare picture
# ==============================================================

# The spare clusters over the floorplan, for the README and the run
# records (scripts/spare_picture.py gives the colours).
PICTURE_DB ?= $(BUILD_DIR)/final.odb

.PHONY: spare-picture

spare-picture:
	@mkdir -p $(REPORT_DIR)
	env PICTURE_DB=$(PICTURE_DB) PICTURE_LIST=$(REPORT_DIR)/spare_picture.txt \
	  $(OPENROAD) scripts/spare_picture.tcl > $(LOG_DIR)/spare_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/spare_picture.log; exit 1; }
	python3 scripts/spare_picture.py $(REPORT_DIR)/spare_picture.txt $(REPORT_DIR)/spares.png $(SPARE_TILE)
	@echo "spare picture: $(REPORT_DIR)/spares.png"
