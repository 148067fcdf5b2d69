# ============================================================================
# hoya_sct.mk: top build rules, tile views to GDS
# ============================================================================

HOYA_SCT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HOYA_SCT_ROOT    := $(abspath $(HOYA_SCT_DIR)/../..)
HOYA_SCT_BUILD   ?= $(HOYA_SCT_ROOT)/build/hoya_sct
HOYA_SCT_CPUS    ?= 0-11
HOYA_SCT_THREADS ?= 12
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

# A target depends on a stamp that holds the hashes of its inputs, without
# their paths, so that any checkout of the same files shares a build. The stamp
# is rewritten only when a hash changes, so a new date alone redoes nothing.
# $(1) stamp name, $(2) inputs
define hoya_sct_stamp
$(HOYA_SCT_BUILD)/stamps/$(1).sha: $(2) hoya_sct_force
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: hoya_sct_force

.PHONY: views hoya_sct-synth hoya_sct-floorplan hoya_sct-place hoya_sct-image \
        hoya_sct-congestion hoya_sct-early

# ============================================================================
# Tile views
# ============================================================================
# One openroad session per corner, from the routed tile and its extracted
# parasitics. The SS session also writes the LEF.

views: $(TILE_VIEWS)

$(VIEWS_DIR)/sct_tile.lef: $(VIEWS_DIR)/sct_tile_SS.lib

VIEW_INPUTS = $(TILE_ODB) $(TILE_SPEF) $(TILE_SDC) $(HOYA_SCT_ROOT)/flow/views/sct_tile_views.tcl

$(foreach corner,SS TT FF,$(eval $(call hoya_sct_stamp,views_$(corner),$(VIEW_INPUTS))))

$(VIEWS_DIR)/sct_tile_%.lib: $(HOYA_SCT_BUILD)/stamps/views_%.sha
	mkdir -p $(VIEWS_DIR)
	cd $(HOYA_SCT_ROOT) && \
	  TILE_ODB=$(TILE_ODB) TILE_SPEF=$(TILE_SPEF) TILE_SDC=$(TILE_SDC) VIEW_CORNER=$* VIEW_DIR=$(VIEWS_DIR) \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -threads $(HOYA_SCT_THREADS) \
	  -log $(VIEWS_DIR)/sct_tile_$*.log -exit $(HOYA_SCT_ROOT)/flow/views/sct_tile_views.tcl

# ============================================================================
# Synthesis
# ============================================================================

hoya_sct-synth: $(HOYA_SCT_ORFS)/1_synth.odb

$(eval $(call hoya_sct_stamp,1_synth,$(TILE_VIEWS) $(HOYA_SCT_SDC) $(HOYA_SCT_DIR)/config.mk \
  $(wildcard $(HOYA_SCT_ROOT)/rtl/*.sv)))

$(HOYA_SCT_ORFS)/1_synth.odb: $(HOYA_SCT_BUILD)/stamps/1_synth.sha
	taskset -c $(HOYA_SCT_CPUS) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(HOYA_SCT_DIR)/config.mk \
	  WORK_HOME=$(HOYA_SCT_BUILD)/orfs \
	  DONT_USE_CELLS="$(HOYA_SCT_DONT_USE)" \
	  NUM_CORES=$(HOYA_SCT_THREADS) synth
	cp $(HOYA_SCT_ORFS)/1_2_yosys.v $(HOYA_SCT_BUILD)/1_synth.v

# ============================================================================
# Floorplan and placement
# ============================================================================
# Every stage reads the previous database and writes its own. The fourth
# argument names further files that a stage sources.

define hoya_sct_stage
$(call hoya_sct_stamp,$(1),$(2) $(HOYA_SCT_DIR)/$(3).tcl $(HOYA_SCT_DIR)/load.tcl \
  $(HOYA_SCT_DIR)/corners.tcl $(HOYA_SCT_DIR)/routing_layers.tcl $(HOYA_SCT_SDC) $(4))
$(HOYA_SCT_BUILD)/$(1).odb: $(HOYA_SCT_BUILD)/stamps/$(1).sha
	mkdir -p $(HOYA_SCT_BUILD)/logs $(HOYA_SCT_BUILD)/reports
	cd $(HOYA_SCT_ROOT) && \
	  HOYA_SCT_INPUT=$(2) HOYA_SCT_OUTPUT=$$@ HOYA_SCT_BUILD=$(HOYA_SCT_BUILD) VIEWS_DIR=$(VIEWS_DIR) \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -threads $(HOYA_SCT_THREADS) \
	  -log $(HOYA_SCT_BUILD)/logs/$(1).log -exit $(HOYA_SCT_DIR)/$(3).tcl
endef

$(eval $(call hoya_sct_stage,2_1_floorplan,$(HOYA_SCT_ORFS)/1_synth.odb,floorplan,$(HOYA_SCT_DIR)/pins.tcl))
$(eval $(call hoya_sct_stage,2_2_pdn,$(HOYA_SCT_BUILD)/2_1_floorplan.odb,pdn))
$(eval $(call hoya_sct_stage,3_1_scan,$(HOYA_SCT_BUILD)/2_2_pdn.odb,scan))
$(eval $(call hoya_sct_stage,3_2_global_place,$(HOYA_SCT_BUILD)/3_1_scan.odb,global_place,$(HOYA_SCT_DIR)/pins.tcl))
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

# The same route with and without the strips at the tiles' west edges,
# read in the gcells that the strips cross (edge_gcells.tcl); for
# judgment only, on the given CPUs
EDGE_CPUS ?= 8-11
EDGE_THREADS ?= 4

.PHONY: hoya_sct-edge-gcells

hoya_sct-edge-gcells: $(HOYA_SCT_BUILD)/3_4_detail_place.odb
	for strips in 0 1; do \
	  cd $(HOYA_SCT_ROOT) && \
	  HOYA_SCT_INPUT=$< HOYA_SCT_BUILD=$(HOYA_SCT_BUILD) VIEWS_DIR=$(VIEWS_DIR) EDGE_STRIPS=$$strips \
	  taskset -c $(EDGE_CPUS) openroad -no_init -no_splash -threads $(EDGE_THREADS) \
	  -log $(HOYA_SCT_BUILD)/logs/edge_gcells_$$strips.log -exit $(HOYA_SCT_DIR)/edge_gcells.tcl > /dev/null || exit 1; \
	done
	grep -h '^edge_gcells: strips' $(HOYA_SCT_BUILD)/logs/edge_gcells_0.log $(HOYA_SCT_BUILD)/logs/edge_gcells_1.log

# ============================================================================
# Early sign-off
# ============================================================================

hoya_sct-early: $(HOYA_SCT_BUILD)/3_4_detail_place.odb
	cd $(HOYA_SCT_ROOT) && signoff run signoff/hoya_sct.toml --early $<

# ============================================================================
# Clock tree, routing and final database
# ============================================================================
# Each stage ends with its timing at SS and FF and the clock arrivals in
# its log.

$(eval $(call hoya_sct_stage,4_1_cts,$(HOYA_SCT_BUILD)/3_4_detail_place.odb,clock_tree))
$(eval $(call hoya_sct_stage,5_1_grt,$(HOYA_SCT_BUILD)/4_1_cts.odb,global_route,$(HOYA_SCT_DIR)/hold_cells.tcl $(HOYA_SCT_DIR)/strips.tcl))
$(eval $(call hoya_sct_stage,5_2_route,$(HOYA_SCT_BUILD)/5_1_grt.odb,detail_route,$(HOYA_SCT_DIR)/route.tcl $(HOYA_SCT_DIR)/strips.tcl))

# The marker stage routes again the nets around each marker that the
# detailed route left in a tile or between two nets (markers.tcl), and the
# final stage reads its database. The hold ECO on the routed database
# stands beside the chain.
$(eval $(call hoya_sct_stage,5_3_markers,$(HOYA_SCT_BUILD)/5_2_route.odb,markers,$(HOYA_SCT_DIR)/route.tcl $(HOYA_SCT_DIR)/strips.tcl))
$(eval $(call hoya_sct_stage,6_final,$(HOYA_SCT_BUILD)/5_3_markers.odb,final))
$(eval $(call hoya_sct_stage,5_3_eco,$(HOYA_SCT_BUILD)/5_2_route.odb,eco,$(HOYA_SCT_DIR)/hold_cells.tcl $(HOYA_SCT_DIR)/route.tcl))

$(HOYA_SCT_BUILD)/6_final.def $(HOYA_SCT_BUILD)/6_final.v $(HOYA_SCT_BUILD)/6_final.spef: \
  $(HOYA_SCT_BUILD)/6_final.odb

.PHONY: hoya_sct-cts hoya_sct-route hoya_sct-eco hoya_sct-markers hoya_sct-final hoya_sct-gds

hoya_sct-cts: $(HOYA_SCT_BUILD)/4_1_cts.odb

hoya_sct-route: $(HOYA_SCT_BUILD)/5_2_route.odb

hoya_sct-eco: $(HOYA_SCT_BUILD)/5_3_eco.odb

hoya_sct-markers: $(HOYA_SCT_BUILD)/5_3_markers.odb

hoya_sct-final: $(HOYA_SCT_BUILD)/6_final.odb $(HOYA_SCT_BUILD)/6_final.gds \
                $(HOYA_SCT_BUILD)/hoya_sct_final.png

hoya_sct-gds: $(HOYA_SCT_BUILD)/6_final.gds

$(HOYA_SCT_BUILD)/hoya_sct_final.png: $(HOYA_SCT_BUILD)/6_final.odb $(HOYA_SCT_DIR)/final_image.tcl
	HOYA_SCT_INPUT=$< HOYA_SCT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  taskset -c $(HOYA_SCT_CPUS) openroad -no_init -no_splash -gui -exit $(HOYA_SCT_DIR)/final_image.tcl

# ============================================================================
# GDS
# ============================================================================
# KLayout reads the DEF and merges the cells' and the tile's GDS. The
# technology file's LEF paths count from the DEF's folder, so it is written
# there; from anywhere else the vias are lost with only a warning. The
# fakeram7 macros have no layout in the platform and stay empty cells in
# the stream, so their warning is the only one let through, beside the one
# on the DEF's units, which KLayout converts.

HOYA_SCT_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_GDS         ?= $(HOYA_SCT_ROOT)/build/sct_tile/6_final.gds
HOYA_SCT_LEFS     = $(HOYA_SCT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(HOYA_SCT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(HOYA_SCT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(HOYA_SCT_PLATFORM)/lef/fakeram7_256x256.lef \
                    $(HOYA_SCT_PLATFORM)/lef/fakeram7_256x32.lef \
                    $(VIEWS_DIR)/sct_tile.lef
HOYA_SCT_GDS      = $(HOYA_SCT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(HOYA_SCT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
                    $(TILE_GDS)

$(HOYA_SCT_BUILD)/klayout.lyt: $(HOYA_SCT_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(HOYA_SCT_LEFS) --reference-dir $(HOYA_SCT_BUILD)

$(HOYA_SCT_BUILD)/6_final.gds: $(HOYA_SCT_BUILD)/6_final.def $(HOYA_SCT_BUILD)/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram7_.*' \
	  taskset -c $(HOYA_SCT_CPUS) klayout -zz -rd design_name=hoya_sct -rd in_def=$< \
	  -rd in_files="$(HOYA_SCT_GDS)" -rd seal_file="" -rd out_file=$(HOYA_SCT_BUILD)/6_stream.gds \
	  -rd tech_file=$(HOYA_SCT_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HOYA_SCT_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(HOYA_SCT_BUILD)/logs/6_gds.log; exit 1; }
	if grep -i warn $(HOYA_SCT_BUILD)/logs/6_gds.log | \
	  grep -v -e 'DEF UNITS does not match' -e "LEF Cell 'fakeram7_[0-9x]*' ignored"; then exit 1; fi
	mv $(HOYA_SCT_BUILD)/6_stream.gds $@
