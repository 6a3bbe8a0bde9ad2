# ====================================================================
# hier_top_estimate.tcl   Top netlist and estimated parasitics from DEF
# ====================================================================

# Stands in for the routed top's netlist and SPEF until they exist
set out_dir $::env(HIER_OUT)
file mkdir $out_dir

# Views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(HIER_TILE_LEF)
foreach lib $::env(HIER_LIBS_SS) { read_liberty $lib }
read_liberty $::env(HIER_TILE_LIB_SS)

# Placed database
read_def $::env(HIER_TOP_DEF)

# Wire values as in the layout flow
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# Outputs
estimate_parasitics -placement -spef_file $out_dir/trf_top.spef

# Taps have no timing view and no signal pin
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_verilog $out_dir/trf_top.v
puts "estimated parasitics of $::env(HIER_TOP_DEF)"
