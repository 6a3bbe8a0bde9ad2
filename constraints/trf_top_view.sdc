# ====================================================================
# trf_top_view.sdc   Top constraints for the timing views
# ====================================================================

# The views leave out the input drivers, because a driving cell on clk
# would be counted into every arc of the view.
set ::timing_view 1
source constraints/trf_top.sdc
