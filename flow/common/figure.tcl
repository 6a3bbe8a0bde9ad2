# ====================================================================
# figure.tcl   Small layout picture for the documents
# ====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF_FILE)

# Cells and signal wires, without the grid
save_image -width $::env(WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
