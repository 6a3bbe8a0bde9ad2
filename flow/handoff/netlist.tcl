# ====================================================================
# netlist.tcl   Netlist of a routed level with every cell
# ====================================================================

# Taps, fill and decap stay in, with the supply connections that
# layout-versus-schematic and power checks read
read_db $::env(LEVEL_DIR)/9_final.odb
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
