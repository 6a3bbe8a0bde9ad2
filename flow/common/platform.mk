# ====================================================================
# platform.mk   ASAP7 views, corners and cell choices
# ====================================================================

# Speed grade of the build: 1g0, the 1.0 GHz grade, unless make's command
# line names 1g15 (flow/grade/grade.mk).  The constraints read it for the
# func period and the port budgets, and the layout settings pick their
# value of the grade by it.  The shell's value is not read.
TRF_GRADE = 1g0
export TRF_GRADE

# $(call by_grade,1G0 VALUE,1G15 VALUE): the value of the grade in build
by_grade = $(if $(filter 1g15,$(TRF_GRADE)),$(2),$(1))

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# --------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------

# Thresholds in use, RVT first: R and L at 1.0 GHz; SL (SLVT) as well at
# 1.15 GHz, whose steering and replay paths closed only with it (release
# 1.3 of the design specification)
# The value is the grade's whatever the environment holds, since a make
# of one grade runs the other's in a make of its own
FLOW_VTS = $(call by_grade,R L,R L SL)
export FLOW_VTS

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
# congestion, as the kit's own flow does.  The kit's ICG*DC gates need
# about 107 ps of enable setup at SS against 60 ps for the others, and
# the tile's input register gates take their enable late in the cycle,
# so they are barred at both grades.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                        DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* \
                        DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
                        $(if $(filter SL,$(FLOW_VTS)),DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL) \
                        ICG*DC_ASAP7*

# Scan flops come in by the swap after the floorplan, never from synthesis
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
