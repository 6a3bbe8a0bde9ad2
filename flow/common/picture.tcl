# ====================================================================
# picture.tcl   Layout picture of a DEF, for the records
# ====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells and signal wires only, so that the grid does not hide them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)

