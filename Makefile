# ====================================================================
# Makefile   Finial-TRF synthesis, layout, views and checks
# ====================================================================

include tools/tools.mk
include flow/common/platform.mk

SHELL     = /bin/bash
BUILD_DIR = build
SYNTH_DIR = $(BUILD_DIR)/synth

.PHONY: model ci synth-tile synth-top

model:
	$(MAKE) -C model model

ci:
	tests/run_ci.sh

# --------------------------------------------------------------------
# Content-hashed steps
# --------------------------------------------------------------------

# $(call run_if_changed,STAMP,INPUTS,COMMAND,OUTPUTS) runs the command
# unless the SHA-256 of the inputs' contents equals the stamp and every
# output is there.  File dates play no part.
define run_if_changed
	@mkdir -p $(dir $(1))
	@for input in $(2); do [ -f $$input ] || { echo "missing input $$input"; exit 1; }; done; \
	sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	present=1; for output in $(4); do [ -f $$output ] || present=0; done; \
	if [ $$present = 1 ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	    echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    echo "$(notdir $(basename $(1))): running"; \
	    $(3) && echo $$sum > $(1); \
	fi
endef

# RTL file list of a design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

TILE_DESIGN  ?= designs/trf_tile.json
TOP_DESIGN   ?= design.json
TILE_RTL     ?= $(call design_files,$(TILE_DESIGN))
TOP_RTL      ?= $(call design_files,$(TOP_DESIGN))
TILE_NETLIST  = $(SYNTH_DIR)/trf_tile/trf_tile.v
TOP_NETLIST   = $(SYNTH_DIR)/trf_top/trf_top.v
SYNTH_INPUTS  = tools/synth.tcl tools/tools.mk flow/common/platform.mk $(GRADE_INPUTS)

synth-tile:
	@mkdir -p $(SYNTH_DIR)/trf_tile
	$(call run_if_changed,$(SYNTH_DIR)/trf_tile.sha,$(SYNTH_INPUTS) constraints/trf_tile.sdc $(TILE_RTL),\
	    $(call synthesize,trf_tile,$(TILE_RTL),,constraints/trf_tile.sdc,$(SYNTH_DIR)/trf_tile),$(TILE_NETLIST))
	@python3 scripts/cell_counts.py $(TILE_NETLIST) trf_tile

synth-top:
	@mkdir -p $(SYNTH_DIR)/trf_top
	$(call run_if_changed,$(SYNTH_DIR)/trf_top.sha,$(SYNTH_INPUTS) constraints/trf_top.sdc $(TOP_RTL),\
	    $(call synthesize,trf_top,$(TOP_RTL),trf_tile,constraints/trf_top.sdc,$(SYNTH_DIR)/trf_top),$(TOP_NETLIST))
	@python3 scripts/cell_counts.py $(TOP_NETLIST) trf_top

# --------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------

include flow/tile/tile.mk
-include flow/top/top.mk
include tests/checks.mk
include scripts/hier.mk
include scripts/census.mk
include flow/handoff/handoff.mk
include flow/grade/grade.mk

# --------------------------------------------------------------------
# Figures of the README, from the final layouts
# --------------------------------------------------------------------

figures:
	@mkdir -p doc/figures
	DEF_FILE=$(BUILD_DIR)/trf_top/9_final.def BLOCK_LEF=$(BUILD_DIR)/trf_tile/trf_tile.lef WIDTH=900 \
	    IMAGE=doc/figures/trf_top_final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/common/figure.tcl > $(BUILD_DIR)/figures_top.log 2>&1
	DEF_FILE=$(BUILD_DIR)/trf_tile/9_final.def WIDTH=300 \
	    IMAGE=doc/figures/trf_tile_final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/common/figure.tcl > $(BUILD_DIR)/figures_tile.log 2>&1
	python3 scripts/spare_picture.py --def $(BUILD_DIR)/trf_tile/9_final.def --lef $(SC_LEF) \
	    --image doc/figures/trf_tile_spares.png --scale 5
	python3 scripts/spare_picture.py --def $(BUILD_DIR)/trf_top/9_final.def --lef $(SC_LEF) $(TILE_LEF) \
	    --image doc/figures/trf_top_spares.png --scale 2.5

# --------------------------------------------------------------------
# Whole sign-off of both levels and the project's own checks
# --------------------------------------------------------------------

# The tile's run comes first, since the top's levels check reads it.
# Both grades' whole runs, the project's own checks on their layouts, the
# release bars of each level in a run of its own after its recorded run,
# and the checks of the one RTL.
# signoff/ is also a folder, so the target must be phony.
.PHONY: signoff figures
signoff:
	$(MAKE) tile-signoff
	$(MAKE) top-signoff
	$(MAKE) -k checks hier-checks hier-selftest tile-targets top-check top-band-final top-gate-copies power-check
	$(MAKE) release-bars
	$(MAKE) signoff-1g15
	$(MAKE) -k rtl-checks

# Drop maps of both levels at 1.25 times the peak-load power, from the
# drop of their whole sign-off runs at the peak-load workload and the SS
# supply of 0.63 V.  Red is the level's share of the 3% limit at that
# load, which is its sign-off limit (0.8% and 1.6%) times 1.25.
TILE_SIGNOFF_DIR ?= $(TILE_DIR)/signoff
TOP_SIGNOFF_DIR  ?= $(TOP_DIR)/signoff_full
GENERATED_DIR     = doc/generated

.PHONY: ir-maps integration-tables

ir-maps:
	@mkdir -p doc/figures $(GENERATED_DIR)
	python3 scripts/ir_map.py $(TILE_SIGNOFF_DIR)/ir/VDD.voltage.csv 0.63 doc/figures/trf_tile_ir_vdd_125.png \
	    --bin 0.25 --scale 1.25 --full-scale 1.0
	python3 scripts/ir_map.py $(TILE_SIGNOFF_DIR)/ir/VSS.voltage.csv 0.63 doc/figures/trf_tile_ir_vss_125.png \
	    --bin 0.25 --scale 1.25 --full-scale 1.0 --ground
	python3 scripts/ir_map.py $(TOP_SIGNOFF_DIR)/ir/VDD.voltage.csv 0.63 doc/figures/trf_top_ir_vdd_125.png \
	    --bin 1 --scale 1.25 --full-scale 2.0
	python3 scripts/ir_map.py $(TOP_SIGNOFF_DIR)/ir/VSS.voltage.csv 0.63 doc/figures/trf_top_ir_vss_125.png \
	    --bin 1 --scale 1.25 --full-scale 2.0 --ground
	python3 scripts/hier_ir_total.py --tile $(TILE_SIGNOFF_DIR) --top $(TOP_SIGNOFF_DIR) --scale 1.25 \
	    --table $(GENERATED_DIR)/ir_drop.rst --current-table $(GENERATED_DIR)/supply_current.rst

# Tables of the integration notes, from the final layouts in TILE_DIR and
# TOP_DIR and their sign-off runs.  The clock report runs at TT too,
# whose sequential libraries hier-top-inputs does not copy.
INTEGRATION_CORNERS = SS TT FF

integration-tables: ir-maps $(filter $(HIER_LIB_DIR)/%,$(call hier_libs,$(LIB_FILES_TT)))
	$(MAKE) --no-print-directory hier-clock HIER_CORNERS="$(INTEGRATION_CORNERS)" \
	    HIER_TILE_DIR=$(TILE_DIR) HIER_TOP_DIR=$(TOP_DIR)
	python3 scripts/clock_table.py --clock-dir $(HIER_DIR)/clock --corners $(INTEGRATION_CORNERS) \
	    --tile-dir $(TILE_DIR) --top-dir $(TOP_DIR) --tile-signoff $(TILE_SIGNOFF_DIR) \
	    --top-signoff $(TOP_SIGNOFF_DIR) --out $(GENERATED_DIR)
	python3 scripts/pin_table.py --tile-def $(TILE_DIR)/9_final.def --top-def $(TOP_DIR)/9_final.def \
	    --tile-signoff $(TILE_SIGNOFF_DIR) --top-signoff $(TOP_SIGNOFF_DIR) --out $(GENERATED_DIR)

# --------------------------------------------------------------------
# Every result from the committed files
# --------------------------------------------------------------------

# Layouts, the whole sign-off runs, the own checks, the hand-off views,
# the generated tables and pictures of the documents, the pin check and
# the census, of both grades.  A clean
# checkout that runs it leaves git status clean if nothing moved.
.PHONY: release
release:
	$(MAKE) signoff
	$(MAKE) handoff handoff-compare
	$(MAKE) integration-tables figures pins-check census
	$(MAKE) handoff-compare-1g15 census-1g15 figures-1g15 grade-worst-paths
