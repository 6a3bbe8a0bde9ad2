# ====================================================================
# picture.tcl   Layout picture of a top DEF, tiles included
# ====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)

# Supply straps hide the cells
set options {}
if {[info exists ::env(HIDE_SUPPLY)]} {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -width 2400 {*}$options $::env(IMAGE)
