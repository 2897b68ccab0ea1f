# ------------------------------------------------------------------------
# pac_top_flow.sdc
# Layout-only additions to the top constraints
# ------------------------------------------------------------------------

# Layout times scan_en free in the functional mode, so the core-to-APB
# bound of one core period also falls on scan_en at the enables of the
# pclk flops, measured from a port delay that counts from the built
# tree. Sign-off holds scan_en constant in both modes and never times
# it, so the 3 ns port budget of shift bounds these paths here in place
# of the core period.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] 3000
