# ============================================================================
# config.mk: ORFS synthesis settings of the slice
# ============================================================================

# flow/slice.mk passes SLICE_RTL, SLICE_SDC and DONT_USE_CELLS on make's command line.
export DESIGN_NAME     = mcr_slice
export DESIGN_NICKNAME = mcr_slice
export PLATFORM        = asap7

export VERILOG_FILES      = $(SLICE_RTL)
export SDC_FILE           = $(SLICE_SDC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis maps at the slow corner (the platform's default is the fast one).
export CORNER = WC

# Settings from the asap7 notes at 20,000 cells: no adder map, no Yosys-internal
# ABC, three Vts. The first Vt named gives the flops and the clock buffers.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ASAP7_USE_VT   = LVT RVT SLVT

# Queue arrays kept as per-card flops
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_memories.tcl

# Macros: 8 x fakeram_256x128 (cell buffer) and 1 x fakeram7_256x32 (residue header).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
