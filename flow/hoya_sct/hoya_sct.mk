# ============================================================================
# hoya_sct.mk: top build rules, tile views to placement
# ============================================================================

HOYA_SCT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HOYA_SCT_ROOT    := $(abspath $(HOYA_SCT_DIR)/../..)
HOYA_SCT_BUILD   ?= $(HOYA_SCT_ROOT)/build/hoya_sct
HOYA_SCT_CPUS    ?= 0-7
HOYA_SCT_THREADS ?= 8
HOYA_SCT_ORFS     = $(HOYA_SCT_BUILD)/orfs/results/asap7/hoya_sct/base
HOYA_SCT_SDC      = $(HOYA_SCT_ROOT)/constraints/hoya_sct.func.sdc \
                    $(HOYA_SCT_ROOT)/constraints/hoya_sct.shift.sdc

VIEWS_DIR ?= $(HOYA_SCT_ROOT)/build/views
TILE_ODB  ?= $(HOYA_SCT_ROOT)/build/sct_tile/6_final.odb
TILE_SPEF ?= $(HOYA_SCT_ROOT)/build/sct_tile/6_final.spef
TILE_SDC   = $(HOYA_SCT_ROOT)/constraints/sct_tile.func.sdc
TILE_VIEWS = $(VIEWS_DIR)/sct_tile.lef $(VIEWS_DIR)/sct_tile_SS.lib $(VIEWS_DIR)/sct_tile_TT.lib \
             $(VIEWS_DIR)/sct_tile_FF.lib

HOYA_SCT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: views hoya_sct-synth hoya_sct-floorplan hoya_sct-place hoya_sct-image \
        hoya_sct-congestion hoya_sct-early

# ============================================================================
# Tile views
# ============================================================================
# One openroad session per corner, from the routed tile and its extracted
# parasitics. The SS session also writes the LEF.

views: $(TILE_VIEWS)

$(VIEWS_DIR)/sct_tile.lef: $(VIEWS_DIR)/sct_tile_SS.lib

$(VIEWS_DIR)/sct_tile_%.lib: $(TILE_ODB) $(TILE_SPEF) $(TILE_SDC) \
                             $(HOYA_SCT_ROOT)/flow/views/sct_tile_views.tcl
	mkdir -p $(VIEWS_DIR)
	cd $(HOYA_SCT_ROOT) && \
	  TILE_ODB=$(TILE_ODB) TILE_SPEF=$(TILE_SPEF) TILE_SDC=$(TILE_SDC) VIEW_CORNER=$* VIEW_DIR=$(VIEWS_DIR) \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -threads $(HOYA_SCT_THREADS) \
	  -log $(VIEWS_DIR)/sct_tile_$*.log -exit $(HOYA_SCT_ROOT)/flow/views/sct_tile_views.tcl

# ============================================================================
# Synthesis
# ============================================================================

hoya_sct-synth: $(HOYA_SCT_ORFS)/1_synth.odb

$(HOYA_SCT_ORFS)/1_synth.odb: $(TILE_VIEWS) $(HOYA_SCT_SDC) $(HOYA_SCT_DIR)/config.mk \
                              $(wildcard $(HOYA_SCT_ROOT)/rtl/*.sv)
	taskset -c $(HOYA_SCT_CPUS) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(HOYA_SCT_DIR)/config.mk \
	  WORK_HOME=$(HOYA_SCT_BUILD)/orfs \
	  DONT_USE_CELLS="$(HOYA_SCT_DONT_USE)" \
	  NUM_CORES=$(HOYA_SCT_THREADS) synth
	cp $(HOYA_SCT_ORFS)/1_2_yosys.v $(HOYA_SCT_BUILD)/1_synth.v

# ============================================================================
# Floorplan and placement
# ============================================================================
# Every stage reads the previous database and writes its own.

define hoya_sct_stage
$(HOYA_SCT_BUILD)/$(1).odb: $(2) $(HOYA_SCT_DIR)/$(3).tcl $(HOYA_SCT_DIR)/load.tcl $(HOYA_SCT_SDC)
	mkdir -p $(HOYA_SCT_BUILD)/logs $(HOYA_SCT_BUILD)/reports
	cd $(HOYA_SCT_ROOT) && \
	  HOYA_SCT_INPUT=$(2) HOYA_SCT_OUTPUT=$$@ HOYA_SCT_BUILD=$(HOYA_SCT_BUILD) VIEWS_DIR=$(VIEWS_DIR) \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -threads $(HOYA_SCT_THREADS) \
	  -log $(HOYA_SCT_BUILD)/logs/$(1).log -exit $(HOYA_SCT_DIR)/$(3).tcl
endef

$(eval $(call hoya_sct_stage,2_1_floorplan,$(HOYA_SCT_ORFS)/1_synth.odb,floorplan))
$(eval $(call hoya_sct_stage,2_2_pdn,$(HOYA_SCT_BUILD)/2_1_floorplan.odb,pdn))
$(eval $(call hoya_sct_stage,3_1_scan,$(HOYA_SCT_BUILD)/2_2_pdn.odb,scan))
$(eval $(call hoya_sct_stage,3_2_global_place,$(HOYA_SCT_BUILD)/3_1_scan.odb,global_place))
$(eval $(call hoya_sct_stage,3_3_resize,$(HOYA_SCT_BUILD)/3_2_global_place.odb,resize))
$(eval $(call hoya_sct_stage,3_4_detail_place,$(HOYA_SCT_BUILD)/3_3_resize.odb,detail_place))

hoya_sct-floorplan: $(HOYA_SCT_BUILD)/2_2_pdn.odb

hoya_sct-place: $(HOYA_SCT_BUILD)/3_4_detail_place.odb

# The GUI renders offscreen, so the picture needs no display
hoya_sct-image: $(HOYA_SCT_BUILD)/hoya_sct_placed.png

$(HOYA_SCT_BUILD)/hoya_sct_placed.png: $(HOYA_SCT_BUILD)/3_4_detail_place.odb $(HOYA_SCT_DIR)/image.tcl
	HOYA_SCT_INPUT=$< HOYA_SCT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -gui -exit $(HOYA_SCT_DIR)/image.tcl

# Global route for judgment only; its database is not kept
hoya_sct-congestion: $(HOYA_SCT_BUILD)/3_4_detail_place.odb
	cd $(HOYA_SCT_ROOT) && \
	  HOYA_SCT_INPUT=$< HOYA_SCT_BUILD=$(HOYA_SCT_BUILD) VIEWS_DIR=$(VIEWS_DIR) \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -threads $(HOYA_SCT_THREADS) \
	  -log $(HOYA_SCT_BUILD)/logs/congestion.log -exit $(HOYA_SCT_DIR)/congestion.tcl

# ============================================================================
# Early sign-off
# ============================================================================

hoya_sct-early: $(HOYA_SCT_BUILD)/3_4_detail_place.odb
	cd $(HOYA_SCT_ROOT) && signoff run signoff/hoya_sct.toml --early $<
