# ============================================================================
# slice.mk: slice flow stages and targets
# ============================================================================

# Each stage is an OpenROAD script that reads the previous stage's database and
# writes its own, build/mcr_slice/<n>_<stage>.odb. A stage reruns when the content
# of its inputs changes (sha256 stamps in build/mcr_slice/stamps, see common.mk).

SLICE_DIR ?= build/mcr_slice
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
# The real SDC once it exists, a scratch one (1000 ps clock, 300 ps port delays) until then.
SLICE_SDC ?= $(firstword $(wildcard constraints/mcr_slice.sdc) $(SLICE_DIR)/scratch.sdc)

SLICE_SCRIPTS  := flow/slice
SLICE_STAMPS   := $(SLICE_DIR)/stamps
SLICE_RUNTIMES := $(SLICE_DIR)/reports/runtimes.txt
export SLICE_DIR SLICE_SDC

# ---- 1. Synthesis with ORFS -------------------------------------------------
# DONT_USE_CELLS goes on make's command line, since the platform overwrites it:
# the platform's list, plus the flops without a scan twin (DFFHQx4, DFFLQx4).
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS_SLICE_DIR := $(SLICE_DIR)/orfs
ORFS_SLICE_RESULTS := $(ORFS_SLICE_DIR)/results/asap7/mcr_slice/base
ORFS_SLICE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(abspath $(ORFS_SLICE_DIR)) \
	NUM_CORES=$(NUM_CORES) SLICE_RTL="$(abspath $(SLICE_RTL))" SLICE_SDC=$(abspath $(SLICE_SDC)) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

$(SLICE_DIR)/scratch.sdc:
	@mkdir -p $(dir $@)
	printf '%s\n' \
	  '# Scratch SDC until constraints/mcr_slice.sdc exists (units ps, fF).' \
	  'create_clock -name clk -period 1000 [get_ports clk]' \
	  'set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_output_delay 300 -clock clk [all_outputs]' \
	  'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_load 10 [all_outputs]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# The SDC must exist for ORFS but does not steer the mapping (ABC's clock period is
# set in config.mk), so its content is not hashed here: it is in every later stage's.
$(SLICE_STAMPS)/1_synth.sha256: $(SLICE_SDC) FORCE
	$(call content_stamp,$@,$(SLICE_RTL) flow/slice/config.mk $(SLICE_SCRIPTS)/synth_memories.tcl $(SLICE_SCRIPTS)/synth_report.tcl,$(SLICE_DONT_USE))

$(SLICE_DIR)/1_synth.odb: $(SLICE_STAMPS)/1_synth.sha256
	$(ORFS_SLICE) clean_synth
	$(call run_logged,$(SLICE_DIR)/logs/1_synth.log,$(SLICE_RUNTIMES),$(ORFS_SLICE) synth)
	cp $(ORFS_SLICE_RESULTS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v
	cp $(ORFS_SLICE_RESULTS)/1_synth.odb $@
	$(OPENROAD) $(SLICE_SCRIPTS)/synth_report.tcl 2>&1 | tee $(SLICE_DIR)/logs/1_synth_report.log

# ---- 2 to 8: own OpenROAD stages --------------------------------------------
# Every stage also reads setup.tcl (libraries, SDC, wire RC), plan.tcl (the slice's
# floorplan numbers) and the SDC.
SLICE_COMMON := $(SLICE_SCRIPTS)/setup.tcl $(SLICE_SCRIPTS)/plan.tcl $(SLICE_SDC)

$(SLICE_STAMPS)/2_floorplan.sha256: $(SLICE_DIR)/1_synth.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_COMMON))
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_STAMPS)/2_floorplan.sha256
	$(call run_logged,$(SLICE_DIR)/logs/2_floorplan.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/floorplan.tcl)

$(SLICE_STAMPS)/3_pins.sha256: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/pins.tcl $(SLICE_COMMON))
$(SLICE_DIR)/3_pins.odb: $(SLICE_STAMPS)/3_pins.sha256
	$(call run_logged,$(SLICE_DIR)/logs/3_pins.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/pins.tcl)

$(SLICE_STAMPS)/4_macros.sha256: $(SLICE_DIR)/3_pins.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/macros.tcl $(SLICE_COMMON))
$(SLICE_DIR)/4_macros.odb: $(SLICE_STAMPS)/4_macros.sha256
	$(call run_logged,$(SLICE_DIR)/logs/4_macros.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/macros.tcl)

$(SLICE_STAMPS)/5_taps.sha256: $(SLICE_DIR)/4_macros.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/taps.tcl $(SLICE_COMMON))
$(SLICE_DIR)/5_taps.odb: $(SLICE_STAMPS)/5_taps.sha256
	$(call run_logged,$(SLICE_DIR)/logs/5_taps.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/taps.tcl)

$(SLICE_STAMPS)/6_pdn.sha256: $(SLICE_DIR)/5_taps.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/pdn.tcl $(SLICE_COMMON))
$(SLICE_DIR)/6_pdn.odb: $(SLICE_STAMPS)/6_pdn.sha256
	$(call run_logged,$(SLICE_DIR)/logs/6_pdn.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/pdn.tcl)

$(SLICE_STAMPS)/7_scan.sha256: $(SLICE_DIR)/6_pdn.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/scan.tcl $(SLICE_COMMON))
$(SLICE_DIR)/7_scan.odb: $(SLICE_STAMPS)/7_scan.sha256
	$(call run_logged,$(SLICE_DIR)/logs/7_scan.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/scan.tcl)

$(SLICE_STAMPS)/8_place.sha256: $(SLICE_DIR)/7_scan.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/place.tcl $(SLICE_SCRIPTS)/scan_stitch.tcl $(SLICE_SCRIPTS)/picture.py $(SLICE_COMMON))
$(SLICE_DIR)/8_place.odb: $(SLICE_STAMPS)/8_place.sha256
	$(call run_logged,$(SLICE_DIR)/logs/8_place.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/place.tcl)

# ---- 9 to 11: clock tree and routing, both corners ---------------------------
SLICE_LATE := $(SLICE_SCRIPTS)/corners.tcl $(SLICE_SDC)

$(SLICE_STAMPS)/9_cts.sha256: $(SLICE_DIR)/8_place.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/cts.tcl $(SLICE_LATE))
$(SLICE_DIR)/9_cts.odb: $(SLICE_STAMPS)/9_cts.sha256
	$(call run_logged,$(SLICE_DIR)/logs/9_cts.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/cts.tcl)

$(SLICE_STAMPS)/10_groute.sha256: $(SLICE_DIR)/9_cts.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/groute.tcl $(SLICE_LATE))
$(SLICE_DIR)/10_groute.odb: $(SLICE_STAMPS)/10_groute.sha256
	$(call run_logged,$(SLICE_DIR)/logs/10_groute.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/groute.tcl)

$(SLICE_STAMPS)/11_route.sha256: $(SLICE_DIR)/10_groute.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/droute.tcl $(SLICE_LATE))
$(SLICE_DIR)/11_route.odb: $(SLICE_STAMPS)/11_route.sha256
	$(call run_logged,$(SLICE_DIR)/logs/11_route.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/droute.tcl)

# ---- 12: post-route ECO on its own extraction ----------------------------------
# extract.tcl runs in a session of its own, so that the database that eco.tcl
# writes holds no parasitics. One round: with the extraction read once, run R's
# first round reached -59.1 ps and a second round on its extraction lost
# 23.4 ps on its new routes (-82.5 ps, R43).
$(SLICE_STAMPS)/12_eco.sha256: $(SLICE_DIR)/11_route.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/eco.tcl flow/eco_lib.tcl $(SLICE_SCRIPTS)/extract.tcl $(SLICE_LATE))
$(SLICE_DIR)/12_eco.odb: $(SLICE_STAMPS)/12_eco.sha256
	$(call run_logged,$(SLICE_DIR)/logs/12_eco_extract.log,$(SLICE_RUNTIMES),env EXTRACT_DB=$(SLICE_DIR)/11_route.odb EXTRACT_SPEF=$(SLICE_DIR)/12_eco_before.spef $(OPENROAD) $(SLICE_SCRIPTS)/extract.tcl)
	$(call run_logged,$(SLICE_DIR)/logs/12_eco.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/eco.tcl)

# ---- 13: hand-off database, DEF, netlist and GDS -----------------------------------
$(SLICE_STAMPS)/final.sha256: $(SLICE_DIR)/12_eco.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SCRIPTS)/final.tcl)
$(SLICE_DIR)/final.odb: $(SLICE_STAMPS)/final.sha256
	$(call run_logged,$(SLICE_DIR)/logs/13_final.log,$(SLICE_RUNTIMES),$(OPENROAD) $(SLICE_SCRIPTS)/final.tcl)

SLICE_GDS_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb
	$(call stream_gds,$(SLICE_DIR),mcr_slice,$(SLICE_GDS_LEFS),)

# ---- Targets -----------------------------------------------------------------
.PHONY: slice slice-synth slice-floorplan slice-pins slice-macros slice-taps slice-pdn slice-scan slice-place slice-cts slice-groute slice-route slice-eco slice-final slice-gds slice-clean
slice: slice-place
slice-synth:     $(SLICE_DIR)/1_synth.odb
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pins:      $(SLICE_DIR)/3_pins.odb
slice-macros:    $(SLICE_DIR)/4_macros.odb
slice-taps:      $(SLICE_DIR)/5_taps.odb
slice-pdn:       $(SLICE_DIR)/6_pdn.odb
slice-scan:      $(SLICE_DIR)/7_scan.odb
slice-place:     $(SLICE_DIR)/8_place.odb
slice-cts:       $(SLICE_DIR)/9_cts.odb
slice-groute:    $(SLICE_DIR)/10_groute.odb
slice-route:     $(SLICE_DIR)/11_route.odb
slice-eco:       $(SLICE_DIR)/12_eco.odb
slice-final:     $(SLICE_DIR)/final.odb
slice-gds:       $(SLICE_DIR)/final.gds
slice-clean:
	rm -rf $(SLICE_DIR)/orfs $(SLICE_DIR)/stamps $(SLICE_DIR)/logs $(SLICE_DIR)/reports $(SLICE_DIR)/*.odb $(SLICE_DIR)/eco2 $(SLICE_DIR)/1_synth.v $(SLICE_DIR)/final.*
