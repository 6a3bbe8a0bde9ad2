# ====================================================================
# lef_check.tcl   Pins, supplies and blockages of a LEF abstract
# ====================================================================

set lef       $::env(LEF_IN)
set top_layer $::env(LEF_TOP_LAYER)

read_lef $::env(TECH_LEF)
read_lef $lef

set failures {}
proc fail {text} { lappend ::failures $text }

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL  $lef has no macro $::env(DESIGN)"
    exit 1
}
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
set width  [$master getWidth]
set height [$master getHeight]

# Signal pins by layer and edge; each must touch the outline
set counts [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $shapes]} {
        fail "pin $name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        dict lappend supplies $type "$name on [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]"
        continue
    }
    set edge ""
    foreach box $shapes {
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == 0}            { set edge south
        } elseif {[$box yMax] == $height} { set edge north
        } elseif {[$box xMin] == 0}       { set edge west
        } elseif {[$box xMax] == $width}  { set edge east }
        if {$edge ne ""} break
    }
    if {$edge eq ""} {
        fail "pin $name does not reach the outline"
        continue
    }
    dict incr counts "$layer $edge"
}

foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
        fail "no $type pin"
    } else {
        puts "[string tolower $type]  [join [dict get $supplies $type] {, }]"
    }
}

# Blockages on every routing layer up to the level's top signal layer
set blocked [lsort -unique [lmap box [$master getObstructions] {
    set layer [$box getTechLayer]
    expr {$layer eq "NULL" ? "" : [$layer getName]}
}]]
for {set number 1} {$number <= [string range $top_layer 1 end]} {incr number} {
    if {"M$number" ni $blocked} { fail "no blockage on M$number" }
}

puts [format "%-6s %-6s %6s" Layer Edge Pins]
dict for {key count} [lsort -stride 2 -index 0 $counts] {
    puts [format "%-6s %-6s %6d" {*}$key $count]
}
puts "blocked  [join $blocked { }]"

foreach text $failures { puts "FAIL  [file tail $lef]: $text" }
if {![llength $failures]} {
    puts "PASS  [file tail $lef]: [tcl::mathop::+ {*}[dict values $counts]] signal pins on the outline, supplies, blockages to $top_layer"
}
exit [expr {[llength $failures] > 0}]
