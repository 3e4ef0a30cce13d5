# ============================================================================
# handoff.mk: hand-off views of both levels
# ============================================================================

# By default the views come from the flow's final databases, and the targets
# build those first. Pointed elsewhere (a copy of a run's finals), the
# directories are read as they are and nothing of the flow is made.
HANDOFF_ROOT      ?= build/handoff
HANDOFF_SLICE_DIR ?= build/mcr_slice
HANDOFF_TOP_DIR   ?= build/mcr_top
HANDOFF_VIEWS_DIR ?= $(VIEWS_DIR)
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   := SS TT FF
HANDOFF_OPENROAD  := openroad -exit -no_init -threads $(HANDOFF_THREADS)

# Each mode and its SDC files, joined with +
HANDOFF_SLICE_MODES := func constraints/mcr_slice.sdc \
                       shift constraints/mcr_slice_shift.sdc
HANDOFF_TOP_MODES   := func constraints/mcr_top_func.sdc+constraints/mcr_top_crossings.sdc \
                       sw_off constraints/mcr_top_func.sdc+constraints/mcr_top_sw_off.sdc+constraints/mcr_top_crossings.sdc \
                       shift constraints/mcr_top_shift.sdc+constraints/mcr_top_crossings.sdc

.PHONY: handoff handoff-slice handoff-top handoff-boundary

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# One OpenROAD session a view, each logged; a failed session stops the target
# with the end of its log.
handoff_session = env HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) HANDOFF_DESIGN=$(1) HANDOFF_DB=$(2)/final.odb $(3) \
  $(HANDOFF_OPENROAD) flow/views/handoff.tcl > $(HANDOFF_ROOT)/$(1)/logs/$(4).log 2>&1 \
  || { tail -20 $(HANDOFF_ROOT)/$(1)/logs/$(4).log; echo "FAILED, see $(HANDOFF_ROOT)/$(1)/logs/$(4).log"; exit 1; }

# The timing model reads the functional SDC without set_driving_cell, since
# write_timing_model would count the driver into every arc. Each mode's SDC
# is written from the database, with its budgets resolved against the
# level's own clock arrival at SS.
#   $(call handoff_level,DESIGN,LEVEL_DIR,MODES,BLOCK_LIB_PATTERN)
define handoff_level
	@rm -rf $(HANDOFF_ROOT)/$(1)
	@mkdir -p $(HANDOFF_ROOT)/$(1)/logs
	cp $(2)/final.gds $(HANDOFF_ROOT)/$(1)/$(1).gds
	grep -v '^[[:space:]]*set_driving_cell' $(word 1,$(subst +, ,$(word 2,$(3)))) > $(HANDOFF_ROOT)/$(1)/logs/model.sdc

	@echo "== $(1): abstract and netlists"
	@$(call handoff_session,$(1),$(2),HANDOFF_WHAT=abstract,abstract)

	@for corner in $(HANDOFF_CORNERS); do \
	  echo "== $(1): SPEF and timing model at $$corner"; \
	  $(call handoff_session,$(1),$(2),HANDOFF_WHAT=lib HANDOFF_CORNER=$$corner \
	    HANDOFF_BLOCK_LIB=$$(echo '$(4)' | sed "s/CORNER/$$corner/") \
	    HANDOFF_SDC=$(HANDOFF_ROOT)/$(1)/logs/model.sdc,lib_$$corner); \
	done

	@set -- $(3); while [ $$# -gt 1 ]; do \
	  echo "== $(1): SDC of mode $$1"; \
	  $(call handoff_session,$(1),$(2),HANDOFF_WHAT=sdc HANDOFF_CORNER=SS HANDOFF_MODE=$$1 \
	    HANDOFF_SDC="$$(echo $$2 | tr + ' ')" HANDOFF_BLOCK_LIB=$(subst CORNER,SS,$(4)),sdc_$$1); \
	  shift 2; \
	done

	@cd $(HANDOFF_ROOT)/$(1) && sha256sum $(1).gds $(1).lef $(1).v $(1)_physical.v $(1)_*.lib $(1)_*.spef \
	  $(1)_*.sdc > manifest.sha256
	@cat $(HANDOFF_ROOT)/$(1)/manifest.sha256
endef

# The prerequisite is the flow's own only when the level directory is.
handoff-slice: $(if $(filter build/mcr_slice,$(HANDOFF_SLICE_DIR)),build/mcr_slice/final.gds)
	$(call handoff_level,mcr_slice,$(HANDOFF_SLICE_DIR),$(HANDOFF_SLICE_MODES),)

handoff-top: $(if $(filter build/mcr_top,$(HANDOFF_TOP_DIR)),build/mcr_top/final.gds)
	$(call handoff_level,mcr_top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_MODES),$(abspath $(HANDOFF_VIEWS_DIR))/mcr_slice_CORNER.lib)

# ----------------------------------------------------------------------------
# Slice model against flat timing
# ----------------------------------------------------------------------------
# Worst path of each boundary class in func, once with the slices' netlists
# and SPEF (the flat check's inputs) and once with the hand-off Liberty of
# the slice in their place. The table gives the model's slack and, as its
# error, its slack, arrival and required time less the flat ones.
BOUNDARY_DIR     ?= $(HANDOFF_ROOT)/boundary
BOUNDARY_CORNERS := SS FF

handoff-boundary:
	@rm -rf $(BOUNDARY_DIR)
	@mkdir -p $(BOUNDARY_DIR)
	@for corner in $(BOUNDARY_CORNERS); do for view in netlist model; do \
	  echo "== boundary paths at $$corner, slices as $$view"; \
	  $(FLAT_INPUTS) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(BOUNDARY_DIR)/$$view/$$corner \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEFS)/$$corner.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEFS)/$$corner.spef \
	    BOUNDARY_SLICE=$$view BOUNDARY_SLICE_LIB=$(HANDOFF_ROOT)/mcr_slice/mcr_slice_$$corner.lib \
	    timeout $(CHECKS_TIMEOUT) $(CHECKS_STA) flow/views/boundary.tcl > $(BOUNDARY_DIR)/$$view.$$corner.log 2>&1 \
	    || { grep -E '^FAIL' $(BOUNDARY_DIR)/$$view.$$corner.log || tail -5 $(BOUNDARY_DIR)/$$view.$$corner.log; exit 1; }; \
	  grep '^boundary' $(BOUNDARY_DIR)/$$view.$$corner.log; \
	done; done
	@{ printf '%-6s %-6s %-14s %8s %8s %8s %8s %8s\n' corner check class flat model slack arrival required; \
	  for corner in $(BOUNDARY_CORNERS); do \
	    paste -d'|' $(BOUNDARY_DIR)/netlist/$$corner/boundary.txt $(BOUNDARY_DIR)/model/$$corner/boundary.txt \
	    | awk -F'|' -v corner=$$corner '{ split($$1, flat, " "); split($$2, model, " "); \
	        if (flat[1] != model[1] || flat[2] != model[2]) { print "unmatched rows: " $$0; exit 1 } \
	        if (flat[3] != "slack" || model[3] != "slack") { printf "%-6s %-6s %-14s none\n", corner, flat[1], flat[2]; next } \
	        printf "%-6s %-6s %-14s %8.1f %8.1f %8.1f %8.1f %8.1f\n", corner, flat[1], flat[2], flat[4], model[4], \
	          model[4] - flat[4], model[7] - flat[7], model[10] - flat[10] }'; \
	  done; } | tee $(BOUNDARY_DIR)/boundary.txt
	@! grep -q -e none -e unmatched $(BOUNDARY_DIR)/boundary.txt || { echo "BOUNDARY FAIL: a class without a timed path"; exit 1; }
	@echo "BOUNDARY DONE: $(BOUNDARY_DIR)/boundary.txt"
