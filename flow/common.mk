# ============================================================================
# common.mk: settings shared by every level
# ============================================================================


# Thread count, pinned so that runs repeat exactly.
NUM_CORES := 8
export NUM_CORES

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The machine's Python with the KLayout module, where the environment names none
export PYTHON_EXE ?= /opt/eda/bin/python3

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: FORCE
FORCE:

# A stage reruns when the CONTENT of its inputs changes, not their dates.
# Each stage has a stamp file holding the sha256 of its inputs (and of the
# settings text given as third argument). The stamp rule runs every time
# (it depends on FORCE) but rewrites the stamp only when the hashes differ,
# so the stamp's date, which the stage's rule looks at, moves only then.
#   $(call content_stamp,STAMP_FILE,INPUT_FILES,SETTINGS_TEXT)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)' | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Recipes run in bash with pipefail, so that "tool | tee log" fails when the tool does.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Runs a flow step, logs it, and appends its runtime and peak memory (the
# largest resident set of the step's processes, from GNU time) to a table.
#   $(call run_logged,LOG_FILE,RUNTIME_TABLE,COMMAND)
define run_logged
	@mkdir -p $(dir $(1)) $(dir $(2))
	@echo "== $(notdir $(basename $(1))): $(3)"
	@start=$$(date +%s); \
	 /usr/bin/time -f '%M' -o $(1).peak_kb env $(3) > $(1) 2>&1 || { tail -20 $(1); echo "FAILED, see $(1)"; exit 1; }; \
	 echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s $$(( $$(tail -1 $(1).peak_kb) / 1024 )) MB" >> $(2)
endef

# Streams a level's final DEF to GDS with KLayout and the flow's merge script.
# The fakeram macros have no layout in the platform, so they stay empty cells.
#   $(call stream_gds,LEVEL_DIR,DESIGN,MACRO_LEFS,MACRO_GDS)
STD_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	@mkdir -p $(1)/logs
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(1)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(abspath $(1))/klayout_tech.lef $(STD_CELL_LEFS) $(abspath $(3)) \
	  --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(STD_CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@if grep -q ERROR $(1)/logs/gds.log; then grep ERROR $(1)/logs/gds.log | head; exit 1; fi
endef
