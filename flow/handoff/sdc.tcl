# ====================================================================
# sdc.tcl   Constraints of one level and mode, resolved
# ====================================================================

source flow/handoff/level.tcl

# Wires come first, as in sign-off, so that the port budgets count from
# the same register.  They are read again after the constraints, whose
# output loads are timed wrongly until then.
read_wires
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
read_wires

write_sdc $::env(SDC_OUT)

set channel [open $::env(SLACK_OUT) w]
puts $channel [join [slack_lines] \n]
close $channel
