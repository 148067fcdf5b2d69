# ============================================================================
# Makefile: Hoya-SCT synthesis and physical flow by level
# ============================================================================

LEVEL   ?= sct_tile
THREADS ?= 8

BUILD := build/$(LEVEL)
FLOW  := flow/$(LEVEL)
SDC   := constraints/$(LEVEL).func.sdc

COMMON_TCL := $(wildcard flow/common/*.tcl)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 is left out because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS     := env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW)/config.mk NUM_CORES=$(THREADS) \
              DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/$(LEVEL)/base

.PHONY: FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on a stamp that holds the hashes of its inputs, without
# their paths, so that any checkout of the same files shares a build. The stamp
# is rewritten only when a hash changes, so a new date alone redoes nothing.
# $(1) output, $(2) inputs
define stamp_rule
$(BUILD)/stamps/$(notdir $(1)).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) output database, $(2) stage script, $(3) input database, $(4) other
# inputs
define openroad_stage
$(eval $(call stamp_rule,$(BUILD)/$(1).odb,$(FLOW)/$(2).tcl $(COMMON_TCL) $(SDC) $(BUILD)/$(3).odb $(4)))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).odb.sha
	@mkdir -p $(BUILD)/logs
	@echo "$(LEVEL): $(2)"
	@env time -f '$(2): %e s, %M KB' $(OPENROAD) $(FLOW)/$(2).tcl \
	  > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(BUILD)/logs/$(1).log
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS = $(FLOW)/config.mk $(SDC) $(patsubst $(CURDIR)/%,%,\
  $(shell $(ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p'))

$(eval $(call stamp_rule,$(BUILD)/1_synth.odb,$(SYNTH_INPUTS)))

$(BUILD)/1_synth.odb: $(BUILD)/stamps/1_synth.odb.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(LEVEL): synthesis"
	@$(ORFS) clean_synth > /dev/null
	@env time -f 'synthesis: %e s, %M KB' $(ORFS) synth \
	  > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@tail -1 $(BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ============================================================================
# Floorplan and placement
# ============================================================================

$(eval $(call openroad_stage,2_1_scan,scan_swap,1_synth))
$(eval $(call openroad_stage,2_2_floorplan,floorplan,2_1_scan))
$(eval $(call openroad_stage,2_3_pins,pins,2_2_floorplan))
$(eval $(call openroad_stage,2_4_power,power_grid,2_3_pins))
$(eval $(call openroad_stage,3_1_global,global_place,2_4_power))
$(eval $(call openroad_stage,3_2_chains,scan_stitch,3_1_global))
$(eval $(call openroad_stage,3_3_repair,repair_design,3_2_chains))
$(eval $(call openroad_stage,3_4_place,detail_place,3_3_repair))
$(eval $(call openroad_stage,3_5_clone,clone,3_4_place))

# ============================================================================
# Clock tree, routing and final database
# ============================================================================

# Each stage ends with its timing at SS and FF, kept in reports/.
STAGE_TCL = $(FLOW)/corners.tcl

$(eval $(call openroad_stage,4_1_cts,clock_tree,3_5_clone,$(STAGE_TCL)))
$(eval $(call openroad_stage,5_1_grt,global_route,4_1_cts,$(STAGE_TCL)))
$(eval $(call openroad_stage,5_2_route,detail_route,5_1_grt,$(STAGE_TCL)))
$(eval $(call openroad_stage,5_3_balance,balance,5_2_route,$(STAGE_TCL) $(BUILD)/5_2_route.spef))
$(eval $(call openroad_stage,6_final,final,5_3_balance,$(STAGE_TCL)))

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# Timing summary of each stage from its log
$(BUILD)/reports/%.timing: $(BUILD)/%.odb
	@mkdir -p $(@D)
	@sed -n '/^==== Timing after/,/^==== Worst setup path/p' $(BUILD)/logs/$*.log | grep -v '^==== Worst' > $@
	@grep -E '^(setup SS|hold  FF|clock SS: pin)' $@ | tail -3

# ============================================================================
# GDS
# ============================================================================

# The stream follows ORFS: KLayout reads the DEF with the platform's layer
# map and merges the cells' GDS. The technology file's LEF paths count from
# the DEF's folder, so it is written there; from anywhere else the vias are
# lost with only a warning, so any warning stops the rule but the one on
# the DEF's units, which KLayout converts.
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
STREAM_GDS     = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	@echo "$(LEVEL): GDS"
	@klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/6_stream.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@if grep -i warn $(BUILD)/logs/6_gds.log | grep -v 'DEF UNITS does not match'; then exit 1; fi
	@mv $(BUILD)/6_stream.gds $@

# ============================================================================
# Reports and picture
# ============================================================================

$(eval $(call stamp_rule,$(BUILD)/reports/3_place.rpt,$(FLOW)/report_place.tcl $(COMMON_TCL) $(SDC) $(BUILD)/3_4_place.odb))

$(BUILD)/reports/3_place.rpt: $(BUILD)/stamps/3_place.rpt.sha
	@mkdir -p $(@D)
	@echo "$(LEVEL): placement report"
	@$(OPENROAD) $(FLOW)/report_place.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E '^(worst slack|tns)' $@

$(eval $(call stamp_rule,$(BUILD)/3_place.png,flow/common/layout_image.tcl $(BUILD)/3_4_place.odb))

$(BUILD)/3_place.png: $(BUILD)/stamps/3_place.png.sha
	@IMAGE_DATABASE=$(BUILD)/3_4_place.odb IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/layout_image.tcl > $(BUILD)/logs/3_place_png.log 2>&1
	@test -s $@

$(eval $(call stamp_rule,$(BUILD)/6_final.png,$(FLOW)/final_image.tcl $(BUILD)/6_final.odb))

$(BUILD)/6_final.png: $(BUILD)/stamps/6_final.png.sha
	@IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW)/final_image.tcl > $(BUILD)/logs/6_final_png.log 2>&1
	@test -s $@

# ============================================================================
# Level targets
# ============================================================================

.PHONY: synth floorplan place cts route final early clean

synth: $(BUILD)/1_synth.odb

floorplan: $(BUILD)/2_4_power.odb

place: $(BUILD)/reports/3_place.rpt $(BUILD)/3_place.png $(BUILD)/3_5_clone.odb

cts: $(BUILD)/reports/4_1_cts.timing

route: cts $(BUILD)/reports/5_1_grt.timing $(BUILD)/reports/5_2_route.timing

final: route $(BUILD)/reports/5_3_balance.timing $(BUILD)/reports/6_final.timing $(BUILD)/6_final.gds $(BUILD)/6_final.png

# The early sign-off judges the placed database, and fails when the level
# has no sign-off configuration yet.
early: place
	@test -f signoff/$(LEVEL).toml || { echo "signoff/$(LEVEL).toml does not exist"; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_5_clone.odb --out build/signoff/$(LEVEL).early

clean:
	rm -rf $(BUILD)

# ============================================================================
# Tile
# ============================================================================

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-early tile-clean \
        tile-views

tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-early tile-clean:
	@$(MAKE) --no-print-directory LEVEL=sct_tile $(subst tile-,,$@)

# The top's views of the tile (abstract LEF and a Liberty model for each
# corner) come from the final database, by the top's rules.
tile-views: tile-final
	@$(MAKE) --no-print-directory -f flow/hoya_sct/hoya_sct.mk views

# ============================================================================
# Floorplan and scan targets
# ============================================================================

.PHONY: check-floorplan

CHECK_FLOORPLAN_DB = $(if $(filter sct_tile,$(LEVEL)),2_2_floorplan,2_1_floorplan)
CHECK_PLACED_DB    = $(if $(filter sct_tile,$(LEVEL)),3_5_clone,3_4_detail_place)
CHECK_CONFIG       = $(if $(filter sct_tile,$(LEVEL)),$(FLOW)/config.mk,$(FLOW)/route.tcl)

check-floorplan:
	@for stage in floorplan placed; do \
	  if [ $$stage = floorplan ]; then db=$(BUILD)/$(CHECK_FLOORPLAN_DB).odb; else db=$(BUILD)/$(CHECK_PLACED_DB).odb; fi; \
	  CHECK_LEVEL=$(LEVEL) CHECK_STAGE=$$stage CHECK_DB=$$db CHECK_CONFIG=$(CHECK_CONFIG) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(pass|FAIL|CHECK)' > $(BUILD)/reports/check_$$stage.txt; \
	  cat $(BUILD)/reports/check_$$stage.txt; \
	  grep -q '^CHECK FLOORPLAN PASS' $(BUILD)/reports/check_$$stage.txt || exit 1; \
	done

# ============================================================================
# Scan shift and reset simulations
# ============================================================================

.PHONY: scan-sim reset-sim

# The top links the tile's netlist for its 16 tile instances
SCAN_NETLIST      ?= build/$(LEVEL)/6_final.v
SCAN_TILE_NETLIST ?= build/sct_tile/6_final.v

scan-sim:
	python3 scripts/scan_shift_sim.py --level $(LEVEL) --netlist $(SCAN_NETLIST) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --work build/checks/scan_shift_$(LEVEL)

reset-sim:
	sh scripts/reset_four_state.sh designs/hoya_sct.json build/checks/reset_four_state

# ============================================================================
# Top supply feed points
# ============================================================================
# The sign-off's IR-drop check feeds the top at its bumps, which
# signoff/hoya_sct.power.toml lists, generated from the top's power grid.

.PHONY: power-sources

power-sources:
	$(MAKE) --no-print-directory -f flow/hoya_sct/hoya_sct.mk hoya_sct-floorplan
	BUMP_DB=build/hoya_sct/2_2_pdn.odb BUMP_OUT=signoff/hoya_sct.power.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# ============================================================================
# Pictures
# ============================================================================
# The small pictures of runs/ are made from each level's full-size picture.

.PHONY: pictures

pictures: build/sct_tile/6_final.png
	$(MAKE) --no-print-directory -f flow/hoya_sct/hoya_sct.mk hoya_sct-image
	convert build/sct_tile/6_final.png -resize 640x -colors 16 runs/sct_tile_routed.png
	convert build/hoya_sct/hoya_sct_placed.png -resize 640x -colors 16 runs/hoya_sct_placed.png
	$(MAKE) --no-print-directory -f flow/hoya_sct/hoya_sct.mk $(CURDIR)/build/hoya_sct/hoya_sct_final.png
	convert build/hoya_sct/hoya_sct_final.png -resize 640x -colors 16 runs/hoya_sct_routed.png

# ============================================================================
# Tests
# ============================================================================

.PHONY: test ci-flow

# The testbench, mutants and the lock on the RTL of both levels. The tile is
# tested where it stands, by the top's testbench.
test:
	signoff run signoff/hoya_sct.toml --only lock,design,bench,mutants,coverage $(SIGNOFF_J) --out build/signoff/test_hoya_sct
	signoff run signoff/sct_tile.toml --only lock,design,bench,mutants,coverage $(SIGNOFF_J) --out build/signoff/test_sct_tile

# The tile through placement with its targets, and the early sign-off of
# both levels. The top is judged on its synthesized netlist, synthesized
# against views of the placed tile.
CI_TILE_VIEWS = TILE_ODB=$(CURDIR)/build/sct_tile/3_5_clone.odb TILE_SPEF=

ci-flow:
	$(MAKE) --no-print-directory LEVEL=sct_tile place check-floorplan early
	$(MAKE) --no-print-directory -f flow/hoya_sct/hoya_sct.mk $(CI_TILE_VIEWS) views hoya_sct-synth
	signoff run signoff/hoya_sct.toml --early build/hoya_sct/1_synth.v --out build/signoff/hoya_sct.early

# ============================================================================
# Stage balance, Vt mix and flat checks
# ============================================================================

.PHONY: stage-balance stage-balance-fault markers-read vt-mix flat-clock flat-timing

CHECK_CPUS ?= 14
CHECKS     ?= build/checks
STAGE_DB   ?= build/sct_tile/6_final.odb
STAGE_SPEF ?= build/sct_tile/6_final.spef
VT_TILE_DB ?= build/sct_tile/6_final.odb
VT_TOP_DB  ?= build/hoya_sct/6_final.odb
FLAT_TOP   ?= build/signoff/hoya_sct_flat
FLAT_BLOCK ?= build/signoff/sct_tile_flat

# Neither openroad nor sta passes arguments after the script, so argv is
# set on standard input ahead of it. Each script ends in an explicit exit.
stage-balance:
	@echo 'set argv {-db $(STAGE_DB) -spef $(STAGE_SPEF) -work $(CHECKS)/stage_balance}; source scripts/stage_balance.tcl' | \
	  taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit

# The balance stage on the routed tile with the hold read of its second
# round forced under the floor, in build/faults, where its closing check
# must pass
stage-balance-fault:
	taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit tests/cases/balance_round_hold.tcl

# The top's marker reader on a written report, where it must find one
# marker of each class, and on a broken one, which it must refuse
markers-read:
	taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit tests/cases/read_markers.tcl

vt-mix:
	@echo 'set argv {-tile $(VT_TILE_DB) -top $(VT_TOP_DB)}; source scripts/vt_mix.tcl' | \
	  taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit

# The flat checks read each level's netlist and parasitics as the sign-off
# exports them. A whole run of the tile had kept only its FF parasitics at
# its end, so each level's are exported again by a run of their own.
.PHONY: flat-inputs

flat-inputs:
	signoff run signoff/sct_tile.toml --only parasitics $(SIGNOFF_J) --out $(FLAT_BLOCK)
	signoff run signoff/hoya_sct.toml --only parasitics $(SIGNOFF_J) --out $(FLAT_TOP)

flat-clock:
	@echo 'set argv {-top $(FLAT_TOP) -block_dir $(FLAT_BLOCK) -work $(CHECKS)/flat_clock}; source scripts/flat_clock.tcl' | \
	  taskset -c $(CHECK_CPUS) sta -no_init -no_splash -exit

flat-timing:
	@echo 'set argv {-top $(FLAT_TOP) -block_dir $(FLAT_BLOCK) -work $(CHECKS)/flat_timing}; source scripts/flat_timing.tcl' | \
	  taskset -c $(CHECK_CPUS) sta -no_init -no_splash -exit

# ============================================================================
# Release run
# ============================================================================
# Every level from the sources to GDS, the whole sign-off run of each, and
# the project's own checks. Each step runs even when an earlier check
# fails, and the target fails at the end with the list of failed steps.
# Once the tile is built, three streams run side by side: the tile's
# sign-off and checks (on SIDE_CPUS, log in $(CHECKS)/signoff_tile.log),
# the top's flow and then its sign-off, and, once the top is built, the
# top's own checks (log in $(CHECKS)/signoff_checks.log). The top's flow
# keeps its own CPUs (HOYA_SCT_CPUS) and thread count.

.PHONY: signoff

SIDE_CPUS ?= 12-14
SIDE_JOBS ?= 3

SIGNOFF_TILE_STEPS = \
  "signoff-tile SIGNOFF_JOBS=$(SIDE_JOBS) SIGNOFF_RECORD=--record" \
  "LEVEL=sct_tile check-floorplan" \
  "LEVEL=sct_tile scan-sim" \
  "reset-sim" \
  "stage-balance"

SIGNOFF_TOP_STEPS = \
  "-f flow/hoya_sct/hoya_sct.mk views" \
  "-f flow/hoya_sct/hoya_sct.mk hoya_sct-final"

SIGNOFF_TOP_SIGNOFF_STEPS = \
  "power-sources" \
  "signoff-top SIGNOFF_RECORD=--record" \
  "macro-views" \
  "check-macro-views"

SIGNOFF_CHECK_STEPS = \
  "LEVEL=hoya_sct check-floorplan" \
  "LEVEL=hoya_sct scan-sim" \
  "vt-mix" \
  "flat-inputs SIGNOFF_JOBS=$(SIDE_JOBS)" \
  "flat-clock" \
  "flat-timing"

# $(1) steps, $(2) file that receives the failed ones, $(3) CPU pinning
define signoff_steps
for step in $(1); do \
  echo "==== make $$step"; \
  $(3) $(MAKE) --no-print-directory $$step || echo "  $$step" >> $(2); \
done
endef

signoff:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/signoff_*.failed; touch $(CHECKS)/signoff_main.failed; \
	echo "==== make tile-final"; \
	if ! $(MAKE) --no-print-directory tile-final; then echo "signoff: failed steps:"; echo "  tile-final"; exit 1; fi; \
	touch $(CHECKS)/signoff_tile.failed $(CHECKS)/signoff_checks.failed; \
	( $(call signoff_steps,$(SIGNOFF_TILE_STEPS),$(CHECKS)/signoff_tile.failed,taskset -c $(SIDE_CPUS)) ) \
	  > $(CHECKS)/signoff_tile.log 2>&1 & tile=$$!; \
	$(call signoff_steps,$(SIGNOFF_TOP_STEPS),$(CHECKS)/signoff_main.failed); \
	( $(call signoff_steps,$(SIGNOFF_CHECK_STEPS),$(CHECKS)/signoff_checks.failed,taskset -c $(SIDE_CPUS)) ) \
	  > $(CHECKS)/signoff_checks.log 2>&1 & checks=$$!; \
	$(call signoff_steps,$(SIGNOFF_TOP_SIGNOFF_STEPS),$(CHECKS)/signoff_main.failed); \
	wait $$tile $$checks; \
	echo "==== tile stream:"; cat $(CHECKS)/signoff_tile.log; \
	echo "==== top checks stream:"; cat $(CHECKS)/signoff_checks.log; \
	failed=$$(cat $(CHECKS)/signoff_main.failed $(CHECKS)/signoff_tile.failed $(CHECKS)/signoff_checks.failed); \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:"; echo "$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff-tile signoff-top

# The release run writes its figures to runs/signoff.csv, which the
# record check of later runs compares against.
SIGNOFF_JOBS   ?=
SIGNOFF_RECORD ?=
SIGNOFF_J = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff-tile:
	signoff run signoff/sct_tile.toml $(SIGNOFF_J) $(SIGNOFF_RECORD)

signoff-top:
	signoff run signoff/hoya_sct.toml $(SIGNOFF_J) $(SIGNOFF_RECORD)

# ============================================================================
# Top
# ============================================================================

include flow/hoya_sct/hoya_sct.mk
include flow/views/views.mk

.DEFAULT_GOAL := test
