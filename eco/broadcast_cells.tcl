# ====================================================================
# broadcast_cells.tcl   Gate patch of the broadcast packet
# ====================================================================

# The patched RTL registers a broadcast packet at the load port and acts
# on it in the steering cycle:
#
#   broadcast_q' = ld_valid & ready_q & (ld_row == 31) & ld_data[16]
#   steer target = target_q | broadcast_q     (tile load valids, hold)
#   valid_next'  = valid_next | (valid_q & broadcast_q)
#   passed_over' = passed_over | (broadcast_q & |valid_q)
#
# The register is a spare flop, which is clocked by the tree already.
#
# Each cell is given by its function and its pins, and cells are mapped
# in this order, each next to the cells mapped before it that it shares
# a net with.  Signals are port:NAME, qn:REGISTER (the register's QN
# net), d:REGISTER (the net on its D pin), din:REGISTER:PIN (the net on
# a pin of the cell that drives its D pin) or net:NAME (a new net).  Each
# pair in eco_moves hands every load of a net but the scan inputs to a
# new net, and eco_next_state_cells checks the cell before a register,
# whose kind gives the polarity of its inputs.

# Spare kinds that give each function.  Pins left out stay on the tie
# net, so an AO21 with B low is an AND2 and an AOI22 with B1 and B2 low
# is a NAND2.
set eco_functions {
    NAND2  {NAND2x1 {A A B B Y Y}          AOI22x1 {A A1 B A2 Y Y}}
    NOR2   {NOR2x1  {A A B B Y Y}          AOI22x1 {A {A1 A2} B {B1 B2} Y Y}}
    AND2   {AO21x1  {A A1 B A2 Y Y}        AO22x1  {A A1 B A2 Y Y}}
    OR2    {AO21x1  {A {A1 A2} B B Y Y}    AO22x1  {A {A1 A2} B {B1 B2} Y Y}}
    AO21   {AO21x1  {A1 A1 A2 A2 B B Y Y}  AO22x1  {A1 A1 A2 A2 B {B1 B2} Y Y}}
    AO22   {AO22x1  {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
    BUF    {BUFx4   {A A Y Y}}
    INV    {INVx2   {A A Y Y}}
    XOR2   {XOR2x1  {A A B B Y Y}}
    FLOP   {SDFHx1  {D D QN QN}}
}

set eco_cells {}
set eco_moves {}
set eco_next_state_cells {}

# --------------------------------------------------------------------
# Tile targets of the steering cycle
# --------------------------------------------------------------------

# The QN nets carry the targets inverted, so the broadcast clears them.
# The cell sits in series with the target's own path into the hold
# decision, so each target takes the cluster next to its register, two
# targets a cluster.  Each cluster's spare flop holds a copy of the
# broadcast register for its two targets, since one register and a
# buffer for all eight came 130 ps late into the hold decision.
foreach {tile cluster} {
    3 95.472/5.616   2 95.472/5.616
    7 122.688/5.616  5 122.688/5.616
    0 68.256/5.616   1 68.256/5.616
    4 95.472/13.635  6 95.472/13.635
} {
    set register u_load_port.target_q\[$tile\]
    lappend eco_cells AND2 target_$tile \
        [list A qn:$register B net:broadcast_n_$cluster Y net:target_${tile}_n aim at:$cluster]
    lappend eco_moves qn:$register net:target_${tile}_n
}

# --------------------------------------------------------------------
# Entries kept in the broadcast's cycle
# --------------------------------------------------------------------

# Each entry's next state is one AO21 (an AOI21 and an inverter for
# entry 5) that takes the entry's replay select early and the hold
# decision late.  The broadcast clears the replay select at that pin
# alone, so the hold decision's path into the adders of the occupancy,
# which closes within 90 ps, gains no cell.  Entries 1 to 3 take the
# select inverted.
#
#   entry  way from the register's D pin  select
#   0      B/B                            replay
#   1      B/A2                           replay inverted
#   2      B/A2                           replay inverted
#   3      B/A1                           replay inverted
#   4      B/B                            replay
#   5      B/A/B                          replay
#   6      B/B                            replay
#   7      B/B                            replay
foreach {entry way} {0 B/B 1 B/A2 2 B/A2 3 B/A1 4 B/B 5 B/A/B 6 B/B 7 B/B} {
    set path u_buffer.valid_q\[$entry\]/$way
    lappend eco_path_cells $path [expr {$entry == 5 ? "AOI21*" : "AO21*"}]
    if {$entry in {1 2 3}} {
        lappend eco_cells OR2 select_$entry [list A via:$path B net:valid_broadcast Y net:select_$entry]
    } else {
        lappend eco_cells AND2 select_$entry [list A via:$path B net:valid_broadcast_n Y net:select_$entry]
    }
    lappend eco_pin_moves $path net:select_$entry
}
lappend eco_next_state_cells {*}{
    u_buffer.valid_q[0] NOR2*  u_buffer.valid_q[1] AND2*  u_buffer.valid_q[2] AND2*  u_buffer.valid_q[3] AND2*
    u_buffer.valid_q[4] NOR2*  u_buffer.valid_q[5] NOR2*  u_buffer.valid_q[6] NOR2*  u_buffer.valid_q[7] NOR2*
}
lappend eco_cells INV valid_broadcast {A net:valid_broadcast_n Y net:valid_broadcast}

# --------------------------------------------------------------------
# Broadcast register and its decode at the load port
# --------------------------------------------------------------------

# Copies of the register, one at each pair of targets and one for the
# entries.  Equivalence takes copies of a register as one.
foreach {copy cluster} {a 95.472/5.616 b 122.688/5.616 c 68.256/5.616 d 95.472/13.635} {
    lappend eco_cells FLOP broadcast_$copy \
        [list D net:broadcast_next QN net:broadcast_n_$cluster aim at:$cluster]
}
lappend eco_cells {*}{
    BUF    valid_buffer  {A net:broadcast_n_v Y net:valid_broadcast_n}
    FLOP   broadcast_v   {D net:broadcast_next QN net:broadcast_n_v}
}

# The decode takes the load port's inputs behind their input buffers,
# since sign-off wants a buffer between a port and its logic, and sits
# west of the pins' crowded band edges (x = 187 to 195 um), where the
# inputs' nets reach the row registers, so that no input net that
# crosses those edges is routed again.  Row bit 4 is read at its
# register's D pin, and the accept where it enables the row registers'
# clock gates.  A buffer drives the long net to the copies.
lappend eco_cells {*}{
    BUF    next_buffer   {A net:broadcast_next_weak Y net:broadcast_next aim at:177.120/5.616}
    NAND2  east          {A d:u_load_port.row_q[4] B inpin:u_load_port.u_capture_gate.u_icg/ENA Y net:east_n
                          aim at:177.120/13.635}
    NAND2  west          {A net:row_0_3 B port:ld_data[16] Y net:west_n aim at:177.120/5.616}
    NAND2  row_01        {A port:ld_row[0] B port:ld_row[1] Y net:row_01_n aim at:177.120/5.616}
    NAND2  row_23        {A port:ld_row[2] B port:ld_row[3] Y net:row_23_n aim at:177.120/13.635}
    NOR2   row_0_3       {A net:row_01_n B net:row_23_n Y net:row_0_3 aim at:177.120/5.616}
    NOR2   accepted      {A net:west_n B net:east_n Y net:broadcast_next_weak aim at:177.120/13.635}
}

# --------------------------------------------------------------------
# Oldest entry passed over
# --------------------------------------------------------------------

# Any entry held.  The registers' QN nets start the replay select, so
# each pair is read by a cluster next to the registers, ahead of the rest.
lappend eco_cells {*}{
    NAND2  held_01     {A qn:u_buffer.valid_q[0] B qn:u_buffer.valid_q[1] Y net:held_01 aim at:149.904/5.616}
    NAND2  held_45     {A qncopy:u_buffer.valid_q[4] B qncopy:u_buffer.valid_q[5] Y net:held_45 aim at:149.904/5.616}
    NAND2  held_23     {A qn:u_buffer.valid_q[2] B qn:u_buffer.valid_q[3] Y net:held_23 aim at:149.904/13.635}
    NAND2  held_67     {A qncopy:u_buffer.valid_q[6] B qncopy:u_buffer.valid_q[7] Y net:held_67 aim at:149.904/13.635}
    NOR2   none_0_3    {A net:held_01 B net:held_23 Y net:none_0_3}
    NOR2   none_4_7    {A net:held_45 B net:held_67 Y net:none_4_7}
    NAND2  held        {A net:none_0_3 B net:none_4_7 Y net:held}
    AND2   held_broadcast {A net:held B net:valid_broadcast Y net:held_broadcast}
}

# The first count bit's next state ANDs that bit inverted with the
# pass-over under reset, which every count bit and the load port's ready
# share.  The new term takes the reset from the entries' next state.
lappend eco_next_state_cells u_buffer.pass_count_q\[0\] AND2*
lappend eco_cells {*}{
    AO21   passed      {A1 net:held_broadcast A2 din:u_buffer.valid_q[1]:A B din:u_buffer.pass_count_q[0]:B Y net:passed}
}
lappend eco_moves din:u_buffer.pass_count_q\[0\]:B net:passed
