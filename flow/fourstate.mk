# ============================================================================
# fourstate.mk: four-state Icarus runs of mcr_top, UPF check
# ============================================================================

FS_DIR     := build/fourstate
FS_TB      := tb/fourstate
FS_KIT     := $(PLATFORM_DIR)/verilog
FS_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FS_MODELS  := $(FS_DIR)/models/fakeram_256x128.v $(FS_DIR)/models/fakeram_256x64.v \
              $(FS_DIR)/models/fakeram7_256x32.v
FS_TIMEOUT := 300

.PHONY: fourstate fourstate-short fourstate-cards16 upf-check
.PHONY: fourstate-cases fourstate-shut-gate-case fourstate-open-clamp-case fourstate-iso-ctrl-case fourstate-upf-case

fourstate: fourstate-short fourstate-cards16
	@echo "FOURSTATE PASS: short and cards16"

fourstate-cases: fourstate-shut-gate-case fourstate-open-clamp-case fourstate-iso-ctrl-case fourstate-upf-case
	@echo "FOURSTATE CASES PASS: every bad input rejected"

# ----------------------------------------------------------------------------
# Models and netlists
# ----------------------------------------------------------------------------

# The kit's macro models with two changes: a write replaces the word instead
# of ORing into it (as in the sign-off bench), and the specify block goes,
# because Icarus rejects its edge-sensitive path.
$(FS_DIR)/models/%.v: $(FS_KIT)/%.v
	@mkdir -p $(@D)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^\s*specify/,/^\s*endspecify/d' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "$@: the write of $< was not corrected"; exit 1; }
	@! grep -q 'specify' $@ || { echo "$@: a specify block is left"; exit 1; }

# Icarus 13 rejects mcr_ahb_slave.sv (an enum conditional assigned to an
# enum, lines 89 and 100), so that module alone runs as its Yosys netlist.
FS_AHB_RTL := rtl/common/mcr_sync.sv rtl/common/mcr_clock_gate.sv rtl/top/mcr_ahb_slave.sv

$(FS_DIR)/mcr_ahb_slave_netlist.v: $(FS_AHB_RTL) $(FS_TB)/mcr_fourstate_cells.v
	@mkdir -p $(FS_DIR)/logs
	yosys -q -l $(FS_DIR)/logs/ahb_netlist.log \
	  -p "read_verilog -lib $(FS_TB)/mcr_fourstate_cells.v" \
	  -p "read_slang $(FS_AHB_RTL) --top mcr_ahb_slave" \
	  -p "proc; opt_clean; write_verilog -noattr -selected $@"

# Elaborated RTL with its hierarchy, for the flop list and the UPF check
$(FS_DIR)/mcr_top_hier.json: $(FS_RTL) $(FS_TB)/mcr_fourstate_cells.v $(FS_MODELS)
	@mkdir -p $(FS_DIR)/logs
	yosys -q -l $(FS_DIR)/logs/hier.log \
	  -p "read_verilog -lib $(FS_TB)/mcr_fourstate_cells.v $(FS_MODELS)" \
	  -p "read_slang $(FS_RTL) --top mcr_top --keep-hierarchy" \
	  -p "proc; opt_expr; opt_clean; opt_dff -nodffe; opt_clean; write_json $@"

$(FS_DIR)/registers.json: $(FS_DIR)/mcr_top_hier.json $(FS_TB)/registers.py
	python3 $(FS_TB)/registers.py $< $@ $(FS_DIR)/memory_probes.vh

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

FS_SOURCES := $(filter-out rtl/top/mcr_ahb_slave.sv,$(FS_RTL)) $(FS_DIR)/mcr_ahb_slave_netlist.v $(FS_MODELS) \
              $(FS_TB)/mcr_fourstate_cells.v $(FS_TB)/mcr_fourstate_tb.sv

$(FS_DIR)/fourstate.vvp: $(FS_SOURCES) $(FS_DIR)/registers.json
	iverilog -g2012 -o $@ -s mcr_fourstate_tb -I $(FS_DIR) $(FS_SOURCES) 2>&1 | tee $(FS_DIR)/logs/compile.log

# ----------------------------------------------------------------------------
# Reference model replay
# ----------------------------------------------------------------------------

# Icarus 13 cannot compile model/mcr_model_pkg.sv (inside, static class
# methods, unpacked structs, const ref), so the package runs unchanged in
# Verilator, as in the main testbench, on the trace that the bench writes.
# WIDTHEXPAND is waived for the package's sum of a longint cycle and an int
# margin.
FS_MODEL_SOURCES := model/mcr_model_pkg.sv $(FS_TB)/mcr_fourstate_model.sv
FS_MODEL_BUILD    = mkdir -p $(@D) && verilator --binary -j 2 -Wno-WIDTHEXPAND --top-module mcr_fourstate_model \
  -Mdir $(@D)/obj -o ../$(@F) $(FS_MODEL_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(FS_DIR)/model/mcr_fourstate_model: $(FS_MODEL_SOURCES)
	$(FS_MODEL_BUILD)

# Replays a trace, appends the model's report to the judge's, and fails
# unless the model passes
#   $(call model_replay,BINARY,RUN,TRACE,REPORT)
model_replay = { $(1) +verilator+quiet +run=$(2) +trace=$(3) > $(basename $(3)).model 2>&1 || \
      echo "model replay ended with status $$?" >> $(basename $(3)).model; } && \
  grep -v '^- ' $(basename $(3)).model >> $(4) && grep -q '^MODEL PASS $(2):' $(basename $(3)).model

# Runs the bench, then judges its VCD, as one shell command whose status is
# the judge's. A run that stops or times out leaves no last bench line,
# which the judge reports as a failure. The cards16 run's copies are also
# replayed through the reference model, which must pass as well.
#   $(call fourstate_run,NAME,RUN,PLUSARGS)
fourstate_run = mkdir -p $(FS_DIR)/logs && start=$$(date +%s) && \
  { timeout $(FS_TIMEOUT) vvp -n $(FS_DIR)/fourstate.vvp +run=$(2) $(3) +vcd=$(FS_DIR)/$(1).vcd \
      $(if $(filter short,$(2)),,+trace=$(FS_DIR)/$(1).trace) > $(FS_DIR)/logs/$(1).log 2>&1 || \
      echo "vvp ended with status $$?" >> $(FS_DIR)/logs/$(1).log; } && \
  { python3 $(FS_TB)/check_vcd.py --run $(2) --vcd $(FS_DIR)/$(1).vcd --registers $(FS_DIR)/registers.json \
      --log $(FS_DIR)/logs/$(1).log --started $$start > $(FS_DIR)/$(1).report; judged=$$?; \
    $(if $(filter short,$(2)),true,$(call model_replay,$(FS_DIR)/model/mcr_fourstate_model,$(2),$(FS_DIR)/$(1).trace,$(FS_DIR)/$(1).report)) \
      && test $$judged = 0; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

fourstate-short: $(FS_DIR)/fourstate.vvp
	@echo "== fourstate short: vvp +run=short"
	@$(call fourstate_run,short,short,); status=$$?; cat $(FS_DIR)/short.report; exit $$status

fourstate-cards16: $(FS_DIR)/fourstate.vvp $(FS_DIR)/model/mcr_fourstate_model
	@echo "== fourstate cards16: vvp +run=cards16"
	@$(call fourstate_run,cards16,cards16,); status=$$?; cat $(FS_DIR)/cards16.report; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs, each expected to fail
# ----------------------------------------------------------------------------

#   $(call fourstate_case,NAME,RUN,PLUSARGS,EXPECTED_LINE)
define fourstate_case
	@echo "== fourstate $(1) case: vvp +run=$(2) $(3)"
	@if $(call fourstate_run,$(1),$(2),$(3)); then \
	  cat $(FS_DIR)/$(1).report; echo "check_vcd.py passed the $(1) case"; exit 1; fi
	@grep -q '$(4)' $(FS_DIR)/$(1).report || \
	  { cat $(FS_DIR)/$(1).report; echo "check_vcd.py failed the $(1) case for another reason"; exit 1; }
	@echo "check_vcd.py rejects the $(1) case as expected"
endef

# A clock gate held shut through the core reset (DR-7)
fourstate-shut-gate-case: $(FS_DIR)/fourstate.vvp
	$(call fourstate_case,shut_gate,short,+fault=shut_gate,^  FAIL X in reset flop u_regs.counter\[)

# One south clamp group of slice 2 held open (DR-13)
fourstate-open-clamp-case: $(FS_DIR)/fourstate.vvp $(FS_DIR)/model/mcr_fourstate_model
	$(call fourstate_case,open_clamp,cards16,+fault=open_clamp,^  FAIL X in reset flop u_bc_east.adm_buffer_ok\[)

# ISO_CTRL forced to 0, so the sequencer opens the clamps (DR-14)
fourstate-iso-ctrl-case: $(FS_DIR)/fourstate.vvp $(FS_DIR)/model/mcr_fourstate_model
	$(call fourstate_case,iso_ctrl_zero,cards16,+fault=iso_ctrl_zero,^  FAIL X in output ftx[23]_valid\[)

# ----------------------------------------------------------------------------
# UPF
# ----------------------------------------------------------------------------

upf-check: $(FS_DIR)/mcr_top_hier.json
	python3 upf/check_upf.py --upf upf/mcr_top.upf --netlist $< | tee $(FS_DIR)/upf.report

# The last bit of cfg_rdata left without its clamp
fourstate-upf-case: $(FS_DIR)/mcr_top_hier.json
	@if python3 upf/check_upf.py --upf tests/cases/fourstate_upf_unclamped.upf --netlist $< \
	    > $(FS_DIR)/upf_case.report 2>&1; then \
	  cat $(FS_DIR)/upf_case.report; echo "check_upf.py passed tests/cases/fourstate_upf_unclamped.upf"; exit 1; fi
	@grep -q '^  FAIL u_slice3/cfg_rdata\[31\] has no isolation cell' $(FS_DIR)/upf_case.report || \
	  { cat $(FS_DIR)/upf_case.report; \
	    echo "check_upf.py failed tests/cases/fourstate_upf_unclamped.upf for another reason"; exit 1; }
	@echo "check_upf.py rejects tests/cases/fourstate_upf_unclamped.upf as expected"
