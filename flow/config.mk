# ------------------------------------------------------------------------------
# config.mk: ORFS synthesis settings for gldpc_decoder
# ------------------------------------------------------------------------------

export DESIGN_NAME        = gldpc_decoder
export PLATFORM           = asap7

# Sources
# The project Makefile passes PROJECT_ROOT and RTL_FILES (design.json's "files").
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register names
# Sign-off's rtl check pairs registers with the RTL's by name. Map the unpacked
# arrays to word registers as soon as they are read, and keep the RTL's state
# codes: synth's memory passes would otherwise merge each array's words into
# one wide word, and its FSM pass would recode four state registers.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/map_arrays.tcl

# Corner and cells
export CORNER             = WC
export ASAP7_USE_VT      ?= LVT RVT SLVT

# Mapping
# The stock full-adder map and the second ABC pass inside Yosys' synth both
# cost speed at this size: map adders through ABC alone. -nofsm: see above.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -nofsm
export ABC_AREA          ?= 0
export SYNTH_HIERARCHICAL = 0
# The lane register files (16 x 512 bits) are flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192

# SRAM views
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# Corners for the later ORFS stages
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
