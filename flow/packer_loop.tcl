# Packer loop aim for placement and repair

# The packer's state loop keeps 3.0 ns of slack for the ECO. Placement and repair work to the period less
# that margin and the uncertainty, while the placed timing report holds the loop to the full period.
set packer_state [get_cells $packer_state_patterns]
set_max_delay [expr {[get_property [get_clocks link_clk] period] - $packer_loop_slack - 0.278}] \
    -from $packer_state -to $packer_state
