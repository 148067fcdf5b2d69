# ============================================================================
# config.mk: ORFS synthesis settings of the top
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = hoya_sct
export DESIGN_NICKNAME = hoya_sct

HOYA_SCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_DIR     ?= $(HOYA_SCT_ROOT)/build/views
HOYA_SCT_RAMS  = fakeram7_256x256 fakeram7_256x32

# ============================================================================
# Sources
# ============================================================================
# The tile is a black box known from its Liberty view, as the SRAMs are, so
# its RTL stays out.

HOYA_SCT_RTL ?= $(filter-out $(HOYA_SCT_ROOT)/rtl/sct_tile%,$(wildcard $(HOYA_SCT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(HOYA_SCT_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(HOYA_SCT_ROOT)/constraints/hoya_sct.func.sdc

# ============================================================================
# Macros
# ============================================================================

export ADDITIONAL_LEFS = $(VIEWS_DIR)/sct_tile.lef \
                         $(foreach ram,$(HOYA_SCT_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sct_tile_SS.lib \
                         $(foreach ram,$(HOYA_SCT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# ============================================================================
# Synthesis
# ============================================================================
# The tile's settings: LVT first, so flops, ties and clock buffers are LVT,
# adders mapped by ABC rather than by the platform's full-adder cells.
# DONT_USE_CELLS is given on make's command line with DFFHQx4 added, since
# the platform overwrites it here.

export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS    = 1
