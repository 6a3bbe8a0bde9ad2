# ====================================================================
# platform.mk   ASAP7 views, corners and cell choices
# ====================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# --------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------

# Thresholds in use, RVT first: R and L in the 1.0 GHz grade, and SL
# (SLVT) as well in the 1.15 GHz grade (flow/grade/grade.mk)
FLOW_VTS ?= R L

export TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF    = $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export GDS_FILES = $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SET_RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE        = asap7sc7p5t

# --------------------------------------------------------------------
# Timing views, RVT first
# --------------------------------------------------------------------

# $(call asap7_libs,VT,CORNER)
asap7_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz

export LIB_FILES_SS = $(foreach vt,$(FLOW_VTS),$(call asap7_libs,$(vt),SS))
export LIB_FILES_TT = $(foreach vt,$(FLOW_VTS),$(call asap7_libs,$(vt),TT))
export LIB_FILES_FF = $(foreach vt,$(FLOW_VTS),$(call asap7_libs,$(vt),FF))

# --------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------

# Flops must have a scan twin (DFFHQNx1 to SDFHx1), so DFFHQx4 and the
# falling-edge, set/reset and latch cells are barred.  Flops and clock
# gates stay RVT.  The smallest drive strengths are barred to ease
# congestion, as the kit's own flow does.  GATE_DONT_USE_CELLS adds a
# grade's own bars.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                        DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* \
                        DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
                        $(if $(filter SL,$(FLOW_VTS)),DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL) \
                        $(GATE_DONT_USE_CELLS)

# Scan flops come in by the swap after the floorplan, never from synthesis
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
