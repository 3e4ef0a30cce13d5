# ============================================================================
# ci.mk: checks run on every landing
# ============================================================================

CI_DIR   := build/ci
CI_CORES ?= 4
SIGNOFF  := signoff

.PHONY: ci ci-bench-top ci-bench-slice ci-mutants ci-slice ci-slice-layout ci-top ci-early-slice ci-early-top ci-floorplan ci-floorplan-case ci-views-case ci-top-cts ci-clock-leaves ci-clock-leaves-case

ci: ci-bench-top ci-bench-slice ci-mutants ci-floorplan-case ci-views-case ci-clock-leaves-case ci-slice ci-slice-layout ci-floorplan ci-early-slice ci-top ci-early-top ci-clock-leaves
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Sources and testbench at both levels
# ----------------------------------------------------------------------------
ci-bench-top:
	$(SIGNOFF) run signoff/mcr_top.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_DIR)/top_bench

ci-bench-slice:
	$(SIGNOFF) run signoff/mcr_slice.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_DIR)/slice_bench

# Mutants of the whole RTL, scored on the top-level testbench
ci-mutants: ci-bench-top
	$(SIGNOFF) run signoff/mcr_top.toml --only mutants -j $(CI_CORES) --out $(CI_DIR)/top_mutants

# ----------------------------------------------------------------------------
# Slice through global placement, its views, top through synthesis
# ----------------------------------------------------------------------------
# The slice flow keeps its own pinned thread count, so that CI repeats the
# figures of the run records.
ci-slice:
	$(MAKE) --no-print-directory slice-place

# The top's early run reads the slice's timing views at every corner, which
# come from the slice's clock tree.
ci-top: ci-slice
	$(MAKE) --no-print-directory SLICE_VIEWS_FROM=cts top-views top-synth

# Legal macros and a connected supply in the placed slice
ci-slice-layout: ci-slice
	$(SIGNOFF) run signoff/mcr_slice.toml -D stage=8_place --only placement,macros,grid -j $(CI_CORES) --out $(CI_DIR)/slice_layout

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
ci-early-slice: ci-slice
	$(SIGNOFF) run signoff/mcr_slice.toml --early build/mcr_slice/8_place.odb -j $(CI_CORES) --out $(CI_DIR)/slice_early

ci-early-top: ci-top
	$(SIGNOFF) run signoff/mcr_top.toml --early build/mcr_top/1_synth.v -j $(CI_CORES) --out $(CI_DIR)/top_early

# ----------------------------------------------------------------------------
# Floorplan and scan rules of the placed slice
# ----------------------------------------------------------------------------
ci-floorplan: ci-slice
	@mkdir -p $(CI_DIR)
	FLOORPLAN_DB=build/mcr_slice/8_place.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee $(CI_DIR)/floorplan.log

# The rules must catch a known bad case: fabric transmit pins on the south edge.
ci-floorplan-case:
	@mkdir -p $(CI_DIR)
	@if FLOORPLAN_DB=tests/cases/ftx_south.def FLOORPLAN_PENDING=/dev/null openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(CI_DIR)/floorplan_case.log 2>&1; then \
	  echo "check_floorplan.tcl passed tests/cases/ftx_south.def"; exit 1; fi
	@grep -q '^FAIL pin_sides: .*ftx_valid south, wanted north' $(CI_DIR)/floorplan_case.log || \
	  { echo "check_floorplan.tcl failed tests/cases/ftx_south.def for another reason"; \
	    cat $(CI_DIR)/floorplan_case.log; exit 1; }
	@echo "check_floorplan.tcl rejects tests/cases/ftx_south.def as expected"

# ----------------------------------------------------------------------------
# The slice's timing views refuse a database without wires
# ----------------------------------------------------------------------------
# An extracted view of the placed slice has no parasitics to read back: the
# model must not be written with zero wire delay.
ci-views-case: ci-slice
	@mkdir -p $(CI_DIR)/views_case
	@if VIEWS_DIR=$(CI_DIR)/views_case VIEWS_CORNER=SS VIEWS_SOURCE=build/mcr_slice/8_place.odb \
	    VIEWS_SDC=constraints/mcr_slice.sdc VIEWS_PARASITICS=extract \
	    openroad -exit -no_init -threads 2 flow/views/slice_lib.tcl > $(CI_DIR)/views_case.log 2>&1; then \
	  echo "slice_lib.tcl wrote a model of the unrouted slice"; exit 1; fi
	@grep -q -E 'drivers have no parasitics after the extraction of build/mcr_slice/8_place.odb' $(CI_DIR)/views_case.log || \
	  { echo "slice_lib.tcl failed on the unrouted slice for another reason"; tail -20 $(CI_DIR)/views_case.log; exit 1; }
	@echo "slice_lib.tcl rejects the unrouted slice as expected: $$(grep -m1 'drivers have no parasitics' $(CI_DIR)/views_case.log)"

# ----------------------------------------------------------------------------
# Clock leaves of the top's port registers after its clock-tree stage
# ----------------------------------------------------------------------------
# The top is placed and its trees built on the slice's clock-tree views, as
# its early run reads them, and the stage's database is held to the rule of
# scripts/check_clock_leaves.tcl.
ci-top-cts: ci-top
	$(MAKE) --no-print-directory SLICE_VIEWS_FROM=cts top-cts

ci-clock-leaves: ci-top-cts
	@mkdir -p $(CI_DIR)
	CLOCK_LEAVES_DB=build/mcr_top/8_cts.odb openroad -exit -no_init scripts/check_clock_leaves.tcl \
	  2>&1 | tee $(CI_DIR)/clock_leaves.log

# The rule must catch a known bad case: a leaf 50 um from the edge register
# that it clocks.
ci-clock-leaves-case:
	@mkdir -p $(CI_DIR)
	@if CLOCK_LEAVES_DB=tests/cases/clock_leaf_far.def CLOCK_LEAVES_LEAST=2 openroad -exit -no_init \
	    scripts/check_clock_leaves.tcl > $(CI_DIR)/clock_leaves_case.log 2>&1; then \
	  echo "check_clock_leaves.tcl passed tests/cases/clock_leaf_far.def"; exit 1; fi
	@grep -q '^FAIL leaf_reach: 1 leaves beyond 20.0 um: clkbuf_leaf_0 ' $(CI_DIR)/clock_leaves_case.log || \
	  { echo "check_clock_leaves.tcl failed tests/cases/clock_leaf_far.def for another reason"; \
	    cat $(CI_DIR)/clock_leaves_case.log; exit 1; }
	@echo "check_clock_leaves.tcl rejects tests/cases/clock_leaf_far.def as expected"
