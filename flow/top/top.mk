# ====================================================================
# top.mk   Top layout stages around the eight tile abstracts
# ====================================================================

TOP_DIR     = $(BUILD_DIR)/trf_top

# Sign-off configuration of the grade in build
TOP_SIGNOFF_CONFIG ?= signoff/trf_top.toml
TOP_COMMON  = flow/top/top.mk flow/top/top.tcl flow/top/config.tcl flow/common/flow.tcl flow/common/scan.tcl \
              flow/common/platform.mk tools/tools.mk tools/layout_hooks.tcl constraints/trf_top.sdc \
              $(GRADE_INPUTS)

# Tile views from the tile flow, one Liberty file a corner
TILE_LEF    = $(TILE_DIR)/trf_tile.lef
TILE_LIB_SS = $(TILE_DIR)/trf_tile_ss.lib
TILE_LIB_FF = $(TILE_DIR)/trf_tile_ff.lib
TILE_VIEWS  = $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)

# Every stage times mode merged.  The layer settings are given here, as
# the tile's configuration exports its own.
top_env = DESIGN=trf_top RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
          SDC_FILE=constraints/trf_top.sdc TIMING_MODE=merged NETLIST=$(TOP_NETLIST) \
          TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
          MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M5 MAX_ROUTING_LAYER=M7

# $(call top_stage,STAGE,UPSTREAM FILES,OUTPUTS)
top_stage = $(call run_if_changed,$(TOP_DIR)/$(1).sha,flow/top/$(1).tcl $(TOP_COMMON) $(2),\
                mkdir -p $(TOP_DIR)/logs && $(top_env) $(call layout_stage,flow/top/$(1).tcl,$(TOP_DIR)/logs/$(1).log),\
                $(TOP_DIR)/$(1).odb $(3))

# $(call top_picture,STAGE,OPTIONS)
top_picture = $(call run_if_changed,$(TOP_DIR)/$(1)_picture.sha,$(TOP_DIR)/$(1).def $(TILE_LEF) flow/top/picture.tcl,\
                  DEF_FILE=$(TOP_DIR)/$(1).def IMAGE=$(TOP_DIR)/$(1).png TILE_LEF=$(TILE_LEF) $(2) \
                  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/picture.tcl > $(TOP_DIR)/logs/$(1)_picture.log 2>&1,\
                  $(TOP_DIR)/$(1).png)

.PHONY: top-floorplan top-power top-scan-swap top-global-place top-scan-stitch top-place \
        top-cts top-route top-final top-gds top \
        top-bumps top-band top-band-final top-check top-ir top-report top-gate-copies top-replay-paths top-signoff-early top-signoff-partial top-signoff

top-floorplan: synth-top tile-views
	$(call top_stage,1_floorplan,$(TOP_NETLIST) $(TILE_VIEWS) views/reference/trf_top_1_0.pins,$(TOP_DIR)/reports/floorplan.rpt)

top-power: top-floorplan
	$(call top_stage,2_power,$(TOP_DIR)/1_floorplan.odb)

top-scan-swap: top-power
	$(call top_stage,3_scan_swap,$(TOP_DIR)/2_power.odb)

top-global-place: top-scan-swap
	$(call top_stage,4_global_place,$(TOP_DIR)/3_scan_swap.odb)

top-scan-stitch: top-global-place
	$(call top_stage,5_scan_stitch,$(TOP_DIR)/4_global_place.odb,$(TOP_DIR)/5_scan_stitch.v)

top-place: top-scan-stitch
	$(call top_stage,6_place,$(TOP_DIR)/5_scan_stitch.odb flow/common/spares.tcl,$(TOP_DIR)/reports/6_place_congestion.rpt $(TOP_DIR)/spare_plan.txt)
	$(call top_picture,6_place,HIDE_SUPPLY=1)
	$(call run_if_changed,$(TOP_DIR)/6_congestion_picture.sha,\
	    $(TOP_DIR)/6_place.def $(TILE_LEF) $(TOP_DIR)/reports/6_place_congestion.rpt $(TOP_DIR)/6_place.guide \
	    scripts/top_congestion_map.py,\
	    python3 scripts/top_congestion_map.py $(TOP_DIR)/6_place.def $(TILE_LEF) $(TOP_DIR)/6_place.guide \
	        $(TOP_DIR)/reports/6_place_congestion.rpt $(TOP_DIR)/6_place_congestion.png,\
	    $(TOP_DIR)/6_place_congestion.png)

top-cts: top-place
	$(call top_stage,7_cts,$(TOP_DIR)/6_place.odb)

top-route: top-cts
	$(call top_stage,8_route,$(TOP_DIR)/7_cts.odb scripts/band_capacity.py flow/top/clock_balance.tcl,$(TOP_DIR)/8_route.guide)
	$(call run_if_changed,$(TOP_DIR)/8_congestion_picture.sha,\
	    $(TOP_DIR)/8_route.def $(TILE_LEF) $(TOP_DIR)/reports/8_route_congestion.rpt $(TOP_DIR)/8_route.guide \
	    scripts/top_congestion_map.py,\
	    python3 scripts/top_congestion_map.py $(TOP_DIR)/8_route.def $(TILE_LEF) $(TOP_DIR)/8_route.guide \
	        $(TOP_DIR)/reports/8_route_congestion.rpt $(TOP_DIR)/8_route_congestion.png,\
	    $(TOP_DIR)/8_route_congestion.png)

top-final: top-route
	$(call top_stage,9_final,$(TOP_DIR)/8_route.odb flow/common/leakage.tcl,$(TOP_DIR)/trf_top.v $(TOP_DIR)/trf_top.spef)
	$(call top_picture,9_final,HIDE_SUPPLY=1)

# Stream of the routed top with the cells' and the tile's layouts
TILE_GDS = $(TILE_DIR)/trf_tile.gds
top-gds: top-final tile-gds
	$(call run_if_changed,$(TOP_DIR)/gds.sha,$(TOP_DIR)/9_final.def $(TILE_LEF) $(TILE_GDS) flow/top/gds_merge.py,\
	    LEF_FILES="$(TECH_LEF) $(SC_LEF) $(abspath $(TILE_LEF))" TILE_GDS="$(TILE_GDS)" \
	    $(KLAYOUT) -zz -rd def_file=$(TOP_DIR)/9_final.def -rd gds_file=$(TOP_DIR)/trf_top.gds \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -r flow/top/gds_merge.py > $(TOP_DIR)/logs/9_gds.log 2>&1,\
	    $(TOP_DIR)/trf_top.gds)

top: top-gds

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# Feed points of the bumps in the sign-off configuration: make top-bumps
# rewrites them from the grid, and top-check fails while they differ.
top-bumps: top-power
	python3 scripts/top_bumps.py $(TOP_DIR)/2_power.def --toml $(TOP_SIGNOFF_CONFIG)

# The south band's demand at global route against its fixed capacity.
# A miss listed in signoff/pending (row top_south_band) is reported as
# listed, and a listed row whose check passes is an error.
top-band: top-route
	@listed=$$(grep -sc '^top_south_band ' signoff/pending || true); \
	if python3 scripts/band_capacity.py $(TOP_DIR)/8_route.def $(TOP_DIR)/8_route.guide \
	       --report $(TOP_DIR)/reports/8_route_band.rpt --png $(TOP_DIR)/8_route_band.png; then \
	    [ "$${listed:-0}" = 0 ] || { echo "FAIL  top_south_band is listed in signoff/pending but passes"; exit 1; }; \
	else \
	    [ "$${listed:-0}" != 0 ] || exit 1; \
	    echo "LISTED  south band over its fixed capacity, row top_south_band in signoff/pending"; \
	fi

# The same check on the final guides, which detailed routing follows
top-band-final: top-final
	$(call run_if_changed,$(TOP_DIR)/9_final_guide.sha,$(TOP_DIR)/9_final.odb flow/top/final_guides.tcl,\
	    $(top_env) $(call layout_stage,flow/top/final_guides.tcl,$(TOP_DIR)/logs/9_final_guides.log) > /dev/null,\
	    $(TOP_DIR)/9_final.guide)
	python3 scripts/band_capacity.py $(TOP_DIR)/9_final.def $(TOP_DIR)/9_final.guide \
	    --report $(TOP_DIR)/reports/9_final_band.rpt --png $(TOP_DIR)/9_final_band.png

top-check: top-place
	python3 scripts/top_bumps.py $(TOP_DIR)/2_power.def --check $(TOP_SIGNOFF_CONFIG)
	python3 scripts/top_floorplan_check.py $(TOP_DIR)/6_place.def $(TILE_LEF)
	python3 scripts/top_floorplan_check.py $(TOP_DIR)/8_route.def $(TILE_LEF)
	$(MAKE) top-band

# Drop of the grid at an estimated tile power: make top-ir TILE_POWER_MW=8
TILE_POWER_MW ?= 8
top-ir: top-place
	python3 scripts/top_bumps.py $(TOP_DIR)/2_power.def --vsrc $(TOP_DIR)/bumps --volts 0.63
	$(top_env) STAGE=6_place TILE_POWER_MW=$(TILE_POWER_MW) \
	    $(call layout_stage,flow/top/ir_estimate.tcl,$(TOP_DIR)/logs/ir_estimate.log) > /dev/null
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage)" $(TOP_DIR)/logs/ir_estimate.log

# Timing of one stage in every mode: make top-report STAGE=6_place
top-report:
	@for mode in func shift merged; do \
	    $(top_env) STAGE=$(STAGE) TIMING_MODE=$$mode \
	    $(call layout_stage,flow/top/report.tcl,$(TOP_DIR)/logs/report_$(STAGE)_$$mode.log) > /dev/null || exit 1; \
	    grep -E "^(wns|tns)" $(TOP_DIR)/reports/$(STAGE).$$mode.rpt | sed "s/^/$$mode  /"; \
	done

top-signoff-early: top-place
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) --early $(TOP_DIR)/6_place.def --out $(TOP_DIR)/signoff_early

# Timing and layout alone, between layouts; then the whole run, whose
# drc takes most of its time
top-signoff-partial: top-gds
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) --only slack,electrical,clocks,placement,routing \
	    --out $(TOP_DIR)/signoff_partial

top-signoff: top-gds handoff-top
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(TOP_DIR)/signoff_full

# Constraints of the top on its synthesized netlist, for CI, which
# places the tile alone
top-signoff-early-synth: synth-top
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) --early $(SYNTH_DIR)/trf_top/trf_top.v --out $(TOP_DIR)/signoff_early_synth

# Clock report of the gate copies and the tree's leaf buffers on the
# final database (flow/top/gate_copies.tcl); it stops on a copy that
# drives anything but registers
top-gate-copies: top-final
	$(call run_if_changed,$(TOP_DIR)/gate_copies.sha,$(TOP_DIR)/9_final.odb $(TOP_DIR)/trf_top.spef flow/top/gate_copies.tcl,\
	    $(top_env) STAGE=9_final GATE_REPORT=$(TOP_DIR)/reports/9_final.gate_copies.tsv \
	    $(call layout_stage,flow/top/gate_copies.tcl,$(TOP_DIR)/logs/gate_copies.log) > /dev/null,\
	    $(TOP_DIR)/reports/9_final.gate_copies.tsv)
	@grep '^# registers' $(TOP_DIR)/reports/9_final.gate_copies.tsv

# Setup of the replay paths into the tiles on a saved stage:
# make top-replay-paths STAGE=6_place
top-replay-paths:
	$(top_env) STAGE=$(STAGE) REPLAY_REPORT=$(TOP_DIR)/reports/$(STAGE).replay_paths.rpt \
	    $(call layout_stage,flow/top/replay_paths.tcl,$(TOP_DIR)/logs/replay_paths_$(STAGE).log) > /dev/null
	@head -2 $(TOP_DIR)/reports/$(STAGE).replay_paths.rpt

# A query script on a saved stage: make top-query SCRIPT=FILE STAGE=7_cts
top-query:
	@$(top_env) STAGE=$(STAGE) $(call layout_stage,$(SCRIPT),$(TOP_DIR)/logs/query_$(notdir $(basename $(SCRIPT))).log)
