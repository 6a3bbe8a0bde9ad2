# ====================================================================
# config.tcl   Top layout settings by stage
# ====================================================================

# Settings that differ between the grades are read by grade_setting,
# with each grade's value beside the other and the reason beside them.
# TRF_GRADE, which make sets, names the grade in build: 1g0 (1.0 GHz) or
# 1g15 (1.15 GHz).  An empty value leaves the step out.  A trial may set
# the setting's own name in the environment, which then wins.
set ::flow_grade 1g0
if {[info exists ::env(TRF_GRADE)] && $::env(TRF_GRADE) ne ""} { set ::flow_grade $::env(TRF_GRADE) }
proc grade_setting {name values} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return [dict get $values $::flow_grade]
}

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Bands are rounded up to an even number of rows.  The north band holds
# 2,064 operand registers with their inverters and port buffers, about
# 1,000 um2, which its fences then fill to 58%.
set south_band_um   20.0
set north_band_um   6.2
set channel_sites   56
set edge_sites      56
set tile_halo_rows  2
set turn_up_rows    7
set tile_halo_sites 2
set tap_distance_um 25
set pin_reference   views/reference/trf_top_1_0.pins

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

set bump_pitch_um 50.0

# Offsets are to the first strap's centre, from the die's corner.  M8
# and M9 are at their 2.0 um widest.
#                 layer  width  pitch  spacing  offset
set band_straps  {M5     0.120  5.4    2.580    2.7}
set m7_straps    {M7     0.544  10.8   4.856    1.6}
set m8_straps    {M8     2.000  6.25   1.125    1.2}
set m9_straps    {M9     2.000  6.25   1.125    1.2}

#                 layer  width  spacing
set m6_pair      {M6     0.288  0.096}

# --------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------

# The band's logic is spread thin, so that the broadcast passes through
set place_density       0.25
# Output ports get a buffer each (6_place) at both grades.  At 1.15 GHz
# the 2,104 output buffers draw 1.65 mW at peak load; a 2.1 layout
# without them drew 0.43 mW less at the top, and its replay paths and
# hold missed 2.1's targets (runs/release_2_1.rst, section 4)
set output_port_buffers [grade_setting TOP_OUTPUT_BUFFERS {1g0 1 1g15 1}]
set routability_target  0.7
set inflation_exponent  4
set scan_chains         4
set first_scan_chain    32
set scan_band_um        5.4

# Each chain ends at the flop nearest its scan_out pin (5_scan_stitch),
# at both grades: a strip whose east half holds only operand registers
# otherwise ends its chain in the north band, and that flop's path
# across the strip to the pin was the worst of flat timing
set scan_end_at_port    1

# The collision buffer's entry registers and the replay cells from them
# to the tiles' pins are drawn toward the band's middle by this factor
# of their distance from it after global placement (6_place).  At 1.15
# GHz 532 of the top's 579 SLVT cells sat on replay paths whose entry
# registers stood in the band's outer fifths (release 1.4.1).
set replay_pull         [grade_setting TOP_REPLAY_PULL {1g0 {} 1g15 0.7}]

# Spare clusters every half tile along the south band, in two rows over
# the port registers and the collision buffer's control (x from 68 to
# 272 um) and in one row elsewhere, and one cluster in the north band
# above each tile, inside that tile's operand fence, which keeps other
# cells out.  Rows are fractions of the band's placeable height.
set spare_pitch_um      27.216
set spare_control_um    {68 272}
set spare_south_rows    {0.3 0.75}
set spare_south_row     0.5
set spare_kit           {INVx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1
                         NOR2x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1
                         AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_max_distance  35

# --------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------

set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set tile_clock_delay    BUFx4_ASAP7_75t_R
set tile_clock_steps    4

# Leaves of 32 sinks at most, so that a north band leaf drives about
# 15 um of its row, and no non-default rule on the tree, whose doubled
# spacing took tracks in the full south band
set cts_cluster_size    32

# Copies of the top's clock gates, each for up to 12 flops.  With 32 the
# edge at the flops reached 78 ps at TT, and with 16 it reached 62 ps,
# over the 60 ps limit.
set gate_cell           ICGx5_ASAP7_75t_R
set gate_flops          12

# A gate copy drives flops within this span in x (7_cts): at 1.15 GHz
# one copy of each entry's gate drove 12 flops over 60 um, and its 70 ps
# delay set the latest of the top's registers (release 1.4.1)
set gate_span_um        [grade_setting TOP_GATE_SPAN_UM {1g0 {} 1g15 40}]

# A tree cell feeds at most this many gate copies (7_cts), where set.
# At 1.15 GHz in release 2.0 ten tree cells fed the 134 copies, 16 each,
# with edges up to 95 ps at SS, and the copies behind them held the top's
# latest registers.  The 2.1 layouts that took it reached the spread
# target but drew 0.25 mW more at the top, over its power target, so it is
# set at neither grade (runs/release_2_1.rst, sections 1 and 2)
set gate_feed_copies    [grade_setting TOP_GATE_FEED {1g0 {} 1g15 {}}]

set setup_margin        0
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# Hold margins after the tree, on global routes and on extracted wires.
# Sign-off's own extraction read scan hops between clock gate copies
# up to 6 ps worse at SS than the flow's, so the routed margin is 8 ps.
set hold_margin_cts     3
set hold_margin_route   3
set hold_margin_routed  [grade_setting TOP_HOLD_MARGIN_ROUTED {1g0 8 1g15 8}]

# The broadcast to tile 0 came out of routing 5.5 ps short of the flat
# timing's 6.2 ps, so setup is repaired on the routed wires to 10 ps.  At
# 1.15 GHz sign-off read the broadcast to tile 7 11 ps under this stage's
# extraction, so the margin there is 25 ps.
set setup_margin_routed [grade_setting TOP_SETUP_MARGIN_ROUTED {1g0 10 1g15 25}]
# Setup on the wires of the fresh route (below) under which the top is
# repaired once more: at 1.15 GHz the fresh route moved wires that the
# repair had judged and the steering to the tiles lost 34 ps with it
set setup_margin_fresh  [grade_setting TOP_SETUP_MARGIN_FRESH {1g0 {} 1g15 10}]
# The leaf clock drivers are sized in up to this many steps on the first
# extracted wires (clock_balance.tcl): at 1.15 GHz the leaves' order after
# extraction differed from the tree builder's estimate by 11 ps (s.d.)
# and the top's register spread reached 53 ps (release 1.4.1)
set clock_balance_steps [grade_setting TOP_CLOCK_BALANCE {1g0 {} 1g15 100}]
set port_hold_margin    15
# The port budgets count from the register at the mean clock arrival,
# which the SDC picks when it is read.  Where this is set, the routed
# stages read it again on extracted wires.  In a 2.1 layout at 1.15 GHz
# the layout's pick, made before any wire was estimated, arrived 21.5 ps
# before flat timing's, and flat timing read an output 36 ps worse than
# the layout (runs/release_2_1.rst, section 2)
set port_budgets_routed [grade_setting TOP_PORT_BUDGETS_ROUTED {1g0 {} 1g15 {}}]

# --------------------------------------------------------------------
# Routing, top signals on M2 to M7
# --------------------------------------------------------------------

set routing_adjustment 0.25

# The broadcast's long straight runs on M4 and M6 need less of the
# reserve that pin access takes on the lower layers.  M2 is held to
# 0.35, so that the router's M2 capacity stays below the south band's
# fixed capacity, which keeps a quarter of the free tracks for pin
# access.  The clock tree is routed on M5 to M7 (top.mk), clear of the
# band's M2 to M4.
#                        layer  adjustment
set layer_adjustments  { M2     0.35
                         M4     0.20
                         M6     0.20 }

# The router ends its rounds once every gcell edge over its derated
# capacity still has a free physical track, so a band edge can stay one
# track over the band's fixed capacity.  After the route the band check
# is run on its guides; each edge that it finds over is derated by half
# on its layer and the whole route is run again, for at most four rounds
# (runs/top_clock_1_1.rst, section 5).
set band_route_rounds 4
set band_edge_derate  0.5

# The routed repair is routed afresh with the band rounds, at both
# grades, so that the guides that detailed routing follows are those that
# the band check passed: the incremental route of release 1.2 left 16
# south-band edges one track over on the final guides
set band_fresh_route 1

# --------------------------------------------------------------------
# Final
# --------------------------------------------------------------------

# Threshold recovery keeps this setup slack (9_final, leakage.tcl) at
# both grades.  At 1.15 GHz the final extraction read 4 to 7 ps under the
# recovery's and flat timing fell to +4.7 ps with 10.  At 1.0 GHz the
# first layout of the one RTL leaked 0.1014 mW at SS, 0.0740 mW of it in
# 11,101 L cells, against 0.1004 mW (release 2.0).
set leakage_margin [grade_setting LEAKAGE_MARGIN {1g0 15 1g15 15}]

# Fill and decap cells of each threshold in use (FLOW_VTS)
set fill_vts {R L}
if {[info exists ::env(FLOW_VTS)]} { set fill_vts $::env(FLOW_VTS) }
set fill_cells {}
foreach vt $fill_vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
