# ============================================================================
# config.mk: tile synthesis settings for the ORFS flow
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM     = asap7
export DESIGN_NAME  = sct_tile
export SDC_FILE     = $(PROJECT_ROOT)/constraints/sct_tile.func.sdc

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         sct_pkg.sv \
                         sct_clock_gate.sv \
                         sct_check_enable.sv \
                         sct_tile_weight_bank.sv \
                         sct_tile_booth.sv \
                         sct_tile_dot.sv \
                         sct_tile_accumulate.sv \
                         sct_tile_drain.sv \
                         sct_tile.sv)

export WORK_HOME   ?= $(PROJECT_ROOT)/build/sct_tile/orfs
export FLOW_VARIANT = base
export NUM_CORES    = 8

# ============================================================================
# Synthesis
# ============================================================================

# Timing views at the slow corner, because the platform's default is the
# fast one.
export CORNER = WC

# LVT is named first, so flip-flops, ties and clock buffers come from it.
export ASAP7_USE_VT = LVT SLVT

# read_slang is built into this Yosys
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS        = -v 3

# Adders are mapped by ABC, not by the platform's full-adder cells. With the
# stock map and Yosys's own ABC pass the accumulate stage missed by 370 ps
# after placement.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 0
export SYNTH_REPEATABLE_BUILD  = 1

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Cell list
# ============================================================================

# The platform assigns DONT_USE_CELLS after this file is read, so only a
# value given on make's command line survives. The tile needs DFFHQx4 left
# out, because it has no scan twin.
ifneq ($(origin DONT_USE_CELLS),command line)
  $(error DONT_USE_CELLS must be given on make's command line, with DFFHQx4_ASAP7_75t_* in it)
endif
