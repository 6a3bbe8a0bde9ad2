# ====================================================================
# hier.mk   Checks across the hierarchy and the level targets
# ====================================================================

BUILD_DIR    ?= build
HIER_DIR      = $(BUILD_DIR)/hier
HIER_THREADS ?= 2

# Timer of the flat timing and the clock report; its command, and that of
# the top's estimate (HIER_OPENROAD), are set in tools/tools.mk
HIER_STA      = $(HIER_PNR)

HIER_CORNERS ?= SS FF
HIER_MODES   ?= func shift

.PHONY: hier-checks hier-flat-timing hier-clock hier-vt hier-ir hier-top-inputs hier-selftest

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

HIER_TILE_DIR     = $(BUILD_DIR)/trf_tile
HIER_TOP_DIR      = $(BUILD_DIR)/trf_top
HIER_TILE_NETLIST = $(HIER_TILE_DIR)/trf_tile.v
HIER_TILE_SPEF    = $(HIER_TILE_DIR)/trf_tile.spef

# The routed top where its netlist and SPEF exist, else its last placed
# stage with parasitics estimated from placement
ifeq ($(words $(wildcard $(HIER_TOP_DIR)/trf_top.v $(HIER_TOP_DIR)/trf_top.spef)),2)
HIER_TOP_NETLIST = $(HIER_TOP_DIR)/trf_top.v
HIER_TOP_SPEF    = $(HIER_TOP_DIR)/trf_top.spef
HIER_TOP_SOURCE  = routed
else
HIER_TOP_DEF    ?= $(lastword $(foreach stage,6_place 7_cts 8_route 9_final,$(wildcard $(HIER_TOP_DIR)/$(stage).def)))
HIER_TOP_NETLIST = $(HIER_DIR)/top_estimate/trf_top.v
HIER_TOP_SPEF    = $(HIER_DIR)/top_estimate/trf_top.spef
HIER_TOP_SOURCE  = estimated from $(HIER_TOP_DEF)
endif

# Every session of a run reads one copy of the layouts, which keeps its
# file dates, since the levels can be rebuilt while the checks run
HIER_INPUTS     = $(HIER_TILE_NETLIST) $(HIER_TILE_SPEF) $(HIER_TOP_NETLIST) $(HIER_TOP_SPEF)
HIER_INPUT_DIR  = $(HIER_DIR)/inputs
hier_input      = $(HIER_INPUT_DIR)/$(notdir $(1))
hier_design_env = HIER_TILE_NETLIST=$(call hier_input,$(HIER_TILE_NETLIST)) \
                  HIER_TILE_SPEF=$(call hier_input,$(HIER_TILE_SPEF)) \
                  HIER_TOP_NETLIST=$(call hier_input,$(HIER_TOP_NETLIST)) \
                  HIER_TOP_SPEF=$(call hier_input,$(HIER_TOP_SPEF))

# Sign-off folders of whole runs, with ir/ and report.json
HIER_TILE_SIGNOFF ?= $(firstword $(wildcard $(HIER_TILE_DIR)/signoff $(BUILD_DIR)/signoff/trf_tile) $(HIER_TILE_DIR)/signoff)
HIER_TOP_SIGNOFF  ?= $(firstword $(wildcard $(HIER_TOP_DIR)/signoff_full $(BUILD_DIR)/signoff/trf_top) $(HIER_TOP_DIR)/signoff_full)

# --------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------

# The timer passes no clock edge through a clock gate whose test enable
# is held high, so mode shift would leave the bank flops untimed.  The
# sequential libraries are read from copies without that arc condition.
HIER_LIB_DIR = $(HIER_DIR)/liberty
hier_libs    = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HIER_LIB_DIR)/$(notdir $(lib)),$(lib)))
HIER_SEQ_LIBS = $(filter $(HIER_LIB_DIR)/%,$(call hier_libs,$(LIB_FILES_SS) $(LIB_FILES_FF)))

$(HIER_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# --------------------------------------------------------------------
# Top netlist and parasitics
# --------------------------------------------------------------------

hier-top-inputs: $(HIER_SEQ_LIBS)
	@echo "top: $(HIER_TOP_SOURCE)"
ifneq ($(HIER_TOP_SOURCE),routed)
	@[ -n "$(HIER_TOP_DEF)" ] || { echo "FAIL  no placed top database under $(HIER_TOP_DIR)"; exit 1; }
	$(call run_if_changed,$(HIER_DIR)/top_estimate.sha,$(HIER_TOP_DEF) $(HIER_TILE_DIR)/trf_tile.lef scripts/hier_top_estimate.tcl,\
	    mkdir -p $(HIER_DIR)/top_estimate && HIER_OUT=$(HIER_DIR)/top_estimate HIER_TOP_DEF=$(HIER_TOP_DEF) \
	    HIER_TILE_LEF=$(HIER_TILE_DIR)/trf_tile.lef HIER_TILE_LIB_SS=$(HIER_TILE_DIR)/trf_tile_ss.lib \
	    HIER_LIBS_SS="$(call hier_libs,$(LIB_FILES_SS))" \
	    $(HIER_OPENROAD) scripts/hier_top_estimate.tcl > $(HIER_DIR)/top_estimate.log 2>&1,\
	    $(HIER_TOP_NETLIST) $(HIER_TOP_SPEF))
endif
ifeq ($(HIER_KEEP_INPUTS),)
	@mkdir -p $(HIER_INPUT_DIR)
	@for input in $(HIER_INPUTS); do \
	    [ -f $$input ] || { echo "FAIL  missing $$input"; exit 1; }; \
	    cp -p $$input $(HIER_INPUT_DIR)/; \
	    echo "read $$input ($$(date -u -r $$input '+%Y-%m-%d %H:%M') UTC)"; \
	done
endif

# --------------------------------------------------------------------
# Flat timing, every corner and mode
# --------------------------------------------------------------------

# Test of the check itself: make hier-flat-timing HIER_PERIOD_PS=800
HIER_PERIOD_PS ?=

# $(call hier_flat,CORNER,MODE)
hier_flat = HIER_CORNER=$(1) TIMING_MODE=$(2) HIER_PERIOD_PS=$(HIER_PERIOD_PS) \
            HIER_LIBS="$(call hier_libs,$(LIB_FILES_$(1)))" HIER_REPORT=$(HIER_DIR)/flat/$(2)_$(1).rpt \
            $(hier_design_env) $(HIER_STA) scripts/hier_flat_timing.tcl > $(HIER_DIR)/flat/$(2)_$(1).log 2>&1 \
            || status=1; tail -n 1 $(HIER_DIR)/flat/$(2)_$(1).log;

hier-flat-timing: hier-top-inputs
	@mkdir -p $(HIER_DIR)/flat
	@status=0; \
	$(foreach corner,$(HIER_CORNERS),$(foreach mode,$(HIER_MODES),$(call hier_flat,$(corner),$(mode)))) \
	echo "reports in $(HIER_DIR)/flat"; exit $$status

# --------------------------------------------------------------------
# Clock insertion delay and skew
# --------------------------------------------------------------------

# Register spread limits of the specification; the 1.15 GHz grade's make
# sets the top's to release 2.1's target of 45 ps (flow/grade/grade.mk)
HIER_TILE_MAX_SKEW_PS ?= 50
HIER_TOP_MAX_SKEW_PS  ?= 50

# $(call hier_clock,LEVEL,DESIGN,CORNER,LIMIT)
hier_clock = HIER_LEVEL=$(1) HIER_DESIGN=$(2) HIER_CORNER=$(3) HIER_MAX_SKEW_PS=$(4) \
             HIER_PENDING=$(wildcard signoff/pending) \
             HIER_LIBS="$(call hier_libs,$(LIB_FILES_$(3)))" HIER_REPORT=$(HIER_DIR)/clock/$(1)_$(3).rpt \
             HIER_SUMMARY=$(HIER_DIR)/clock/$(1)_$(3).summary HIER_TILE_SUMMARY=$(HIER_DIR)/clock/tile_$(3).summary \
             $(hier_design_env) $(HIER_STA) scripts/hier_clock_report.tcl > $(HIER_DIR)/clock/$(1)_$(3).log 2>&1 \
             || status=1; grep -E "^(PASS|FAIL|OPEN)" $(HIER_DIR)/clock/$(1)_$(3).log || tail -n 3 $(HIER_DIR)/clock/$(1)_$(3).log;

hier-clock: hier-top-inputs
	@mkdir -p $(HIER_DIR)/clock
	@status=0; \
	$(foreach corner,$(HIER_CORNERS),$(call hier_clock,tile,trf_tile,$(corner),$(HIER_TILE_MAX_SKEW_PS))) \
	$(foreach corner,$(HIER_CORNERS),$(call hier_clock,top,trf_top,$(corner),$(HIER_TOP_MAX_SKEW_PS))) \
	echo "reports in $(HIER_DIR)/clock"; exit $$status

# --------------------------------------------------------------------
# Threshold-voltage share and IR drop
# --------------------------------------------------------------------

hier-vt: hier-top-inputs
	python3 scripts/hier_vt_share.py --copies 8 trf_tile=$(call hier_input,$(HIER_TILE_NETLIST)) \
	    trf_top=$(call hier_input,$(HIER_TOP_NETLIST))

hier-ir:
	python3 scripts/hier_ir_total.py --tile $(HIER_TILE_SIGNOFF) --top $(HIER_TOP_SIGNOFF)

# Every check on one copy of the layouts, each run even when one before
# it fails
hier-checks: hier-top-inputs
	@status=0; \
	for check in hier-flat-timing hier-clock hier-vt hier-ir; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check HIER_KEEP_INPUTS=1 \
	        || { status=1; echo "FAIL  $$check"; }; \
	done; exit $$status

# --------------------------------------------------------------------
# Each check on a bad input, where it must fail
# --------------------------------------------------------------------

# $(call hier_must_fail,NAME,COMMAND)
hier_must_fail = if $(2) > $(HIER_DIR)/selftest/$(1).log 2>&1; then \
                     echo "FAIL  $(1): the check passed a bad input"; status=1; \
                 else echo "PASS  $(1): $$(grep -m1 '^FAIL' $(HIER_DIR)/selftest/$(1).log)"; fi;

# The tile's clock at SS against a skew limit of 1 ps
hier_skew_test = env HIER_LEVEL=tile HIER_DESIGN=trf_tile HIER_CORNER=SS HIER_MAX_SKEW_PS=1 \
                 HIER_LIBS="$(call hier_libs,$(LIB_FILES_SS))" HIER_REPORT=$(HIER_DIR)/selftest/tile_skew.rpt \
                 HIER_SUMMARY=$(HIER_DIR)/selftest/tile_skew.summary \
                 $(hier_design_env) $(HIER_STA) scripts/hier_clock_report.tcl

hier-selftest: hier-top-inputs
	@mkdir -p $(HIER_DIR)/selftest
	@status=0; \
	$(call hier_must_fail,vt_share,python3 scripts/hier_vt_share.py bad=tests/cases/hier_vt_bad.v) \
	$(call hier_must_fail,ir_over_limit,python3 scripts/hier_ir_total.py \
	    --tile tests/cases/hier_ir_over/tile --top tests/cases/hier_ir_over/top) \
	$(call hier_must_fail,ir_missing,python3 scripts/hier_ir_total.py \
	    --tile tests/cases/hier_ir_over/tile --top $(HIER_DIR)/selftest/no_such_run) \
	$(call hier_must_fail,tile_skew,$(call hier_skew_test)) \
	$(call hier_must_fail,flat_period,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory hier-flat-timing \
	    HIER_CORNERS=SS HIER_MODES=func HIER_PERIOD_PS=800 HIER_DIR=$(HIER_DIR)/selftest) \
	$(call hier_must_fail,flat_setup_bar,env HIER_FLAT_SETUP_BAR=1000 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	    --no-print-directory hier-flat-timing HIER_CORNERS=SS HIER_MODES=func HIER_DIR=$(HIER_DIR)/selftest_bar) \
	$(call hier_must_fail,flat_hold_bar,env HIER_FLAT_HOLD_BAR=1000 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	    --no-print-directory hier-flat-timing HIER_CORNERS=FF HIER_MODES=func HIER_DIR=$(HIER_DIR)/selftest_hold) \
	$(call hier_must_fail,flat_scan_port,env HIER_FLAT_ALL_FROM='scan_in*' $(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	    --no-print-directory hier-flat-timing HIER_CORNERS=SS HIER_MODES=func HIER_DIR=$(HIER_DIR)/selftest_scan) \
	exit $$status
