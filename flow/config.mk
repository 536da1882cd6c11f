# ----------------------------------------------------------------------------
# config.mk    ORFS synthesis settings of the grw block
# ----------------------------------------------------------------------------

# flow/flow.mk passes GRW_ROOT (the checkout) and LANES
export DESIGN_NAME     = grw
export DESIGN_NICKNAME = grw
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is design.json's, so the flow and sign-off read the same RTL
GRW_RTL_FILES        ?= $(shell jq -r '.files[]' $(GRW_ROOT)/design.json)
export VERILOG_FILES  = $(addprefix $(GRW_ROOT)/,$(GRW_RTL_FILES))
export SDC_FILE       = $(GRW_ROOT)/constraints/func.sdc

export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Run-time Liberty copies without the kit's clock energy (flow/macro_views.tcl)
GRW_VIEWS              ?= $(GRW_ROOT)/build/grw/views
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(GRW_VIEWS)/fakeram_256x64.lib \
                          $(GRW_VIEWS)/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map against the slow corner, the one the clock is set at
export CORNER = WC

# LVT first, so flops and clock buffers are LVT. SLVT is left to the paths
# that need it; the specification allows 35% of instances, and
# scripts/check_floorplan.tcl counts them.
export ASAP7_USE_VT = LVT RVT SLVT

# The kit's FAx1/HAxp5 adder map is slow at SS; ABC's own adders are faster
export ADDER_MAP_FILE =

# Skip Yosys's generic ABC pass; the final ABC run maps for delay
export SYNTH_ARGS = -noabc
export ABC_AREA   = 0

# 853 ps, the core clock, for ABC's delay target
export ABC_CLOCK_PERIOD_IN_PS = 853

# Keep every module, so cells keep their unit's name for the fences, the
# scan stitching and the per-module report
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register arrays word by word and state encodings as written, so that the
# registers keep their RTL names (flow/synth_canonicalize.tcl)
export SYNTH_CANONICALIZE_TCL = $(GRW_ROOT)/flow/synth_canonicalize.tcl
