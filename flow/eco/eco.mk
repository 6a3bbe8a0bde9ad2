# ====================================================================
# eco.mk   Release 1.2.1, the broadcast packet as a metal-only change
# ====================================================================

ECO_DIR      = $(BUILD_DIR)/eco
ECO_SOURCE   = $(ECO_DIR)/source
ECO_TOP_DIR  = $(ECO_DIR)/trf_top
ECO_PATCH    = eco/broadcast.patch
ECO_CELLS    = eco/broadcast_cells.tcl
ECO_SIGNOFF  = signoff/trf_top_eco1.toml
ECO_NETLIST  = $(ECO_DIR)/synth/trf_top/trf_top.v

.PHONY: eco-band eco-source eco-start eco-synth eco-layout eco-gds eco-handoff eco-views eco-signoff eco-release \
        eco-hier eco-handoff-compare eco-masks eco-masks-moved eco

# --------------------------------------------------------------------
# Patched copy of the RTL, model, testbench and interface text
# --------------------------------------------------------------------

ECO_COPIED = rtl model tb doc/interface.rst design.json

eco-source:
	$(call run_if_changed,$(ECO_DIR)/source.sha,$(ECO_PATCH) flow/eco/eco.mk $(call design_files,design.json) \
	    model/trf_ref_model.sv tb/trf_tb.sv doc/interface.rst design.json,\
	    rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/doc && \
	    cp -r rtl model tb $(ECO_SOURCE)/ && cp doc/interface.rst $(ECO_SOURCE)/doc/ && cp design.json $(ECO_SOURCE)/ && \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log && \
	    python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $(ECO_DIR)/design.json,\
	    $(ECO_DIR)/design.json)

# --------------------------------------------------------------------
# Resynthesis of the patched top, as the reference of equivalence
# --------------------------------------------------------------------

eco-synth: eco-source
	@mkdir -p $(ECO_DIR)/synth/trf_top
	$(call run_if_changed,$(ECO_DIR)/synth.sha,$(SYNTH_INPUTS) constraints/trf_top.sdc $(ECO_DIR)/design.json \
	    $(call design_files,$(ECO_DIR)/design.json),\
	    $(call synthesize,trf_top,$(call design_files,$(ECO_DIR)/design.json),trf_tile,constraints/trf_top.sdc,$(ECO_DIR)/synth/trf_top),\
	    $(ECO_NETLIST))
	@python3 scripts/cell_counts.py $(ECO_NETLIST) trf_top_eco1

# --------------------------------------------------------------------
# The change on the routed 1.2 top
# --------------------------------------------------------------------

# The change is made on the released 1.2 top alone: its database and
# stream must have the checksums recorded at release
ECO_START_SUMS = eco/release_1_2.sha256

eco-start: top-gds
	@cd $(BUILD_DIR) && sha256sum --check --strict $(abspath $(ECO_START_SUMS)) \
	    || { echo "FAIL  the 1.2 top in $(BUILD_DIR) is not the released one"; exit 1; }

eco-layout: eco-start eco-synth
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(call run_if_changed,$(ECO_DIR)/layout.sha,flow/eco/eco_spares.tcl $(ECO_CELLS) $(TOP_COMMON) \
	    $(TOP_DIR)/9_final.odb $(TOP_DIR)/trf_top.spef,\
	    $(top_env) RESULTS_DIR=$(ECO_TOP_DIR) REPORTS_DIR=$(ECO_TOP_DIR)/reports TIMING_MODE=merged \
	    ECO_START=$(TOP_DIR)/9_final.odb ECO_START_SPEF=$(TOP_DIR)/trf_top.spef ECO_PATCH=$(ECO_CELLS) \
	    $(call layout_stage,flow/eco/eco_spares.tcl,$(ECO_TOP_DIR)/logs/eco_spares.log),\
	    $(ECO_TOP_DIR)/9_final.odb $(ECO_TOP_DIR)/9_final.def $(ECO_TOP_DIR)/trf_top.v $(ECO_TOP_DIR)/trf_top.spef \
	    $(ECO_TOP_DIR)/eco.guide $(ECO_TOP_DIR)/start.guide)

# The south band on the change's global routes, against its fixed
# capacity.  The stage routes only the touched nets on the 1.2 guides,
# so an edge counts as over only where the change's nets cross it.
eco-band: eco-layout
	@listed=$$(grep -sc '^eco_south_band ' signoff/pending || true); \
	if python3 scripts/band_capacity.py $(ECO_TOP_DIR)/9_final.def $(ECO_TOP_DIR)/eco.guide \
	       --base $(ECO_TOP_DIR)/start.guide \
	       --report $(ECO_TOP_DIR)/reports/eco_band.rpt --png $(ECO_TOP_DIR)/eco_band.png; then \
	    [ "$${listed:-0}" = 0 ] || { echo "FAIL  eco_south_band is listed in signoff/pending but passes"; exit 1; }; \
	else \
	    [ "$${listed:-0}" != 0 ] || exit 1; \
	    echo "LISTED  south band over its fixed capacity after the change, row eco_south_band in signoff/pending"; \
	fi

eco-gds: eco-layout top-gds
	$(call run_if_changed,$(ECO_DIR)/gds.sha,$(ECO_TOP_DIR)/9_final.def $(TILE_LEF) $(TILE_GDS) flow/top/gds_merge.py,\
	    LEF_FILES="$(TECH_LEF) $(SC_LEF) $(abspath $(TILE_LEF))" TILE_GDS="$(TILE_GDS)" \
	    $(KLAYOUT) -zz -rd def_file=$(ECO_TOP_DIR)/9_final.def -rd gds_file=$(ECO_TOP_DIR)/trf_top.gds \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -r flow/top/gds_merge.py > $(ECO_TOP_DIR)/logs/9_gds.log 2>&1,\
	    $(ECO_TOP_DIR)/trf_top.gds)

# --------------------------------------------------------------------
# Hand-off views of the changed top, and their committed copies
# --------------------------------------------------------------------

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff-top TOP_DIR=$(ECO_TOP_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
	    HANDOFF_WORK=$(ECO_DIR)/h_handoff HANDOFF_LEVELS=

# The changed top's Liberty views against flat timing of its hand-off
# netlist and parasitics with the 1.2 tiles
eco-handoff-compare: eco-handoff
	$(MAKE) --no-print-directory handoff-compare HANDOFF_TOP=$(ECO_DIR)/handoff/trf_top \
	    HANDOFF_WORK=$(ECO_DIR)/h_handoff

eco-views:
	@files="$$(ls $(ECO_DIR)/handoff/trf_top/*.lef $(ECO_DIR)/handoff/trf_top/*.lib 2> /dev/null)"; \
	[ $$(echo $$files | wc -w) = 4 ] || { echo "FAIL  $(ECO_DIR)/handoff/trf_top lacks its LEF and three Liberty views"; exit 1; }; \
	mkdir -p views/trf_top_eco1 && cp $$files views/trf_top_eco1/ && ls -l views/trf_top_eco1

# --------------------------------------------------------------------
# Masks that the change touches
# --------------------------------------------------------------------

# GDS layers that a change may touch: M2 to M7 and V1 to V6, which carry
# the signal routing.  Every other layer, M1 and the supply layers among
# them, must stay as it is.
ECO_LAYERS = 20 21 25 30 35 40 45 50 55 60 65 70

eco-masks: eco-gds
	$(PYTHON_EXE) scripts/gds_layer_xor.py --before $(TOP_DIR)/trf_top.gds --after $(ECO_TOP_DIR)/trf_top.gds \
	    --allowed $(ECO_LAYERS) --report $(ECO_DIR)/masks.rpt

# The 1.2 stream with one spare NAND2 moved by a site must fail
eco-masks-moved: top-gds
	$(PYTHON_EXE) scripts/gds_move_one.py $(TOP_DIR)/trf_top.gds $(ECO_DIR)/moved.gds NAND2x1
	@! $(PYTHON_EXE) scripts/gds_layer_xor.py --before $(TOP_DIR)/trf_top.gds --after $(ECO_DIR)/moved.gds \
	    --allowed $(ECO_LAYERS) --report $(ECO_DIR)/masks_moved.rpt > /dev/null \
	    || { echo "layer check passed a moved cell"; exit 1; }
	@grep '^FAIL' $(ECO_DIR)/masks_moved.rpt
	@echo "moved cell failed as it must"

# --------------------------------------------------------------------
# Sign-off of the change
# --------------------------------------------------------------------

eco-signoff: eco-handoff
	$(SIGNOFF) run -j $(THREADS) $(ECO_SIGNOFF) $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff

# The release bars on the changed top
eco-release: eco-handoff
	$(SIGNOFF) run -j $(THREADS) $(ECO_SIGNOFF) --release --out $(ECO_DIR)/release

# Flat timing and the clock across the hierarchy of the changed top with
# its eight 1.2 tiles
eco-hier: eco-layout
	$(MAKE) --no-print-directory hier-flat-timing hier-clock HIER_TOP_DIR=$(ECO_TOP_DIR) HIER_DIR=$(ECO_DIR)/hier

eco: eco-masks eco-masks-moved eco-band eco-signoff
