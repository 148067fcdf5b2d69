# ============================================================================
# views.mk: hand-off views of the macro and their checks
# ============================================================================

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

HOYA_SCT_BUILD   ?= $(VIEWS_ROOT)/build/hoya_sct
VIEWS_DIR        ?= $(VIEWS_ROOT)/build/views
TILE_ODB         ?= $(VIEWS_ROOT)/build/sct_tile/6_final.odb
TILE_GDS         ?= $(VIEWS_ROOT)/build/sct_tile/6_final.gds
CHECKS           ?= $(VIEWS_ROOT)/build/checks
CHECK_CPUS       ?= 14

MACRO_VIEWS      ?= $(VIEWS_ROOT)/build/macro_views
MACRO_VIEWS_WORK ?= $(CHECKS)/macro_views_build
MACRO_PARASITICS ?= $(VIEWS_ROOT)/build/signoff/hoya_sct/parasitics
MACRO_CORNERS    ?= SS TT FF
MACRO_MODES      ?= func shift
MACRO_THREADS    ?= 2
MACRO_RUN        ?= not named
MACRO_COMMIT     ?= $(shell git -C $(VIEWS_ROOT) describe --always --dirty --abbrev=7 2>/dev/null)

MACRO_VIEWS_SDC   = $(VIEWS_ROOT)/flow/views/hoya_sct.views.sdc
TILE_NETLIST      = $(dir $(TILE_ODB))6_final.v

.PHONY: macro-views check-macro-views

# ============================================================================
# Views
# ============================================================================
# Built from the routed top and tile as make signoff leaves them, which
# this target never rebuilds. Each corner's model and each mode's SDC at
# each corner are written in a session of their own.

# $(1) file in the views folder, $(2) corner, $(3) source
macro_manifest_line = printf '%-28s %-7s %s\n' '$(1)' '$(2)' '$(3)' >> $(MACRO_VIEWS)/MANIFEST.new;
macro_copy          = cp $(3) $(MACRO_VIEWS)/$(1) && $(call macro_manifest_line,$(1),$(2),$(3))

# Copies as file:corner:source
MACRO_COPIES = \
  hoya_sct.gds:all:$(HOYA_SCT_BUILD)/6_final.gds \
  hoya_sct.v:all:$(HOYA_SCT_BUILD)/6_final.v \
  $(foreach corner,$(MACRO_CORNERS),hoya_sct_$(corner).spef:$(corner):$(MACRO_PARASITICS)/$(corner).spef) \
  hoya_sct.views.sdc:all:$(MACRO_VIEWS_SDC) \
  tile/sct_tile.odb:all:$(TILE_ODB) \
  tile/sct_tile.gds:all:$(TILE_GDS) \
  tile/sct_tile.v:all:$(TILE_NETLIST) \
  tile/sct_tile.lef:all:$(VIEWS_DIR)/sct_tile.lef \
  $(foreach corner,$(MACRO_CORNERS),tile/sct_tile_$(corner).lib:$(corner):$(VIEWS_DIR)/sct_tile_$(corner).lib)

macro_copy_fields = $(word $(2),$(subst :, ,$(1)))

macro-views:
	@for file in $(HOYA_SCT_BUILD)/6_final.odb $(foreach copy,$(MACRO_COPIES),$(call macro_copy_fields,$(copy),3)); do \
	  test -s $$file || { echo "macro-views: missing $$file (make signoff builds it)"; exit 1; }; \
	done
	rm -rf $(MACRO_VIEWS) $(MACRO_VIEWS_WORK)
	mkdir -p $(MACRO_VIEWS)/tile $(MACRO_VIEWS_WORK)
	@for corner in $(MACRO_CORNERS); do \
	  echo "macro-views: timing model at $$corner"; \
	  cd $(VIEWS_ROOT) && \
	  VIEW_CORNER=$$corner MACRO_VIEWS=$(MACRO_VIEWS) MACRO_VIEWS_WORK=$(MACRO_VIEWS_WORK) \
	  MACRO_ODB=$(HOYA_SCT_BUILD)/6_final.odb MACRO_NETLIST=$(HOYA_SCT_BUILD)/6_final.v \
	  MACRO_PARASITICS=$(MACRO_PARASITICS) MACRO_VIEWS_SDC=$(MACRO_VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	  taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads $(MACRO_THREADS) \
	    -log $(MACRO_VIEWS_WORK)/hoya_sct_$$corner.log -exit flow/views/hoya_sct_views.tcl > /dev/null || \
	    { tail -20 $(MACRO_VIEWS_WORK)/hoya_sct_$$corner.log; exit 1; }; \
	  test -s $(MACRO_VIEWS)/hoya_sct_$$corner.lib || { echo "macro-views: no $$corner model"; exit 1; }; \
	done
	test -s $(MACRO_VIEWS)/hoya_sct.lef
	@for corner in $(MACRO_CORNERS); do \
	  for mode in $(MACRO_MODES); do \
	    echo "macro-views: $$mode constraints at $$corner"; \
	    cd $(VIEWS_ROOT) && \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode MACRO_SDC=$(VIEWS_ROOT)/constraints/hoya_sct.$$mode.sdc \
	    MACRO_VIEWS=$(MACRO_VIEWS) MACRO_VIEWS_WORK=$(MACRO_VIEWS_WORK) \
	    MACRO_ODB=$(HOYA_SCT_BUILD)/6_final.odb MACRO_NETLIST=$(HOYA_SCT_BUILD)/6_final.v \
	    MACRO_PARASITICS=$(MACRO_PARASITICS) VIEWS_DIR=$(VIEWS_DIR) \
	    taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads $(MACRO_THREADS) \
	      -log $(MACRO_VIEWS_WORK)/hoya_sct.$${mode}_$$corner.log -exit flow/views/hoya_sct_sdc.tcl > /dev/null || \
	      { tail -20 $(MACRO_VIEWS_WORK)/hoya_sct.$${mode}_$$corner.log; exit 1; }; \
	    test -s $(MACRO_VIEWS)/hoya_sct.$${mode}_$$corner.sdc || { echo "macro-views: no $$mode SDC at $$corner"; exit 1; }; \
	  done; \
	done
	@printf 'Hoya-SCT macro views, written by make macro-views (flow/views/views.mk)\n' > $(MACRO_VIEWS)/MANIFEST.new
	@printf 'commit %s, run %s\n\n' '$(MACRO_COMMIT)' '$(MACRO_RUN)' >> $(MACRO_VIEWS)/MANIFEST.new
	@printf '%-28s %-7s %s\n' file corner source >> $(MACRO_VIEWS)/MANIFEST.new
	@$(call macro_manifest_line,hoya_sct.lef,all,write_abstract_lef from $(HOYA_SCT_BUILD)/6_final.odb)
	@$(foreach corner,$(MACRO_CORNERS),$(call macro_manifest_line,hoya_sct_$(corner).lib,$(corner),write_timing_model from $(HOYA_SCT_BUILD)/6_final.odb))
	@$(foreach mode,$(MACRO_MODES),$(foreach corner,$(MACRO_CORNERS),$(call macro_manifest_line,hoya_sct.$(mode)_$(corner).sdc,$(corner),constraints/hoya_sct.$(mode).sdc with the reference pin chosen on $(HOYA_SCT_BUILD)/6_final.odb)))
	@$(foreach copy,$(MACRO_COPIES),$(call macro_copy,$(call macro_copy_fields,$(copy),1),$(call macro_copy_fields,$(copy),2),$(call macro_copy_fields,$(copy),3)))
	@printf '\nThe SRAMs (fakeram7_256x256, fakeram7_256x32) are abstracts without layout, so\nthe GDS holds empty cells for them. Their Liberty is typical only.\n' >> $(MACRO_VIEWS)/MANIFEST.new
	@mv $(MACRO_VIEWS)/MANIFEST.new $(MACRO_VIEWS)/MANIFEST
	@cat $(MACRO_VIEWS)/MANIFEST

# ============================================================================
# View checks
# ============================================================================
# The LEF against the routed database, each model's port timing against
# the routed top's own at that corner, and each delivered SDC against the
# project's SDC as the sign-off reads it. CHECK_MACRO_VIEWS_ARGS adds
# options, such as another -lef or -liberty for a deliberate fault.

CHECK_MACRO_VIEWS_ARGS ?=

check-macro-views:
	@echo 'set argv {-views $(MACRO_VIEWS) -odb $(HOYA_SCT_BUILD)/6_final.odb -netlist $(HOYA_SCT_BUILD)/6_final.v \
	  -parasitics $(MACRO_PARASITICS) -tile_views $(VIEWS_DIR) -corners {$(MACRO_CORNERS)} \
	  -modes {$(foreach mode,$(MACRO_MODES),$(mode) $(VIEWS_ROOT)/constraints/hoya_sct.$(mode).sdc)} \
	  -work $(CHECKS)/macro_views $(CHECK_MACRO_VIEWS_ARGS)}; source $(VIEWS_ROOT)/scripts/check_macro_views.tcl' | \
	  taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit
