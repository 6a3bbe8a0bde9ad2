# ====================================================================
# grade.mk   The grades: the 1.15 GHz build, each grade's power check
#            and release bars, the benches of the one RTL and the
#            closure tables
# ====================================================================

# --------------------------------------------------------------------
# Worst paths of the grade's layouts
# --------------------------------------------------------------------

# Each level alone and flat with the eight tiles, at SS in mode func,
# with the 1.15 GHz period and budgets, sorted into the classes of
# scripts/grade_paths.py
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
# The grade's layout settings stand by stage in flow/tile/config.mk,
# flow/top/config.tcl and flow/common/platform.mk, each beside the 1.0
# GHz value; TRF_GRADE picks them.
GRADE_1G15_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_1G15_DIR) TRF_GRADE=1g15 \
                  GRADE_INPUTS="flow/grade/grade.mk designs/trf_tile_1g15.json designs/trf_top_1g15.json" \
                  TILE_DESIGN=designs/trf_tile_1g15.json TOP_DESIGN=designs/trf_top_1g15.json \
                  TILE_SIGNOFF_CONFIG=signoff/trf_tile_1g15.toml TOP_SIGNOFF_CONFIG=signoff/trf_top_1g15.toml \
                  HANDOFF_VIEW_SUFFIX=_1g15 HIER_TOP_MAX_SKEW_PS=45

.PHONY: tile-1g15 top-1g15 tile-1g15-signoff top-1g15-signoff handoff-1g15 grade-1g15-make \
        signoff-1g15 handoff-compare-1g15 census-1g15 figures-1g15 grade-figures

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
# Benches of the one RTL and its committed broken copies
# --------------------------------------------------------------------

# Every run of the locked broadcast bench must pass on the RTL, and its
# run broadcast must fail on the committed copy whose broadcast term is
# removed (tests/broken/no_broadcast), which must differ from the RTL in
# that line alone.  The RTL's clock gate is the kit's cell, whose model
# is read with it.
RTL_BENCH_DIR    = $(BUILD_DIR)/rtl_bench
RTL_BENCH_FILES  = model/trf_ref_model.sv tb/trf_tb_broadcast.sv
RTL_BENCH_CELLS  = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
NO_BROADCAST_TOP = tests/broken/no_broadcast/trf_top.sv
rtl_bench_runs   = $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", "@") \
                       for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

# $(call rtl_bench,FILES,PLUSARGS,LOG)
rtl_bench = THREADS=2 SIM_CELLS=$(RTL_BENCH_CELLS) tools/simulate.sh trf_tb $(1) $(RTL_BENCH_FILES) $(2) > $(3) 2>&1

.PHONY: rtl-bench gate-bench rtl-checks
rtl-bench:
	@mkdir -p $(RTL_BENCH_DIR)
	@status=0; for token in $(rtl_bench_runs); do \
	    run="$${token//@/ }"; log=$(RTL_BENCH_DIR)/$$(echo $$token | tr -c 'a-z0-9\n' _).log; \
	    if $(call rtl_bench,$(call design_files,design.json),$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS  RTL, $$run"; \
	    else echo "FAIL  RTL, $$run (log $$log)"; status=1; fi; \
	done; exit $$status
	@[ "$$(diff rtl/trf_top.sv $(NO_BROADCAST_TOP) | grep -c '^>')" = 1 ] \
	    && diff rtl/trf_top.sv $(NO_BROADCAST_TOP) | grep -q '^>   assign ld_steer_target = ld_target_q;  // broken copy' \
	    || { echo "FAIL  $(NO_BROADCAST_TOP) is not the RTL with the broadcast term removed"; exit 1; }
	@if $(call rtl_bench,$(subst rtl/trf_top.sv,$(NO_BROADCAST_TOP),$(call design_files,design.json)),+test=broadcast +seed=11,$(RTL_BENCH_DIR)/no_broadcast.log); then \
	    echo "FAIL  the bench passed on the copy without the broadcast term"; exit 1; fi
	@grep -q '^BENCH FAIL' $(RTL_BENCH_DIR)/no_broadcast.log || \
	    { echo "FAIL  the bench did not run on the copy without the broadcast term"; tail -n 5 $(RTL_BENCH_DIR)/no_broadcast.log; exit 1; }
	@echo "PASS  the copy without the broadcast term fails the bench: $$(grep -m1 '^BENCH FAIL' $(RTL_BENCH_DIR)/no_broadcast.log)"

# The input gating bench on the RTL, on broken copies of its input stage
# and write select, and on the committed ungated copy
gate-bench:
	tests/targets/gate_bench.sh $(BUILD_DIR)/gate_bench

rtl-checks: rtl-bench gate-bench

# --------------------------------------------------------------------
# Power, leakage and threshold mix of a grade
# --------------------------------------------------------------------

# Release 1.2's figures, typed in from the design specification's
# release notes (release 1.3 section): leakage at SS of the tile, the
# top's own cells and the block, and power at the peak-load workload
BASE_1_2_LEAKAGE = 0.0305,0.0956,0.339
BASE_1_2_POWER   = 3.490,11.293,39.213

# Targets of release 2.0 at 1.0 GHz: block, tile and the top's own power
# at the peak-load workload, and leakage at most 5% over 1.2's.  At 1.15
# GHz, release 2.1's: block 39.30 mW, the top's own 13.00 mW, and leakage
# at most 5% over release 2.0's whole runs (tile_1g15_signoff_5 and
# top_1g15_signoff_6: 0.0327, 0.1076 and 0.3694 mW, tile, top, block).
POWER_TARGETS_1g0  = --power-max 35.0 --tile-power-max 2.95 --top-power-max 11.40 \
                     --previous $(BASE_1_2_LEAKAGE) --rise 1.05
POWER_TARGETS_1g15 = --power-max 39.30 --tile-power-max 3.35 --top-power-max 13.00 \
                     --previous 0.0327,0.1076,0.3694 --rise 1.05

.PHONY: power-check power-compare power-compare-run release-bars
power-check:
	python3 scripts/grade_power.py --tile $(TILE_DIR)/signoff --top $(TOP_DIR)/signoff_full \
	    --base-leakage $(BASE_1_2_LEAKAGE) --base-power $(BASE_1_2_POWER) $(POWER_TARGETS_$(TRF_GRADE)) \
	    $(if $(wildcard signoff/pending),--pending signoff/pending --key-prefix power-$(TRF_GRADE)) \
	    --table $(BUILD_DIR)/power_check.rst

# Power by part of the tile (input registers, their fan-out, the banks,
# the input gates and the clock) and by cell kind at each level, against
# a build of release 1.2 with its sign-off runs: make power-compare
# BASE_1_2_BUILD=/path/build, whose trf_tile/signoff and
# trf_top/signoff_full hold at least the power check's output
BASE_1_2_BUILD ?=
power-compare:
	@[ -n "$(BASE_1_2_BUILD)" ] || { echo "FAIL  set BASE_1_2_BUILD to a build of release 1.2"; exit 1; }
	$(MAKE) --no-print-directory power-compare-run POWER_COMPARE_LABEL=1g0
	$(GRADE_1G15_MAKE) power-compare-run POWER_COMPARE_LABEL=1g15

power-compare-run:
	python3 scripts/power_split.py --netlist $(TILE_DIR)/trf_tile.v \
	    --power $(TILE_DIR)/signoff/power/instances.tsv --label "2.0 tile, $(POWER_COMPARE_LABEL)" \
	    --out $(BUILD_DIR)/power_split_tile.rst
	python3 scripts/power_split.py --netlist $(BASE_1_2_BUILD)/trf_tile/trf_tile.v \
	    --power $(BASE_1_2_BUILD)/trf_tile/signoff/power/instances.tsv --label "1.2 tile" \
	    --out $(BUILD_DIR)/power_split_tile_1_2.rst
	python3 scripts/power_by_kind.py --before $(BASE_1_2_BUILD)/trf_tile/9_final.def \
	    $(BASE_1_2_BUILD)/trf_tile/signoff/power/instances.tsv \
	    --after $(TILE_DIR)/9_final.def $(TILE_DIR)/signoff/power/instances.tsv \
	    --labels 1.2 2.0 > $(BUILD_DIR)/power_kinds_tile.txt
	python3 scripts/power_by_kind.py --before $(BASE_1_2_BUILD)/trf_top/9_final.def \
	    $(BASE_1_2_BUILD)/trf_top/signoff_full/power/instances.tsv \
	    --after $(TOP_DIR)/9_final.def $(TOP_DIR)/signoff_full/power/instances.tsv \
	    --labels 1.2 2.0 > $(BUILD_DIR)/power_kinds_top.txt
	@cat $(BUILD_DIR)/power_split_tile.rst $(BUILD_DIR)/power_split_tile_1_2.rst \
	    $(BUILD_DIR)/power_kinds_tile.txt $(BUILD_DIR)/power_kinds_top.txt

# The release bars compare a run's figures with the record, so they run
# after the recorded whole runs, each level in a run of its own
release-bars:
	$(SIGNOFF) run -j $(THREADS) $(TILE_SIGNOFF_CONFIG) --release --out $(TILE_DIR)/signoff_release
	$(SIGNOFF) run -j $(THREADS) $(TOP_SIGNOFF_CONFIG) --release --out $(TOP_DIR)/signoff_release

# --------------------------------------------------------------------
# Sign-off of the 1.15 GHz grade and its own checks
# --------------------------------------------------------------------

# Both levels' whole runs, the project's own checks on the grade's
# layouts, and the release bars
signoff-1g15:
	$(GRADE_1G15_MAKE) tile-signoff
	$(GRADE_1G15_MAKE) top-signoff
	$(GRADE_1G15_MAKE) -k checks hier-checks tile-targets top-check top-band-final top-gate-copies power-check
	$(GRADE_1G15_MAKE) release-bars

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
CLOSURE_VTS    = R L SL
CLOSURE_LIBS   = $(foreach lib,$(foreach vt,$(CLOSURE_VTS),$(call asap7_libs,$(vt),SS)),$(if $(findstring _SEQ_,$(lib)),$(CLOSURE_BUILD)/hier/liberty/$(notdir $(lib)),$(lib)))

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
	    HIER_LIBS_SS="$(CLOSURE_LIBS)" SC_LEF="$(foreach vt,$(CLOSURE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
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
