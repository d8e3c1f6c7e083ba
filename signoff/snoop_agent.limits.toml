# ==============================================================================
# snoop_agent.limits.toml - specification limits of the snoop agent
# ==============================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 placed cells, because
# synthesis settings alone move the count by about half.
cells = 100000

[limits]
ir_drop_pct = 3

# Signal routing on M1 to M7. M8 and M9 belong to the top, which carries its
# power on them, so the block's supply stops at M7.
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# The SRAMs have no characterized power, so IR drop uses these estimates.
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.2 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_nest"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# West edge, ring stop
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

# East edge, L2
[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# North edge, register ring on clk_reg
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Straps and test ports in functional mode take the ring stop's budget.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Ports, scan shift on clk_scan
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Snoop lookups answered per clk_nest cycle in the testbench's sustained
# workload, printed as 'FIGURE lookups_per_cycle'.
[[goal]]
figure = "bench_lookups_per_cycle"
min    = 1.0

# Outline of the release 1.1 RTL freeze: 53% starting utilization at 1.6:1,
# long east-west, 294.192 x 183.870 um of die (54,093.1 um2). The band holds
# that die and excludes the next row count either way at 1.6:1 (53,934 and
# 54,252 um2).
[[goal]]
figure = "die_area_um2"
min    = 54030
max    = 54150
