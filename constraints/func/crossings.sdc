# ==============================================================================
# crossings.sdc - register ring crossing and asynchronous resets
# ==============================================================================

# ------------------------------------------------------------------------------
# Register access handshake
# ------------------------------------------------------------------------------

# Request and acknowledge each pass a two-flop synchronizer, and the address,
# data, read data and status are held while the request is open. Bound every
# path between the two clocks to one nest period so a held word settles before
# the synchronized level that qualifies it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_nest]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_nest]

# Same bound for the acknowledge, read data, status and nest reset level into
# the ring side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_nest] -to [get_clocks clk_reg]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_nest] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets assert asynchronously at the reset synchronizers' clear pins and
# release through their two flops. Bound the assertion to one period of the
# domain's clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_nest_n]
# The release is synchronized, so the clear pins need no removal check.
set_false_path -hold -from [get_ports rst_nest_n]

# Ring side reset, bounded to one period of clk_reg.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
# The release is synchronized, so the clear pins need no removal check.
set_false_path -hold -from [get_ports rst_reg_n]
