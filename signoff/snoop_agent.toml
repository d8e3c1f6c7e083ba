# ==============================================================================
# snoop_agent.toml - sign-off configuration of the snoop agent
# ==============================================================================

include = ["signoff/snoop_agent.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
# The constraint audit of the func mode took 58 of the command's 60 minutes on
# the release 1.1 layout in a run of 2026-12-21 (--only constrained), so every
# tool's time-out is tripled.
patience = 3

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
# Reserved fields
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "ring_snoop_flit[67]", "ring_snoop_flit[68]", "ring_snoop_flit[69]", "ring_snoop_flit[70]",
    "ring_snoop_flit[71]", "ring_snoop_flit[72]", "ring_snoop_flit[73]", "ring_snoop_flit[74]",
    "ring_snoop_flit[75]", "ring_snoop_flit[76]", "ring_snoop_flit[77]", "ring_snoop_flit[78]",
    "ring_snoop_flit[79]", "ring_snoop_flit[80]", "ring_snoop_flit[81]", "ring_snoop_flit[82]",
    "ring_snoop_flit[83]", "ring_snoop_flit[84]", "ring_snoop_flit[85]", "ring_snoop_flit[86]",
    "ring_snoop_flit[87]", "ring_snoop_flit[88]", "ring_snoop_flit[89]", "ring_snoop_flit[90]",
    "ring_snoop_flit[91]", "ring_snoop_flit[92]", "ring_snoop_flit[93]", "ring_snoop_flit[94]",
    "ring_snoop_flit[95]", "ring_snoop_flit[96]", "ring_snoop_flit[97]", "ring_snoop_flit[98]",
    "ring_snoop_flit[99]", "ring_snoop_flit[100]", "ring_snoop_flit[101]", "ring_snoop_flit[102]",
    "ring_snoop_flit[103]", "ring_snoop_flit[104]", "ring_snoop_flit[105]", "ring_snoop_flit[106]",
    "ring_snoop_flit[107]", "ring_snoop_flit[108]", "ring_snoop_flit[109]", "ring_snoop_flit[110]",
    "ring_snoop_flit[111]", "ring_snoop_flit[112]", "ring_snoop_flit[113]", "ring_snoop_flit[114]",
    "ring_snoop_flit[115]", "ring_snoop_flit[116]", "ring_snoop_flit[117]", "ring_snoop_flit[118]",
    "ring_snoop_flit[119]", "ring_snoop_flit[120]", "ring_snoop_flit[121]", "ring_snoop_flit[122]",
    "ring_snoop_flit[123]", "ring_snoop_flit[124]", "ring_snoop_flit[125]", "ring_snoop_flit[126]",
    "ring_snoop_flit[127]", "ring_snoop_flit[16]", "ring_snoop_flit[17]", "ring_snoop_flit[18]",
    "ring_snoop_flit[19]", "ring_snoop_flit[20]", "ring_snoop_flit[21]", "ring_snoop_flit[22]",
    "ring_cresp[14]", "ring_cresp[15]", "ring_cresp[20]", "ring_cresp[21]", "ring_cresp[22]",
    "ring_cresp[23]", "ring_cresp[24]", "ring_cresp[25]", "ring_cresp[26]", "ring_cresp[27]",
    "ring_cresp[28]", "ring_cresp[29]", "ring_cresp[30]", "ring_cresp[31]", "l2_update[53]",
    "l2_update[54]", "l2_update[55]", "l2_update[56]", "l2_update[57]", "l2_update[58]",
    "l2_update[59]", "l2_update[60]", "l2_update[61]", "l2_update[62]", "l2_update[63]"
]
reason = "reserved and ignored fields of the snoop flit (127:67 and PA[6:0]), the combined response (15:14, 31:20) and the L2 update (63:53), as the interface specification, section 3, defines them"

[[allow]]
what   = "constant_output"
names  = [
    "l2_intervene[58]", "l2_intervene[59]", "l2_intervene[60]", "l2_intervene[61]",
    "l2_intervene[62]", "l2_intervene[63]"
]
reason = "reserved field of the L2 command, driven 0 as the interface specification, section 3.5, defines it"

[[allow]]
what   = "constant_output"
names  = ["l2_intervene[51]", "l2_intervene[52]"]
reason = "top bits of the L2 command's state field, since every command carries I, S or T (interface specification, sections 3.5 and 4.3)"

[[allow]]
what   = "constant_output"
names  = [
    "ring_presp[15]", "ring_presp[20]", "ring_presp[21]", "ring_presp[22]", "ring_presp[23]",
    "ring_presp[24]", "ring_presp[25]", "ring_presp[26]", "ring_presp[27]", "ring_presp[28]",
    "ring_presp[29]", "ring_presp[30]", "ring_presp[31]"
]
reason = "reserved fields of the partial response, driven 0 as the interface specification, section 3.2, defines them"

[[allow]]
what   = "constant_output"
names  = [
    "ring_data_beat[22]", "ring_data_beat[23]", "ring_data_beat[24]", "ring_data_beat[25]",
    "ring_data_beat[26]", "ring_data_beat[27]", "ring_data_beat[28]", "ring_data_beat[29]",
    "ring_data_beat[30]", "ring_data_beat[31]"
]
reason = "reserved field of the data ring beat, driven 0 as the interface specification, section 3.6, defines it"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_nest_n", "rst_reg_n"]
reason = "asynchronous reset pins, each clearing the first stage of a two-flop reset synchronizer of its own clock, which asserts and releases the reset at clock edges"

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
scheme = "other"
modes  = ["func"]
from   = ["*"]
to     = ["scan_out*"]
reason = "the scan output of the clk_reg chain shows that chain's last flop, which the clock-order stitch picks, and the tester reads it in shift mode alone; in functional mode the scan outputs carry nothing. The entry stands ahead of the qualified ones, which would otherwise take a chain that ends on a held request field"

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
