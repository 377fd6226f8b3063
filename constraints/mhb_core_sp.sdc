# ============================================================================
# mhb_core_sp.sdc : line-buffer FIFO crossings of the single-port derivative
# ============================================================================
# Sourced after the mode's own file, whose crossing bound and procs it uses.

# Request entries, read by the port engine behind their synchronized Gray pointer.
bound_crossing $crossing_bound [get_cells {u_lb_req.g_entry*}] [get_clocks link_clk]

# Return entries, taken by the pixel side behind their synchronized Gray pointer.
bound_crossing $crossing_bound [get_cells {u_lb_ret.g_entry*}] [get_clocks pix_clk]
