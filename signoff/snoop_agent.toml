# ==============================================================================
# snoop_agent.toml - sign-off configuration of the snoop agent
# ==============================================================================

include = ["signoff/snoop_agent.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/snoop_agent.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func/snoop_agent.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/snoop_agent.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_nest_n", "rst_reg_n"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_nest_n", "rst_reg_n"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets on clk_scan"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["nest_reset_sync.second_stage*"]
to     = ["ring_slave.nest_reset_stretch.*"]
reason = "the nest reset clears the ring side's own reset synchronizer, which holds it for two clk_reg edges after it ends"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_slave.access_request*", "registers.access_acknowledge*", "reg_reset_sync.second_stage*"]
reason = "four-phase request and acknowledge levels, and each side's reset, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["ring_slave.access_address*", "ring_slave.access_write*", "ring_slave.access_wdata*"]
reason = "address, write flag and data are held while the request is raised and read only after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["registers.access_rdata*", "registers.access_status*"]
reason = "read data and status are held while the acknowledge is raised and captured only after its synchronizer"

[[crossing]]
scheme = "static"
from   = ["core_id"]
reason = "the core number is a strap of the chip, fixed before either reset is released"
