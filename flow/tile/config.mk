# ====================================================================
# config.mk   Tile layout settings by stage
# ====================================================================

export DESIGN = trf_tile

# Settings that differ between the grades take $(call by_grade,1G0,1G15)
# (flow/common/platform.mk), with the reason beside them; an empty value
# leaves the step out.

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Synthesized cell area plus the scan growth, at this utilization
export CORE_UTILIZATION = 52
# 333 rows of 0.27 um give a core 89.91 um tall and a die of 92.07 um.
# The width then follows from the area, about 48 um of core, so that
# eight tiles with 3 um channels, a 20 um south band and a 5 um north
# band make a strip of about 3.6:1 under 150 um tall.
export CORE_ROWS        = 333
export CORE_MARGIN      = 1.08
# The core is 912 sites (49.248 um) at both grades: the outline of release
# 1.2, on which the top's tile slots, channels, bump feed points and both
# LEF pin sets stand.  The gated input registers' clock gates would move
# the width that the area gives, so the floorplan takes this width and
# stops on any die width but 1.2's 51.408 um.
export CORE_SITES       = 912
export TILE_DIE_WIDTH_UM = 51.408
# Pins alternate over two vertical layers, since the south edge has
# 416 of them
export IO_PIN_LAYERS    = M5 M3

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

export TAP_CELL_NAME  = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE   = 25
export PDN_M5_WIDTH   = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH   = 5.4
export PDN_M5_OFFSET  = 0.3
export PDN_M6_WIDTH   = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH   = 5.4
export PDN_M6_OFFSET  = 0.513

# --------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------

export PLACE_DENSITY      = 0.62
# Setup margin of the tile's repair: 10 ps at 1.15 GHz for the gap
# between the flow's timing and sign-off's there (release 1.3)
export SETUP_SLACK_MARGIN = $(call by_grade,0,10)
export SCAN_CHAINS        = 4
# Each chain ends with an input register run, whose gates open in reset,
# so that scan_out is known after reset (both grades: the RTL's gated
# input registers; the four-state reset run relies on it)
export SCAN_END_GROUP     = u_input.*
# The flops of a clock gate that spread over more than this half
# perimeter after global placement are pulled together, so that every
# bank and input register gate drives its flops as a leaf (both grades)
export GATE_SPREAD_UM     = 40

# Spare clusters in three columns and five rows (fractions of the core):
# one just north of the input registers, three over the bank rows and
# one among the read registers.  A first row among the input registers
# (0.06) moved them and their tree leaves, and their port paths then
# missed setup by 2 ps.  The kit has no MUX2 cell, so an AO22 with an
# inverter serves as one.
export SPARE_COLUMNS      = 0.1667 0.5 0.8333
export SPARE_ROWS         = 0.12 0.34 0.56 0.78 0.94
export SPARE_KIT          = INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 \
                            NOR2x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 \
                            AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1 \
                            XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
export SPARE_MAX_DISTANCE = 22

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

export CTS_BUF_LIST      = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_MAX_SKEW      = 30
# Each bank clock gate drives a row of 16 flops about 40 um long; ICGx5
# gives them a 72 ps edge at SS (46 ps at TT, under the 60 ps limit)
export CTS_GATE_CELL     = ICGx5_ASAP7_75t_R
# A bank clock gate whose 16 flops spread over 97 um (half perimeter)
# drove them at a 63.6 ps edge at TT, over the 60 ps limit, and a stronger
# gate cell gave 68.6 ps; gates over 70 um get buffers below them.  The
# limit is the clock edge's, not the period's, so both grades take it.
export CTS_GATE_WIDE_UM  = 70

# --------------------------------------------------------------------
# Hold and the routed ECO
# --------------------------------------------------------------------

export HOLD_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 5
export HOLD_MAX_BUFFER_PERCENT = 20
export ECO_HOLD_MARGIN   = 4
export ECO_SETUP_MARGIN  = 4

# --------------------------------------------------------------------
# Routing, tile signals on M2 to M6
# --------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export ROUTING_ADJUSTMENT    = 0.25

# --------------------------------------------------------------------
# Final
# --------------------------------------------------------------------

# Threshold recovery keeps this setup slack (flow/common/leakage.tcl) at
# both grades.  The gated input registers hold more L cells than 1.2's
# input stage: at 1.15 GHz sign-off read setup 2 to 6 ps above the flow's
# (release 1.4), and at 1.0 GHz the first layout of the one RTL leaked
# 0.0377 mW at SS, 0.0095 mW of it in 2,190 L cells, against 0.0320 mW
# (release 2.0).
export TILE_LEAKAGE_MARGIN = 10

# Fill and decap cells of each threshold in use
export FILL_CELLS = $(foreach vt,$(FLOW_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
