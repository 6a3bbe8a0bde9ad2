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

comma := ,

# The released layouts, each level alone and flat with the eight tiles,
# at SS in mode func, with the 1.15 GHz period and budgets: the 1.2 top
# (TOP_DIR) and the 1.2.1 top (ECO_TOP_DIR), which carries the broadcast.
# Every failing endpoint is written out and sorted into the classes of
# scripts/grade_paths.py.
GRADE_PATHS_DIR ?= $(BUILD_DIR)/grade_paths
GRADE_PATHS_ENV ?=

# $(call grade_paths_run,LEVEL,TOP DIR,LABEL[,TILE DIR])
grade_paths_run = TRF_GRADE=1g15 TIMING_MODE=func PATHS_LEVEL=$(1) $(GRADE_PATHS_ENV) \
                  PATHS_LIBS="$(call hier_libs,$(LIB_FILES_SS))" PATHS_TILE_LIB=$(or $(4),$(TILE_DIR))/trf_tile_ss.lib \
                  PATHS_TILE_NETLIST=$(or $(4),$(TILE_DIR))/trf_tile.v PATHS_TILE_SPEF=$(or $(4),$(TILE_DIR))/trf_tile.spef \
                  PATHS_TOP_NETLIST=$(2)/trf_top.v PATHS_TOP_SPEF=$(2)/trf_top.spef \
                  PATHS_OUT=$(GRADE_PATHS_DIR)/$(3)_1g15.setup.rpt PATHS_HOLD_OUT=$(GRADE_PATHS_DIR)/$(3)_1g15.hold.rpt \
                  $(HIER_STA) scripts/grade_paths.tcl > $(GRADE_PATHS_DIR)/$(3)_1g15.log 2>&1 \
                  || { tail -n 5 $(GRADE_PATHS_DIR)/$(3)_1g15.log; exit 1; }

GRADE_PATHS_RUNS = tile,$(TOP_DIR),tile top,$(TOP_DIR),top flat,$(TOP_DIR),flat \
                   top,$(ECO_TOP_DIR),top_1_2_1 flat,$(ECO_TOP_DIR),flat_1_2_1

.PHONY: grade-paths grade-worst-paths grade-worst-paths-run
grade-paths: $(HIER_SEQ_LIBS)
	@mkdir -p $(GRADE_PATHS_DIR)
	@for file in $(TILE_DIR)/trf_tile.v $(TILE_DIR)/trf_tile.spef $(TILE_DIR)/trf_tile_ss.lib \
	             $(TOP_DIR)/trf_top.v $(TOP_DIR)/trf_top.spef $(ECO_TOP_DIR)/trf_top.v $(ECO_TOP_DIR)/trf_top.spef; do \
	    [ -f $$file ] || { echo "FAIL  missing $$file"; exit 1; }; \
	done
	@status=0; pids=; \
	$(foreach run,$(GRADE_PATHS_RUNS),( $(call grade_paths_run,$(word 1,$(subst $(comma), ,$(run))),$(word 2,$(subst $(comma), ,$(run))),$(word 3,$(subst $(comma), ,$(run)))) ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 scripts/grade_paths.py --dir $(GRADE_PATHS_DIR) --grade 1g15 --levels tile,top,flat,top_1_2_1,flat_1_2_1 \
	    --out runs/grade_1g15_paths.rst

# The grade's own worst path at each level and flat, in the grade's make
grade-worst-paths:
	$(GRADE_1G15_MAKE) grade-worst-paths-run GRADE_PATHS_ENV="PATHS_SLACK_MAX=1000 PATHS_COUNT=1"

grade-worst-paths-run: $(HIER_SEQ_LIBS)
	@mkdir -p $(GRADE_PATHS_DIR)
	@status=0; pids=; \
	$(foreach level,tile top flat,( $(call grade_paths_run,$(level),$(TOP_DIR),worst_$(level)) ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 scripts/grade_paths.py --dir $(GRADE_PATHS_DIR) --grade 1g15 --levels worst_tile,worst_top,worst_flat \
	    --out $(GRADE_PATHS_DIR)/worst_paths.rst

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
# level (flow/common/leakage.tcl).  The tile keeps 10 ps in release 1.4:
# its gated input registers hold more L and SLVT cells than 1.3's, its
# leakage limit is 5% over 1.3's, and sign-off read its setup 2 to 6 ps
# above the flow's in each of 1.4's layouts.  The top keeps 15 ps, since
# its final extraction read 4 to 7 ps under the recovery's and flat
# timing fell to +4.7 ps with 10.
GRADE_1G15_LEAKAGE_MARGIN = 15
GRADE_1G15_TILE_LEAKAGE_MARGIN = 10
# Setup margin of the top's repair on extracted wires: sign-off read the
# broadcast to tile 7 11 ps under that extraction (first layout)
GRADE_1G15_TOP_ROUTED_MARGIN = 25
# Setup on the wires of the fresh route under which the top is repaired
# once more (ps)
GRADE_1G15_TOP_FRESH_MARGIN = 10
# Flops of a clock gate spread over more than this, in half perimeter,
# are pulled together after global placement (R14-3)
GRADE_1G15_GATE_SPREAD_UM = 40
# The kit's ICG*DC gates need about 107 ps of enable setup at SS against
# 60 ps for the others, and the input registers' gates take their enable
# late in the cycle
GRADE_1G15_GATE_DONT_USE = ICG*DC_ASAP7*
# Release 1.4.1 (runs/closure_1_4_1.rst).  The collision buffer's entry
# registers and the replay cells from them to the tiles' pins are drawn
# toward the middle of the south band by this factor of their distance
# from it after global placement (flow/top/6_place.tcl); a top clock
# gate's copy drives flops within this span in x (flow/top/7_cts.tcl);
# and the top's leaf clock drivers are sized in up to this many steps on
# the first extracted wires (flow/top/clock_balance.tcl).
GRADE_1G15_REPLAY_PULL = 0.7
GRADE_1G15_TOP_GATE_SPAN_UM = 40
GRADE_1G15_CLOCK_BALANCE = 100
GRADE_1G15_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_1G15_DIR) TRF_GRADE=1g15 \
                  GRADE_INPUTS="flow/grade/grade.mk designs/trf_tile_1g15.json designs/trf_top_1g15.json" \
                  FLOW_VTS="$(GRADE_1G15_VTS)" \
                  TILE_DESIGN=designs/trf_tile_1g15.json TOP_DESIGN=designs/trf_top_1g15.json \
                  TILE_SIGNOFF_CONFIG=signoff/trf_tile_1g15.toml TOP_SIGNOFF_CONFIG=signoff/trf_top_1g15.toml \
                  HANDOFF_VIEW_SUFFIX=_1g15 CORE_SITES=$(GRADE_1G15_TILE_SITES) \
                  SETUP_SLACK_MARGIN=$(GRADE_1G15_SETUP_MARGIN) LEAKAGE_MARGIN=$(GRADE_1G15_LEAKAGE_MARGIN) \
                  TILE_LEAKAGE_MARGIN=$(GRADE_1G15_TILE_LEAKAGE_MARGIN) \
                  CTS_GATE_WIDE_UM=$(GRADE_1G15_GATE_WIDE_UM) TOP_SETUP_MARGIN_ROUTED=$(GRADE_1G15_TOP_ROUTED_MARGIN) \
                  TOP_SETUP_MARGIN_FRESH=$(GRADE_1G15_TOP_FRESH_MARGIN) \
                  BAND_FRESH_ROUTE=1 GATE_SPREAD_UM=$(GRADE_1G15_GATE_SPREAD_UM) \
                  GATE_DONT_USE_CELLS="$(GRADE_1G15_GATE_DONT_USE)" SCAN_END_AT_PORT=1 SCAN_END_GROUP="u_input.*" \
                  TOP_GATE_SPAN_UM=$(GRADE_1G15_TOP_GATE_SPAN_UM) \
                  TOP_REPLAY_PULL=$(GRADE_1G15_REPLAY_PULL) TOP_CLOCK_BALANCE=$(GRADE_1G15_CLOCK_BALANCE)

.PHONY: tile-1g15 top-1g15 tile-1g15-signoff top-1g15-signoff handoff-1g15 grade-1g15-make \
        signoff-1g15 grade-release-bars checks-1g15 grade-power grade-power-kinds grade-power-split grade-gate-bench handoff-compare-1g15 census-1g15 figures-1g15 grade-figures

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

# --------------------------------------------------------------------
# The grade's bench on its RTL and on release 1.2's
# --------------------------------------------------------------------

# Every run of the locked broadcast bench must pass on the grade's RTL,
# and its run broadcast must fail on 1.2's RTL, which has no broadcast.
# The RTL's clock gate is the kit's cell, whose model is read with it.
GRADE_BENCH_DIR   = $(BUILD_DIR)/grade_bench
GRADE_BENCH_FILES = grade_1g15/model/trf_ref_model.sv tb/trf_tb_broadcast.sv
GRADE_BENCH_CELLS = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
grade_bench_runs  = $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", "@") \
                      for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/trf_top_1g15.json)

# $(call grade_bench,DESIGN,PLUSARGS,LOG)
grade_bench = THREADS=2 SIM_CELLS=$(GRADE_BENCH_CELLS) tools/simulate.sh trf_tb $(call design_files,$(1)) \
              $(GRADE_BENCH_FILES) $(2) > $(3) 2>&1

.PHONY: grade-bench
grade-bench:
	@mkdir -p $(GRADE_BENCH_DIR)
	@status=0; for token in $(grade_bench_runs); do \
	    run="$${token//@/ }"; log=$(GRADE_BENCH_DIR)/$$(echo $$token | tr -c 'a-z0-9\n' _).log; \
	    if $(call grade_bench,designs/trf_top_1g15.json,$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS  grade RTL, $$run"; \
	    else echo "FAIL  grade RTL, $$run (log $$log)"; status=1; fi; \
	done; exit $$status
	@if $(call grade_bench,design.json,+test=broadcast +seed=11,$(GRADE_BENCH_DIR)/release_1_2.log); then \
	    echo "FAIL  the bench passed on 1.2's RTL"; exit 1; fi
	@grep -q '^BENCH FAIL' $(GRADE_BENCH_DIR)/release_1_2.log || \
	    { echo "FAIL  the bench did not run on 1.2's RTL"; tail -n 5 $(GRADE_BENCH_DIR)/release_1_2.log; exit 1; }
	@echo "PASS  1.2's RTL fails the bench: $$(grep -m1 '^BENCH FAIL' $(GRADE_BENCH_DIR)/release_1_2.log)"

# --------------------------------------------------------------------
# Sign-off of the grade and its own checks
# --------------------------------------------------------------------

# Both levels' whole runs, then the checks of the 1.0 GHz grade on the
# grade's layouts, the band on the final guides, the pins, power and
# leakage against release 1.2, and the bench
# The release bars compare a run's figures with the record, so they run
# after the recorded whole runs, each in a run of its own
signoff-1g15:
	$(GRADE_1G15_MAKE) tile-signoff
	$(GRADE_1G15_MAKE) top-signoff
	$(MAKE) -k checks-1g15
	$(GRADE_1G15_MAKE) grade-release-bars

grade-release-bars:
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF_CONFIG) --release --out $(TILE_DIR)/signoff_release
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) --release --out $(TOP_DIR)/signoff_release

checks-1g15:
	$(GRADE_1G15_MAKE) -k checks hier-checks tile-targets top-check top-band-final
	$(MAKE) -k grade-power grade-power-kinds grade-power-split grade-bench grade-gate-bench

GRADE_1G15_POWER = $(GRADE_1G15_DIR)/grade_power.rst

# Release 1.4's targets: block, tile and the top's own power at the
# peak-load workload, and leakage at most 5% over release 1.3's whole
# runs (tile_1g15_signoff_2 and top_1g15_signoff_3: tile, top, block)
GRADE_1G15_POWER_TARGETS = --power-max 40.0 --tile-power-max 3.35 --top-power-max 13.10 \
                           --previous 0.0332,0.1679,0.4333 --rise 1.05

grade-power:
	python3 scripts/grade_power.py --tile $(GRADE_1G15_DIR)/trf_tile/signoff \
	    --top $(GRADE_1G15_DIR)/trf_top/signoff_full --base-tile $(TILE_SIGNOFF_DIR) \
	    --base-top $(TOP_SIGNOFF_DIR) $(GRADE_1G15_POWER_TARGETS) $(if $(wildcard signoff/pending),--pending signoff/pending) \
	    --table $(GRADE_1G15_POWER)

# The tile's sign-off power by part: input registers, their fan-out, the
# banks, the input gates and the clock, for the grade and for 1.2
grade-power-split:
	python3 scripts/power_split.py --netlist $(GRADE_1G15_DIR)/trf_tile/trf_tile.v \
	    --power $(GRADE_1G15_DIR)/trf_tile/signoff/power/instances.tsv --label "1.15 GHz grade tile" \
	    --out $(GRADE_1G15_DIR)/power_split_tile.rst
	python3 scripts/power_split.py --netlist $(TILE_DIR)/trf_tile.v \
	    --power $(TILE_SIGNOFF_DIR)/power/instances.tsv --label "1.0 GHz tile" \
	    --out $(GRADE_1G15_DIR)/power_split_tile_1_0.rst

# The input gating bench on the grade's RTL, on broken copies of its
# input stage and write select, and on 1.3's tile
grade-gate-bench:
	tests/targets/grade_gate_bench.sh $(BUILD_DIR)/grade_gate_bench

# Power by cell kind, 1.2 against the grade, at each level
grade-power-kinds:
	python3 scripts/power_by_kind.py --before $(TILE_DIR)/9_final.def $(TILE_SIGNOFF_DIR)/power/instances.tsv \
	    --after $(GRADE_1G15_DIR)/trf_tile/9_final.def $(GRADE_1G15_DIR)/trf_tile/signoff/power/instances.tsv \
	    --labels 1.2 1.4 > $(GRADE_1G15_DIR)/power_kinds_tile.txt
	python3 scripts/power_by_kind.py --before $(TOP_DIR)/9_final.def $(TOP_SIGNOFF_DIR)/power/instances.tsv \
	    --after $(GRADE_1G15_DIR)/trf_top/9_final.def $(GRADE_1G15_DIR)/trf_top/signoff_full/power/instances.tsv \
	    --labels 1.2 1.4 > $(GRADE_1G15_DIR)/power_kinds_top.txt
	@cat $(GRADE_1G15_DIR)/power_kinds_tile.txt $(GRADE_1G15_DIR)/power_kinds_top.txt

# Hand-off views of the grade, their pins against release 1.0 and the
# top's Liberty against flat timing
handoff-compare-1g15:
	$(GRADE_1G15_MAKE) handoff handoff-compare pins-check

census-1g15:
	$(GRADE_1G15_MAKE) census

# Pictures of the grade's final layouts, drawn in the grade's make for
# its SLVT cells
figures-1g15:
	$(GRADE_1G15_MAKE) grade-figures

grade-figures:
	@mkdir -p doc/figures
	DEF_FILE=$(TOP_DIR)/9_final.def BLOCK_LEF=$(TILE_DIR)/trf_tile.lef WIDTH=900 \
	    IMAGE=doc/figures/trf_top$(HANDOFF_VIEW_SUFFIX)_final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/common/figure.tcl > $(BUILD_DIR)/figures_top.log 2>&1
	DEF_FILE=$(TILE_DIR)/9_final.def WIDTH=300 \
	    IMAGE=doc/figures/trf_tile$(HANDOFF_VIEW_SUFFIX)_final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/common/figure.tcl > $(BUILD_DIR)/figures_tile.log 2>&1

# --------------------------------------------------------------------
# The top's clock paths and SLVT cells, for the closure record
# --------------------------------------------------------------------

# Flat with the eight tiles at SS, from the inputs of a grade build's
# checks across the hierarchy: CLOSURE_BUILD is that build's grade
# folder, CLOSURE_SDC the top's SDC of the same commit, CLOSURE_LABEL the
# release.  make closure-tables CLOSURE_BUILD=/path/build/1g15 \
#   CLOSURE_SDC=/path/constraints/trf_top.sdc CLOSURE_LABEL=1.3
CLOSURE_BUILD ?= $(GRADE_1G15_DIR)
CLOSURE_SDC   ?= constraints/trf_top.sdc
CLOSURE_LABEL ?= this
CLOSURE_DIR    = $(BUILD_DIR)/closure
CLOSURE_TOP_NETLIST ?= $(CLOSURE_BUILD)/hier/inputs/trf_top.v
CLOSURE_TOP_SPEF    ?= $(CLOSURE_BUILD)/hier/inputs/trf_top.spef
CLOSURE_VT_OUT      ?= $(CLOSURE_DIR)/slvt_$(CLOSURE_LABEL).tsv
CLOSURE_LIBS   = $(foreach lib,$(foreach vt,$(GRADE_1G15_VTS),$(call asap7_libs,$(vt),SS)),$(if $(findstring _SEQ_,$(lib)),$(CLOSURE_BUILD)/hier/liberty/$(notdir $(lib)),$(lib)))

.PHONY: closure-tables
closure-tables:
	@mkdir -p $(CLOSURE_DIR)
	TRF_GRADE=1g15 HIER_LIBS="$(CLOSURE_LIBS)" \
	    HIER_TILE_NETLIST=$(CLOSURE_BUILD)/hier/inputs/trf_tile.v HIER_TILE_SPEF=$(CLOSURE_BUILD)/hier/inputs/trf_tile.spef \
	    HIER_TOP_NETLIST=$(CLOSURE_TOP_NETLIST) HIER_TOP_SPEF=$(CLOSURE_TOP_SPEF) \
	    CLOSURE_SDC=$(CLOSURE_SDC) CLOSURE_CLOCK_OUT=$(CLOSURE_DIR)/clock_$(CLOSURE_LABEL).tsv \
	    CLOSURE_VT_OUT=$(CLOSURE_VT_OUT) \
	    $(HIER_STA) scripts/closure_tables.tcl > $(CLOSURE_DIR)/tables_$(CLOSURE_LABEL).log 2>&1 \
	    || { tail -n 5 $(CLOSURE_DIR)/tables_$(CLOSURE_LABEL).log; exit 1; }
	@tail -n 1 $(CLOSURE_DIR)/tables_$(CLOSURE_LABEL).log

# The same clock table on the top's tree stage, with the top's wires
# estimated from placement as the tree builder saw them (no SLVT table)
.PHONY: closure-tables-at-tree
closure-tables-at-tree:
	@mkdir -p $(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL)
	HIER_OUT=$(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL) HIER_TOP_DEF=$(CLOSURE_BUILD)/trf_top/7_cts.def \
	    HIER_TILE_LEF=$(CLOSURE_BUILD)/trf_tile/trf_tile.lef HIER_TILE_LIB_SS=$(CLOSURE_BUILD)/trf_tile/trf_tile_ss.lib \
	    HIER_LIBS_SS="$(CLOSURE_LIBS)" SC_LEF="$(foreach vt,$(GRADE_1G15_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	    $(HIER_OPENROAD) scripts/hier_top_estimate.tcl > $(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL).log 2>&1 \
	    || { tail -n 5 $(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL).log; exit 1; }
	$(MAKE) --no-print-directory closure-tables CLOSURE_LABEL=at_tree_$(CLOSURE_LABEL) CLOSURE_VT_OUT=none \
	    CLOSURE_TOP_NETLIST=$(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL)/trf_top.v \
	    CLOSURE_TOP_SPEF=$(CLOSURE_DIR)/at_tree_$(CLOSURE_LABEL)/trf_top.spef

# Spread in x of the flops under each of the top's clock gate copies
.PHONY: closure-gate-spans
closure-gate-spans:
	@mkdir -p $(CLOSURE_DIR)
	CLOSURE_ODB=$(CLOSURE_BUILD)/trf_top/9_final.odb CLOSURE_SPANS_OUT=$(CLOSURE_DIR)/gate_spans_$(CLOSURE_LABEL).tsv \
	    $(HIER_PNR) scripts/closure_gate_spans.tcl > $(CLOSURE_DIR)/gate_spans_$(CLOSURE_LABEL).log 2>&1 \
	    || { tail -n 5 $(CLOSURE_DIR)/gate_spans_$(CLOSURE_LABEL).log; exit 1; }
	@tail -n 1 $(CLOSURE_DIR)/gate_spans_$(CLOSURE_LABEL).log
