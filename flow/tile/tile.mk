# ====================================================================
# tile.mk   Tile layout stages, from netlist to GDS and views
# ====================================================================

include flow/tile/config.mk

TILE_DIR     = $(BUILD_DIR)/trf_tile

# Sign-off configuration of the grade in build
TILE_SIGNOFF_CONFIG ?= signoff/trf_tile.toml
TILE_COMMON  = flow/tile/tile.mk flow/common/flow.tcl flow/common/scan.tcl flow/common/platform.mk \
               flow/tile/config.mk tools/tools.mk tools/layout_hooks.tcl constraints/trf_tile.sdc \
               $(GRADE_INPUTS)

# Every layout stage times mode merged, which covers func and the shift paths
tile_env = DESIGN=trf_tile RESULTS_DIR=$(TILE_DIR) REPORTS_DIR=$(TILE_DIR)/reports \
           SDC_FILE=constraints/trf_tile.sdc TIMING_MODE=merged NETLIST=$(TILE_NETLIST)

# $(call tile_stage,STAGE,UPSTREAM FILES,OUTPUTS)
tile_stage = $(call run_if_changed,$(TILE_DIR)/$(1).sha,flow/tile/$(1).tcl $(TILE_COMMON) $(2),\
                 mkdir -p $(TILE_DIR)/logs && $(tile_env) $(call layout_stage,flow/tile/$(1).tcl,$(TILE_DIR)/logs/$(1).log),\
                 $(TILE_DIR)/$(1).odb $(3))

.PHONY: tile-floorplan tile-pdn tile-scan-swap tile-global-place tile-scan-stitch \
        tile-place tile-cts tile-route tile-hold-eco tile-final tile-views tile-gds tile tile-equivalence \
        tile-report tile-signoff-early tile-signoff-early-gpl tile-targets tile-signoff

tile-floorplan: synth-tile
	$(call tile_stage,1_floorplan,$(TILE_NETLIST))

tile-pdn: tile-floorplan
	$(call tile_stage,2_pdn,$(TILE_DIR)/1_floorplan.odb)

tile-scan-swap: tile-pdn
	$(call tile_stage,3_scan_swap,$(TILE_DIR)/2_pdn.odb)

tile-global-place: tile-scan-swap
	$(call tile_stage,4_global_place,$(TILE_DIR)/3_scan_swap.odb)

tile-scan-stitch: tile-global-place
	$(call tile_stage,5_scan_stitch,$(TILE_DIR)/4_global_place.odb,$(TILE_DIR)/5_scan_stitch.v)

tile-place: tile-scan-stitch
	$(call tile_stage,6_place,$(TILE_DIR)/5_scan_stitch.odb flow/common/spares.tcl,$(TILE_DIR)/spare_plan.txt)
	$(call run_if_changed,$(TILE_DIR)/6_place_picture.sha,$(TILE_DIR)/6_place.def flow/common/picture.tcl,\
	    DEF_FILE=$(TILE_DIR)/6_place.def IMAGE=$(TILE_DIR)/6_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/common/picture.tcl > $(TILE_DIR)/logs/6_place_picture.log 2>&1,$(TILE_DIR)/6_place.png)

tile-cts: tile-place
	$(call tile_stage,7_cts,$(TILE_DIR)/6_place.odb)

tile-route: tile-cts
	$(call tile_stage,8_route,$(TILE_DIR)/7_cts.odb)

tile-hold-eco: tile-route
	$(call tile_stage,8_hold_eco,$(TILE_DIR)/8_route.odb)

tile-final: tile-hold-eco
	$(call tile_stage,9_final,$(TILE_DIR)/8_hold_eco.odb flow/common/leakage.tcl,$(TILE_DIR)/trf_tile.v $(TILE_DIR)/trf_tile.lef)

# $(call tile_view,CORNER)
tile_view = $(call run_if_changed,$(TILE_DIR)/view_$(1).sha,\
                flow/tile/9_views.tcl constraints/trf_tile_view.sdc constraints/trf_tile.sdc \
                $(TILE_DIR)/9_final.odb $(TILE_DIR)/trf_tile.spef,\
                $(tile_env) TIMING_MODE=func VIEW_CORNER=$(1) \
                $(call layout_stage,flow/tile/9_views.tcl,$(TILE_DIR)/logs/9_view_$(1).log),\
                $(TILE_DIR)/trf_tile_$(1).lib)

tile-views: tile-final
	$(call tile_view,ss)
	$(call tile_view,tt)
	$(call tile_view,ff)

tile-gds: tile-final
	$(call run_if_changed,$(TILE_DIR)/gds.sha,$(TILE_DIR)/9_final.def flow/common/def2gds.py,\
	    LEF_FILES="$(TECH_LEF) $(SC_LEF)" $(KLAYOUT) -zz -rd def_file=$(TILE_DIR)/9_final.def \
	    -rd gds_file=$(TILE_DIR)/trf_tile.gds -rd tech_file=$(KLAYOUT_TECH_FILE) -r flow/common/def2gds.py \
	    > $(TILE_DIR)/logs/9_gds.log 2>&1,$(TILE_DIR)/trf_tile.gds)

tile: tile-views tile-gds

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

tile-equivalence: tile-scan-stitch
	$(call run_if_changed,$(TILE_DIR)/equivalence.sha,$(TILE_DIR)/5_scan_stitch.v $(TILE_RTL) tools/equivalence.sh tools/remove_ports.py,\
	    $(call equivalence,trf_tile,$(TILE_DIR)/5_scan_stitch.v,$(SYNTH_DIR)/trf_tile/stages,$(TILE_DIR)/equivalence,$(TILE_RTL)))

# Timing of one stage in every mode: make tile-report STAGE=6_place
tile-report:
	@for mode in func shift merged; do \
	    $(tile_env) STAGE=$(STAGE) TIMING_MODE=$$mode \
	    $(call layout_stage,flow/tile/report.tcl,$(TILE_DIR)/logs/report_$(STAGE)_$$mode.log) > /dev/null || exit 1; \
	    grep -E "^(wns|tns)" $(TILE_DIR)/reports/$(STAGE).$$mode.rpt | sed "s/^/$$mode  /"; \
	done

tile-signoff-early: tile-place
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF_CONFIG) --early $(TILE_DIR)/6_place.def --out $(TILE_DIR)/signoff_early

tile-signoff-early-gpl: tile-scan-stitch
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF_CONFIG) --early $(TILE_DIR)/5_scan_stitch.def --out $(TILE_DIR)/signoff_early_gpl

tile-targets: tile-scan-stitch
	python3 scripts/check_targets.py tile $(TILE_DIR)/5_scan_stitch.def

# The run compares the committed views with the hand-off build.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
tile-signoff: tile handoff-tile
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(TILE_DIR)/signoff

# A query script on a saved stage: make tile-query SCRIPT=FILE STAGE=7_cts
tile-query:
	@$(tile_env) STAGE=$(STAGE) $(call layout_stage,$(SCRIPT),$(TILE_DIR)/logs/query_$(notdir $(basename $(SCRIPT))).log)
