# ============================================================================
# handoff_checks.mk: UPF and four-state runs on the gate netlists
# ============================================================================

GATE_DIR           ?= build/handoff_s6
GATE_TOP_NETLIST   ?= build/mcr_top/final.v
GATE_SLICE_NETLIST ?= build/mcr_slice/final.v
GATE_LIBERTY       := $(PLATFORM_DIR)/lib/NLDM

.PHONY: upf-check-netlist upf-check-netlist-case

# ----------------------------------------------------------------------------
# UPF on the netlists
# ----------------------------------------------------------------------------

upf-check-netlist:
	@mkdir -p $(GATE_DIR)
	python3 upf/check_upf.py --upf upf/mcr_top.upf --top-netlist $(GATE_TOP_NETLIST) \
	  --slice-netlist $(GATE_SLICE_NETLIST) --liberty $(GATE_LIBERTY) | tee $(GATE_DIR)/upf_netlist.report

# One clamp of slice 3 in a copy of the top netlist, its enable tied to 1 in
# one run and left open in the other
GATE_CASE_CLAMP := u_clamp_north3.g_bit\[100\].u_cell

#   $(call upf_netlist_case,NAME,B_CONNECTION,EXPECTED_LINE)
define upf_netlist_case
	@mkdir -p $(GATE_DIR)/cases
	sed -E '/\\$(GATE_CASE_CLAMP) /,/;/ s/\.B\([^)]*\)/.B('"$(2)"')/' $(GATE_TOP_NETLIST) > $(GATE_DIR)/cases/$(1).v
	@test "$$(grep -A2 '\\$(GATE_CASE_CLAMP) ' $(GATE_DIR)/cases/$(1).v | grep -cF ".B($(2))")" = 1 || \
	  { echo "$(GATE_DIR)/cases/$(1).v: the enable of $(GATE_CASE_CLAMP) was not changed"; exit 1; }
	@if python3 upf/check_upf.py --upf upf/mcr_top.upf --top-netlist $(GATE_DIR)/cases/$(1).v \
	    --slice-netlist $(GATE_SLICE_NETLIST) --liberty $(GATE_LIBERTY) > $(GATE_DIR)/cases/$(1).report 2>&1; then \
	  cat $(GATE_DIR)/cases/$(1).report; echo "check_upf.py passed $(GATE_DIR)/cases/$(1).v"; exit 1; fi
	@grep -q '$(3)' $(GATE_DIR)/cases/$(1).report || \
	  { cat $(GATE_DIR)/cases/$(1).report; echo "check_upf.py failed $(GATE_DIR)/cases/$(1).v for another reason"; exit 1; }
	@grep FAIL $(GATE_DIR)/cases/$(1).report
	@echo "check_upf.py rejects $(GATE_DIR)/cases/$(1).v as expected"
endef

upf-check-netlist-case:
	$(call upf_netlist_case,clamp_tied,1'b1,^  FAIL $(GATE_CASE_CLAMP): enable pin B is tied to 1$$)
	$(call upf_netlist_case,clamp_open,,^  FAIL $(GATE_CASE_CLAMP): enable pin B is left open$$)

# ----------------------------------------------------------------------------
# Four-state runs: models and netlists
# ----------------------------------------------------------------------------

GATE_FS          := $(GATE_DIR)/fourstate
GATE_RTL         := $(GATE_FS)/rtl
GATE_NET         := $(GATE_FS)/netlist
GATE_CELLS       := $(GATE_FS)/cells
GATE_MACROS      := $(GATE_FS)/models/fakeram_256x128.v $(GATE_FS)/models/fakeram_256x64.v \
                    $(GATE_FS)/models/fakeram7_256x32.v
GATE_MODEL       := $(GATE_FS)/model/mcr_fourstate_model
GATE_TIMEOUT     ?= 1500
GATE_RTL_TIMEOUT := 300

.PHONY: fourstate-cards16-switch fourstate-cards16-switch-case
.PHONY: fourstate-cards16-netlist fourstate-cards16-netlist-case

# The kit's macro models, corrected as in fourstate.mk
$(GATE_FS)/models/%.v: $(FS_KIT)/%.v
	@mkdir -p $(@D)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^\s*specify/,/^\s*endspecify/d' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "$@: the write of $< was not corrected"; exit 1; }
	@! grep -q 'specify' $@ || { echo "$@: a specify block is left"; exit 1; }

# Reference model replay, built as in fourstate.mk
$(GATE_MODEL): $(FS_MODEL_SOURCES)
	$(FS_MODEL_BUILD)

# The kit's RVT cell models, renamed for LVT and SLVT, without their timing
# sections and delayed nets, which Icarus leaves undriven. Flop outputs
# change 50 ps after the clock edge, as in scanshift.mk, because the clock
# tree is zero-delay here.
# The scan flop keeps its state in a variable instead of the kit's UDP, so
# that the bench can power it up at a random known value. Gate-level X
# pessimism otherwise holds some reset flops at X for good (a pointer bit
# whose next state reads its own X, u_queue.read_pointer[2][2]). A change of
# the notifier still sets the state to X.
$(GATE_CELLS)/done:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	    sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" \
	           -e '/^\s*\/\/ Timing$$/,/^\s*endspecify/d' -e 's/delayed_//g' \
	           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.05) (\2, \3);/' \
	           -e 's/^(\s*)altos_dff \(int_fwire_IQN, notifier, CLK, int_fwire_d, xcr_0\);/\1reg state;\n\1always @(posedge CLK) state <= int_fwire_d;\n\1always @(notifier) state = 1'"'"'bx;\n\1assign int_fwire_IQN = state;/' \
	      $$model > $(@D)/$${vt}_$$(basename $$model); \
	  done; \
	done
	@grep -A30 '^module SDFHx1_ASAP7_75t_L' $(@D)/L_asap7sc7p5t_SEQ_RVT_TT_220101.v | grep -q 'always @(notifier) state' || \
	  { echo "$(@D): the scan flop model was not changed"; exit 1; }
	touch $@

# Netlists without fill and tap cells, which are empty modules. The stamps
# hold the path as well as the content, so a netlist named on the command
# line replaces an older copy even when its file is older.
$(GATE_NET)/mcr_top.stamp: FORCE
	$(call content_stamp,$@,$(GATE_TOP_NETLIST),$(GATE_TOP_NETLIST))

$(GATE_NET)/mcr_slice.stamp: FORCE
	$(call content_stamp,$@,$(GATE_SLICE_NETLIST),$(GATE_SLICE_NETLIST))

$(GATE_NET)/mcr_top.v: $(GATE_NET)/mcr_top.stamp
	grep -vE '^ (FILLER|FILLERxp5|TAPCELL|DECAP)\w* \w+ \(\);$$' $(GATE_TOP_NETLIST) > $@

$(GATE_NET)/mcr_slice.v: $(GATE_NET)/mcr_slice.stamp
	grep -vE '^ (FILLER|FILLERxp5|TAPCELL|DECAP)\w* \w+ \(\);$$' $(GATE_SLICE_NETLIST) > $@

# RTL side: the AHB slave as its Yosys netlist and the elaborated RTL, as in
# fourstate.mk, built here
$(GATE_RTL)/mcr_ahb_slave_netlist.v: $(FS_AHB_RTL) $(FS_TB)/mcr_fourstate_cells.v
	@mkdir -p $(GATE_RTL)/logs
	yosys -q -l $(GATE_RTL)/logs/ahb_netlist.log \
	  -p "read_verilog -lib $(FS_TB)/mcr_fourstate_cells.v" \
	  -p "read_slang $(FS_AHB_RTL) --top mcr_ahb_slave" \
	  -p "proc; opt_clean; write_verilog -noattr -selected $@"

$(GATE_RTL)/mcr_top_hier.json: $(FS_RTL) $(FS_TB)/mcr_fourstate_cells.v $(GATE_MACROS)
	@mkdir -p $(GATE_RTL)/logs
	yosys -q -l $(GATE_RTL)/logs/hier.log \
	  -p "read_verilog -lib $(FS_TB)/mcr_fourstate_cells.v $(GATE_MACROS)" \
	  -p "read_slang $(FS_RTL) --top mcr_top --keep-hierarchy" \
	  -p "proc; opt_expr; opt_clean; opt_dff -nodffe; opt_clean; write_json $@"

$(GATE_RTL)/registers.json: $(GATE_RTL)/mcr_top_hier.json $(FS_TB)/registers.py
	python3 $(FS_TB)/registers.py $< $@ $(GATE_RTL)/memory_probes.vh

$(GATE_RTL)/switched_state.vh: $(GATE_RTL)/registers.json $(FS_TB)/probes.py
	python3 $(FS_TB)/probes.py rtl --registers $< --hierarchy $(GATE_RTL)/mcr_top_hier.json --probes $@

$(GATE_NET)/netlist_probes.vh: $(GATE_NET)/mcr_top.v $(GATE_NET)/mcr_slice.v $(GATE_RTL)/registers.json $(FS_TB)/probes.py
	python3 $(FS_TB)/probes.py netlist --top $(GATE_NET)/mcr_top.v --slice $(GATE_NET)/mcr_slice.v \
	  --registers $(GATE_RTL)/registers.json --json $(GATE_NET)/registers.json --probes $@

# ----------------------------------------------------------------------------
# Four-state runs: benches
# ----------------------------------------------------------------------------

GATE_RTL_SOURCES := $(filter-out rtl/top/mcr_ahb_slave.sv,$(FS_RTL)) $(GATE_RTL)/mcr_ahb_slave_netlist.v \
                    $(GATE_MACROS) $(FS_TB)/mcr_fourstate_cells.v $(FS_TB)/mcr_fourstate_tb.sv

$(GATE_RTL)/fourstate.vvp: $(GATE_RTL_SOURCES) $(GATE_RTL)/registers.json $(GATE_RTL)/switched_state.vh
	iverilog -g2012 -DFOURSTATE_SWITCHED_STATE -o $@ -s mcr_fourstate_tb -I $(GATE_RTL) $(GATE_RTL_SOURCES) \
	  2>&1 | tee $(GATE_RTL)/logs/compile.log

# The kit's cells stand in for mcr_fourstate_cells.v here
GATE_NET_SOURCES := $(GATE_NET)/mcr_top.v $(GATE_NET)/mcr_slice.v $(GATE_MACROS) $(FS_TB)/mcr_fourstate_tb.sv

$(GATE_NET)/fourstate.vvp: $(GATE_NET_SOURCES) $(GATE_NET)/netlist_probes.vh $(GATE_CELLS)/done
	@mkdir -p $(GATE_NET)/logs
	@/usr/bin/time -f "compile %e s, %M kB" -o $(GATE_NET)/logs/compile_time.txt \
	   iverilog -g2012 -DFOURSTATE_NETLIST -o $@ -s mcr_fourstate_tb -I $(GATE_NET) $(GATE_NET_SOURCES) \
	   $(GATE_CELLS)/*.v > $(GATE_NET)/logs/compile.log 2>&1 || { tail -20 $(GATE_NET)/logs/compile.log; exit 1; }
	@cat $(GATE_NET)/logs/compile_time.txt

# Runs the bench under /usr/bin/time, judges its VCD and replays its copies
# through the reference model. Both must pass.
#   $(call gate_run,DIR,NAME,PLUSARGS,TIMEOUT,REGISTERS,SCOPES)
gate_run = mkdir -p $(1)/logs && start=$$(date +%s) && \
  { /usr/bin/time -f "simulation %e s, %M kB" -o $(1)/logs/$(2)_time.txt \
      timeout $(4) vvp -n $(1)/fourstate.vvp +run=cards16_switch $(3) +vcd=$(1)/$(2).vcd +trace=$(1)/$(2).trace \
      > $(1)/logs/$(2).log 2>&1 || echo "vvp ended with status $$?" >> $(1)/logs/$(2).log; } && \
  { python3 $(FS_TB)/check_vcd.py --run cards16_switch --vcd $(1)/$(2).vcd --registers $(5) $(6) \
      --log $(1)/logs/$(2).log --started $$start > $(1)/$(2).report; judged=$$?; \
    $(call model_replay,$(GATE_MODEL),cards16_switch,$(1)/$(2).trace,$(1)/$(2).report) && test $$judged = 0; }

#   $(call gate_case,DIR,NAME,PLUSARGS,TIMEOUT,REGISTERS,SCOPES,EXPECTED_LINE)
define gate_case
	@if $(call gate_run,$(1),$(2),$(3),$(4),$(5),$(6)); then \
	  cat $(1)/$(2).report; echo "check_vcd.py passed the $(2) case"; exit 1; fi
	@grep -q '$(7)' $(1)/$(2).report || \
	  { cat $(1)/$(2).report; echo "check_vcd.py failed the $(2) case for another reason"; exit 1; }
	@grep -m5 FAIL $(1)/$(2).report
	@echo "check_vcd.py rejects the $(2) case as expected"
endef

GATE_NET_SCOPES := --flop-scope mcr_fourstate_tb.flop --port-scope mcr_fourstate_tb

# The open-clamp run's trace, whose copies all match the model, with beat 1
# of its first copy on ftx1 changed (tests/cases/fourstate_wrong_copy.sed)
GATE_WRONG_COPY      := tests/cases/fourstate_wrong_copy.sed
GATE_WRONG_COPY_LINE := ^  FAIL line [0-9]*: cycle [0-9]*: card \([89]\|1[0-5]\) cell [0-9]*: beat 1 data differs$$

#   $(call gate_model_case,DIR)
define gate_model_case
	@grep -q '^MODEL PASS cards16_switch:' $(1)/open_clamp.model || \
	  { cat $(1)/open_clamp.model; echo "$(1)/open_clamp.trace does not pass the model, so the case cannot run"; exit 1; }
	sed -E -f $(GATE_WRONG_COPY) $(1)/open_clamp.trace > $(1)/wrong_copy.trace
	@test "$$(diff $(1)/open_clamp.trace $(1)/wrong_copy.trace | grep -c '^> copy ')" = 1 || \
	  { echo "$(1)/wrong_copy.trace: not exactly one copy was changed"; exit 1; }
	@if $(GATE_MODEL) +verilator+quiet +run=cards16_switch +trace=$(1)/wrong_copy.trace > $(1)/wrong_copy.model 2>&1; \
	   grep -q '^MODEL PASS' $(1)/wrong_copy.model; then \
	  cat $(1)/wrong_copy.model; echo "the model passed $(1)/wrong_copy.trace"; exit 1; fi
	@grep -q '$(GATE_WRONG_COPY_LINE)' $(1)/wrong_copy.model && grep -q '^MODEL FAIL cards16_switch: 1 findings$$' $(1)/wrong_copy.model || \
	  { cat $(1)/wrong_copy.model; echo "the model failed $(1)/wrong_copy.trace for another reason"; exit 1; }
	@grep FAIL $(1)/wrong_copy.model
	@echo "the model rejects $(1)/wrong_copy.trace as expected"
endef

# ----------------------------------------------------------------------------
# Four-state runs: RTL and netlists
# ----------------------------------------------------------------------------

fourstate-cards16-switch: $(GATE_RTL)/fourstate.vvp $(GATE_MODEL)
	@echo "== fourstate cards16_switch on the RTL: vvp +run=cards16_switch"
	@$(call gate_run,$(GATE_RTL),cards16_switch,,$(GATE_RTL_TIMEOUT),$(GATE_RTL)/registers.json,); \
	 status=$$?; cat $(GATE_RTL)/cards16_switch.report; cat $(GATE_RTL)/logs/cards16_switch_time.txt; exit $$status

GATE_CASE_LINE := ^  FAIL X in reset flop u_bc_east.adm_buffer_ok\[

fourstate-cards16-switch-case: $(GATE_RTL)/fourstate.vvp $(GATE_MODEL)
	$(call gate_case,$(GATE_RTL),open_clamp,+fault=open_clamp,$(GATE_RTL_TIMEOUT),$(GATE_RTL)/registers.json,,$(GATE_CASE_LINE))
	$(call gate_model_case,$(GATE_RTL))

fourstate-cards16-netlist: $(GATE_NET)/fourstate.vvp $(GATE_MODEL)
	@echo "== fourstate cards16_switch on $(GATE_TOP_NETLIST) and $(GATE_SLICE_NETLIST)"
	@$(call gate_run,$(GATE_NET),cards16_switch,,$(GATE_TIMEOUT),$(GATE_NET)/registers.json,$(GATE_NET_SCOPES)); \
	 status=$$?; cat $(GATE_NET)/cards16_switch.report; cat $(GATE_NET)/logs/cards16_switch_time.txt; exit $$status

fourstate-cards16-netlist-case: $(GATE_NET)/fourstate.vvp $(GATE_MODEL)
	$(call gate_case,$(GATE_NET),open_clamp,+fault=open_clamp,$(GATE_TIMEOUT),$(GATE_NET)/registers.json,$(GATE_NET_SCOPES),$(GATE_CASE_LINE))
	$(call gate_model_case,$(GATE_NET))
