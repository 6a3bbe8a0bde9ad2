# ====================================================================
# grade.mk   The 1.15 GHz grade: its build, checks and the timing of
#            the 1.0 GHz layouts at its constraints
# ====================================================================

# The constraints read TRF_GRADE for the func period and the port
# budgets.  It is 1g0 here whatever the shell holds, and the grade's
# targets set it on the command line.
TRF_GRADE = 1g0
export TRF_GRADE

# --------------------------------------------------------------------
# Paths of the 1.0 GHz layouts at the grade's constraints
# --------------------------------------------------------------------

# The released layouts in TILE_DIR and TOP_DIR, each level alone and flat
# with the eight tiles, at SS in mode func, with the 1.15 GHz period and
# budgets.  Every failing endpoint is written out and sorted into the
# classes of scripts/grade_paths.py.
GRADE_PATHS_DIR ?= $(BUILD_DIR)/grade_paths
GRADE_PATHS_FROM ?= 1g0

# $(call grade_paths_run,LEVEL,GRADE)
grade_paths_run = TRF_GRADE=$(2) TIMING_MODE=func PATHS_LEVEL=$(1) \
                  PATHS_LIBS="$(call hier_libs,$(LIB_FILES_SS))" PATHS_TILE_LIB=$(TILE_DIR)/trf_tile_ss.lib \
                  PATHS_TILE_NETLIST=$(TILE_DIR)/trf_tile.v PATHS_TILE_SPEF=$(TILE_DIR)/trf_tile.spef \
                  PATHS_TOP_NETLIST=$(TOP_DIR)/trf_top.v PATHS_TOP_SPEF=$(TOP_DIR)/trf_top.spef \
                  PATHS_OUT=$(GRADE_PATHS_DIR)/$(1)_$(2).setup.rpt PATHS_HOLD_OUT=$(GRADE_PATHS_DIR)/$(1)_$(2).hold.rpt \
                  $(HIER_STA) scripts/grade_paths.tcl > $(GRADE_PATHS_DIR)/$(1)_$(2).log 2>&1 \
                  || { tail -n 5 $(GRADE_PATHS_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: grade-paths
grade-paths: $(HIER_SEQ_LIBS)
	@mkdir -p $(GRADE_PATHS_DIR)
	@for level in tile top flat; do \
	    for file in $(TILE_DIR)/trf_tile.v $(TILE_DIR)/trf_tile.spef $(TILE_DIR)/trf_tile_ss.lib \
	                $(TOP_DIR)/trf_top.v $(TOP_DIR)/trf_top.spef; do \
	        [ -f $$file ] || { echo "FAIL  missing $$file"; exit 1; }; \
	    done; \
	done
	@status=0; \
	( $(call grade_paths_run,tile,1g15) ) & tile=$$!; \
	( $(call grade_paths_run,top,1g15) ) & top=$$!; \
	( $(call grade_paths_run,flat,1g15) ) & flat=$$!; \
	for pid in $$tile $$top $$flat; do wait $$pid || status=1; done; exit $$status
	python3 scripts/grade_paths.py --dir $(GRADE_PATHS_DIR) --grade 1g15 --out $(GRADE_PATHS_DIR)/classes.rst

# --------------------------------------------------------------------
# The grade's build
# --------------------------------------------------------------------

# Every grade target runs the 1.0 GHz grade's own target in a make of
# its own, with the grade's design descriptions, sign-off configurations,
# thresholds and build folder.  The sign-off configurations name that
# folder, so BUILD_DIR stays build.
GRADE_1G15_DIR  = build/1g15
GRADE_1G15_VTS = R L SL
# The tile's core of 1.0 GHz, 49.248 um of 0.054 um sites
GRADE_1G15_TILE_SITES = 912
# Setup margin of the tile's repair, for the gap between the flow's timing and
# sign-off's
GRADE_1G15_SETUP_MARGIN = 10
# A bank clock gate whose 16 flops spread over 97 um (half perimeter)
# drove them at a 63.6 ps edge at TT, over the 60 ps limit, and a stronger
# gate cell gave 68.6 ps (sign-off of the tile's first two layouts); the
# widest of release 1.2 spread over 87 um.  Gates over 70 um get buffers
# below them.
GRADE_1G15_GATE_WIDE_UM = 70
# Setup slack that the threshold recovery of the final stage keeps at each
# level (flow/common/leakage.tcl)
GRADE_1G15_LEAKAGE_MARGIN = 15
# Setup margin of the top's repair on extracted wires: sign-off read the
# broadcast to tile 7 11 ps under that extraction (first layout)
GRADE_1G15_TOP_ROUTED_MARGIN = 25
GRADE_1G15_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_1G15_DIR) TRF_GRADE=1g15 \
                  GRADE_INPUTS="flow/grade/grade.mk designs/trf_tile_1g15.json designs/trf_top_1g15.json" \
                  FLOW_VTS="$(GRADE_1G15_VTS)" \
                  TILE_DESIGN=designs/trf_tile_1g15.json TOP_DESIGN=designs/trf_top_1g15.json \
                  TILE_SIGNOFF_CONFIG=signoff/trf_tile_1g15.toml TOP_SIGNOFF_CONFIG=signoff/trf_top_1g15.toml \
                  HANDOFF_VIEW_SUFFIX=_1g15 CORE_SITES=$(GRADE_1G15_TILE_SITES) \
                  SETUP_SLACK_MARGIN=$(GRADE_1G15_SETUP_MARGIN) LEAKAGE_MARGIN=$(GRADE_1G15_LEAKAGE_MARGIN) \
                  CTS_GATE_WIDE_UM=$(GRADE_1G15_GATE_WIDE_UM) TOP_SETUP_MARGIN_ROUTED=$(GRADE_1G15_TOP_ROUTED_MARGIN)

.PHONY: tile-1g15 top-1g15 tile-1g15-signoff top-1g15-signoff handoff-1g15 grade-1g15-make

tile-1g15:
	$(GRADE_1G15_MAKE) tile

top-1g15:
	$(GRADE_1G15_MAKE) top

tile-1g15-signoff:
	$(GRADE_1G15_MAKE) tile-signoff

top-1g15-signoff:
	$(GRADE_1G15_MAKE) top-signoff

handoff-1g15:
	$(GRADE_1G15_MAKE) handoff

# Any other target in the grade: make grade-1g15-make GRADE_TARGET=top-report STAGE=6_place
grade-1g15-make:
	$(GRADE_1G15_MAKE) $(GRADE_TARGET)
