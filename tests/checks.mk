# ====================================================================
# checks.mk   Scan shift and reset simulations of the netlists
# ====================================================================

CHECKS_DIR    = $(BUILD_DIR)/checks
CHECK_CELLS   = $(CHECKS_DIR)/cells
CHECK_THREADS ?= 2

# --------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------

# The top takes its final netlist once there is one, else its latest
# stage netlist
CHECK_TILE_NETLIST ?= $(BUILD_DIR)/trf_tile/trf_tile.v
CHECK_TOP_NETLIST  ?= $(firstword $(wildcard $(BUILD_DIR)/trf_top/trf_top.v) \
                        $(lastword $(sort $(wildcard $(BUILD_DIR)/trf_top/[0-9]_*.v))))
CHECK_TILE_RECORD  ?= $(BUILD_DIR)/trf_tile/scan_chains.txt
CHECK_TOP_RECORD   ?= $(BUILD_DIR)/trf_top/scan_chains.txt

# --------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------

# The kit has Verilog models of its RVT cells only, so the LVT models
# are made from them by name.  The primitives that every kit file
# repeats are left out of the copy.
KIT_MODEL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
KIT_RVT_LOGIC  = $(foreach group,AO INVBUF OA SIMPLE,$(KIT_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                 $(KIT_MODEL_DIR)/empty.v
KIT_RVT_MODELS = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_RVT_LOGIC)
LVT_MODELS     = $(CHECK_CELLS)/asap7sc7p5t_LVT.v
SLVT_MODELS    = $(CHECK_CELLS)/asap7sc7p5t_SLVT.v
# SLVT models where the grade uses SLVT cells (FLOW_VTS)
VT_MODELS      = $(LVT_MODELS) $(if $(filter SL,$(FLOW_VTS)),$(SLVT_MODELS))
CHECK_ENV      = THREADS=$(CHECK_THREADS) SIM_CELLS="$(KIT_RVT_MODELS) $(VT_MODELS)"

$(LVT_MODELS): $(KIT_RVT_LOGIC)
	@mkdir -p $(dir $@)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp && mv $@.tmp $@

$(SLVT_MODELS): $(KIT_RVT_LOGIC)
	@mkdir -p $(dir $@)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@.tmp && mv $@.tmp $@

# --------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------

SCAN_CHECK = $(CHECK_ENV) python3 tests/scan/scan_check.py --spare-prefix spare_
SCAN_TILE  = $(SCAN_CHECK) tile --tile-netlist $(CHECK_TILE_NETLIST) --tile-record $(CHECK_TILE_RECORD)
SCAN_TOP   = $(SCAN_CHECK) top --tile-netlist $(CHECK_TILE_NETLIST) --tile-record $(CHECK_TILE_RECORD) \
             --top-netlist $(CHECK_TOP_NETLIST) --top-record $(CHECK_TOP_RECORD)

.PHONY: checks check-scan-tile check-scan-top check-scan-broken check-spares-tile check-spares-top check-spares-removed \
        check-reset-tile check-reset-top check-reset-rtl check-reset-short check-reset-cut check-scan-out-rtl

check-scan-tile: $(VT_MODELS) $(CHECK_TILE_NETLIST)
	@$(SCAN_TILE) --out $(CHECKS_DIR)/scan_tile

check-scan-top: $(VT_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(if $(CHECK_TOP_NETLIST),,$(error no netlist of the top in $(BUILD_DIR)/trf_top))
	@$(SCAN_TOP) --out $(CHECKS_DIR)/scan_top

# Each damaged copy must fail, and fail in the simulation's own columns
check-scan-broken: $(VT_MODELS) $(CHECK_TILE_NETLIST)
	@for damage in swap cut; do \
	    log=$(CHECKS_DIR)/scan_broken_$$damage.log; \
	    if $(SCAN_TILE) --break $$damage --out $(CHECKS_DIR)/scan_broken_$$damage > $$log 2>&1; then \
	        cat $$log; echo "scan check passed a chain with its SI $$damage"; exit 1; \
	    fi; \
	    grep -q 'first known bit after' $$log || { cat $$log; echo "no simulation result for the $$damage"; exit 1; }; \
	    cat $$log; echo "damaged chain ($$damage) failed as it must"; \
	done

# --------------------------------------------------------------------
# Reset from an unknown state
# --------------------------------------------------------------------

RESET_BENCH = tests/fourstate/reset_tb.sv

# $(call reset_run,NAME,DEFINE,SOURCES,RESET CYCLES)
reset_run = mkdir -p $(CHECKS_DIR) && echo "reset $(1): $(lastword $(3))"; start=$$SECONDS; \
            $(CHECK_ENV) SIM_DEFINES="$(2)" tools/simulate.sh reset_tb $(RESET_BENCH) $(3) \
                +reset_cycles=$(4) > $(CHECKS_DIR)/reset_$(1).log 2>&1; \
            status=$$?; grep '^reset:' $(CHECKS_DIR)/reset_$(1).log; echo "reset $(1): $$((SECONDS - start)) s"; \
            grep -q '^reset: PASS' $(CHECKS_DIR)/reset_$(1).log && [ $$status = 0 ]

check-reset-tile: $(VT_MODELS) $(CHECK_TILE_NETLIST)
	@$(call reset_run,tile,,$(CHECK_TILE_NETLIST),4)

check-reset-top: $(VT_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(if $(CHECK_TOP_NETLIST),,$(error no netlist of the top in $(BUILD_DIR)/trf_top))
	@$(call reset_run,top,RESET_TOP,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),4)

check-reset-rtl: $(VT_MODELS)
	@$(call reset_run,rtl_top,RESET_TOP,$(TOP_RTL),4)
	@$(call reset_run,rtl_tile,,$(TILE_RTL),4)

# scan_out of the RTL at the top's ports is low in every cycle, in both
# modes; copies with the tile's or the top's tie set high must fail
check-scan-out-rtl:
	@tests/targets/scan_out_bench.sh $(CHECKS_DIR)/scan_out_rtl

# A one-cycle reset, and a copy of the top with the reset of one op_phase
# flop cut, must each leave an unknown control output
CUT_RESET_FLOP = u_output.op_phase[0]$$_DFFE_PP_

check-reset-short: $(VT_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(if $(CHECK_TOP_NETLIST),,$(error no netlist of the top in $(BUILD_DIR)/trf_top))
	@$(call reset_run,short,RESET_TOP,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),1) \
	    && { echo "reset check passed a reset of 1 cycle"; exit 1; } || true
	@grep -q '^reset: FAIL' $(CHECKS_DIR)/reset_short.log
	@echo "reset of 1 cycle failed as it must"

check-reset-cut: $(VT_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(if $(CHECK_TOP_NETLIST),,$(error no netlist of the top in $(BUILD_DIR)/trf_top))
	@$(CHECK_ENV) python3 tests/fourstate/cut_reset.py $(CHECK_TOP_NETLIST) $(CHECKS_DIR)/trf_top_reset_cut.v \
	    --module trf_top --flop '$(CUT_RESET_FLOP)'
	@$(call reset_run,cut,RESET_TOP,$(CHECK_TILE_NETLIST) $(CHECKS_DIR)/trf_top_reset_cut.v,4) \
	    && { echo "reset check passed a flop without reset"; exit 1; } || true
	@grep -q '^reset: FAIL' $(CHECKS_DIR)/reset_cut.log
	@echo "flop without reset failed as it must"

# --------------------------------------------------------------------
# Spare cells of the final layouts
# --------------------------------------------------------------------

# $(call spare_check,DEF,PLAN,LABEL)
spare_check = python3 scripts/spare_check.py --def $(1) --plan $(2) --lef $(SC_LEF) --label $(3)

check-spares-tile: tile-final
	$(call spare_check,$(TILE_DIR)/9_final.def,$(TILE_DIR)/spare_plan.txt,trf_tile) | tee $(CHECKS_DIR)/spares_tile.log

check-spares-top: top-final
	$(call spare_check,$(TOP_DIR)/9_final.def,$(TOP_DIR)/spare_plan.txt,trf_top) | tee $(CHECKS_DIR)/spares_top.log

# The tile with its north-west cluster taken out must fail, on count and reach
check-spares-removed: tile-final
	@mkdir -p $(CHECKS_DIR)
	grep -v -E '^ +- spare_r4c0_' $(TILE_DIR)/9_final.def > $(CHECKS_DIR)/tile_cluster_removed.def
	@! $(call spare_check,$(CHECKS_DIR)/tile_cluster_removed.def,$(TILE_DIR)/spare_plan.txt,tile_cluster_removed) \
	    > $(CHECKS_DIR)/spares_removed.log || { cat $(CHECKS_DIR)/spares_removed.log; echo "spare check passed a removed cluster"; exit 1; }
	@grep -E 'FAIL' $(CHECKS_DIR)/spares_removed.log
	@echo "removed cluster failed as it must"

checks: check-scan-tile check-scan-top check-scan-broken check-reset-tile check-reset-top check-reset-rtl \
        check-scan-out-rtl check-reset-short check-reset-cut check-spares-tile check-spares-top check-spares-removed
