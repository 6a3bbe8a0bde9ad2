# ====================================================================
# broadcast_cells.tcl   Gate patch of the broadcast packet
# ====================================================================

# The patched RTL adds one term to the next state of the load port's
# tile targets and of the buffer's load-hit registers:
#
#   next' = next | (rst_n & ld_valid & ready_q & (ld_row == 31) & ld_data[16])
#
# since a broadcast is a configuration packet and so always targets a
# tile.  Each cell is given by its function and its pins, and cells are
# mapped in this order, each next to the cells mapped before it that it
# shares a net with.  Signals are port:NAME (the net behind the port's
# first cell, its input buffer or a hold buffer), qn:REGISTER (the register's QN net), d:REGISTER (the
# net now on the register's D pin) or net:NAME (a new net).  Each pair
# in eco_registers moves a register's D pin to a net.

# Spare kinds that give each function.  Pins left out stay on the tie
# net, so an AO21 with B low is an AND2 and an AOI22 with B1 and B2 low
# is a NAND2.
set eco_functions {
    NAND2  {NAND2x1 {A A B B Y Y}          AOI22x1 {A A1 B A2 Y Y}}
    NOR2   {NOR2x1  {A A B B Y Y}}
    AND2   {AO21x1  {A A1 B A2 Y Y}        AO22x1  {A A1 B A2 Y Y}}
    OR2    {AO21x1  {A {A1 A2} B B Y Y}    AO22x1  {A {A1 A2} B {B1 B2} Y Y}}
    BUF    {BUFx4   {A A Y Y}}
    INV    {INVx2   {A A Y Y}}
    XOR2   {XOR2x1  {A A B B Y Y}}
}

set eco_cells {}
set eco_registers {}

# The new term into each register
foreach {group register} {hit u_buffer.load_hits_q target u_load_port.target_q} {
    for {set index 0} {$index < 8} {incr index} {
        set name ${register}\[$index\]
        lappend eco_cells OR2 ${group}_$index \
            [list A net:${group}_broadcast B d:$name Y net:${group}_${index}_next]
        lappend eco_registers $name net:${group}_${index}_next
    }
    lappend eco_cells BUF ${group}_buffer [list A net:broadcast Y net:${group}_broadcast]
}

# Decode of a broadcast packet offered to a ready port
lappend eco_cells {*}{
    BUF    root      {A net:broadcast_weak  Y net:broadcast}
    NOR2   broadcast {A net:broadcast_n     B qn:u_load_port.ready_q Y net:broadcast_weak}
    NAND2  packet_in {A net:row_four        B net:packet        Y net:broadcast_n}
    AND2   packet    {A net:row_high        B net:offer         Y net:packet}
    NOR2   row_four  {A net:row_low_n       B net:row_mid_n     Y net:row_four}
    NAND2  row_low   {A port:ld_row[0]      B port:ld_row[1]    Y net:row_low_n}
    NAND2  row_mid   {A port:ld_row[2]      B port:ld_row[3]    Y net:row_mid_n}
    AND2   row_high  {A port:ld_row[4]      B port:ld_data[16]  Y net:row_high}
    AND2   offer     {A port:rst_n          B port:ld_valid     Y net:offer}
}
