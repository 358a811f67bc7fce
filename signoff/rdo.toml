# ==========================================================================
# rdo.toml : sign-off configuration of the top level
# ==========================================================================
include = ["signoff/rdo.limits.toml", "flow/rdo/power_sources.toml"]
design = "designs/rdo.json"

# cfg_clk is core_clk divided by two and rises with it, so paths between
# the domains are timed as synchronous paths in both directions.
related_clocks = [["cfg_clk", "core_clk"]]

[vars]
lane_views = "build/rdo_lane/views"

[files]
synth = "build/rdo/results/asap7/rdo/base/1_2_yosys.v"
odb   = "build/rdo/results/asap7/rdo/base/6_final.odb"
gds   = "build/rdo/results/asap7/rdo/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/rdo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdo_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, placed LANES times. Its views come from the lane build,
# with one Liberty file per corner, each written with that corner alone.
# The top is built on the lane's hand-off views (make lane-views), which
# sign-off reads too; -D lane_views can name another folder for a check.
[[macro]]
name = "rdo_lane"
lef  = "$lane_views/rdo_lane.lef"
gds  = "$lane_views/rdo_lane.gds"
lib  = { slow = "$lane_views/rdo_lane_slow.lib", typical = "$lane_views/rdo_lane_typical.lib", fast = "$lane_views/rdo_lane_fast.lib" }

# ==========================================================================
# Structure
# ==========================================================================
# Every AXI4-Lite response is OKAY (specification, section 7), so the two
# response codes are constant by design.
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY by the specification (section 7)"

# mc_data carries eight 32-bit slots (specification, section 6), one for
# each lane. With LANES = 6, slots 6 and 7 have no lane and are not read.
[[allow]]
what   = "unread_input"
names  = [
    "mc_data[192]", "mc_data[193]", "mc_data[194]", "mc_data[195]",
    "mc_data[196]", "mc_data[197]", "mc_data[198]", "mc_data[199]",
    "mc_data[200]", "mc_data[201]", "mc_data[202]", "mc_data[203]",
    "mc_data[204]", "mc_data[205]", "mc_data[206]", "mc_data[207]",
    "mc_data[208]", "mc_data[209]", "mc_data[210]", "mc_data[211]",
    "mc_data[212]", "mc_data[213]", "mc_data[214]", "mc_data[215]",
    "mc_data[216]", "mc_data[217]", "mc_data[218]", "mc_data[219]",
    "mc_data[220]", "mc_data[221]", "mc_data[222]", "mc_data[223]",
    "mc_data[224]", "mc_data[225]", "mc_data[226]", "mc_data[227]",
    "mc_data[228]", "mc_data[229]", "mc_data[230]", "mc_data[231]",
    "mc_data[232]", "mc_data[233]", "mc_data[234]", "mc_data[235]",
    "mc_data[236]", "mc_data[237]", "mc_data[238]", "mc_data[239]",
    "mc_data[240]", "mc_data[241]", "mc_data[242]", "mc_data[243]",
    "mc_data[244]", "mc_data[245]", "mc_data[246]", "mc_data[247]",
    "mc_data[248]", "mc_data[249]", "mc_data[250]", "mc_data[251]",
    "mc_data[252]", "mc_data[253]", "mc_data[254]", "mc_data[255]"
]
reason = "slots 6 and 7 of mc_data have no lane with LANES = 6 (specification, section 6)"

# Only word accesses are defined and the write strobes are ignored
# (specification, section 7), so address bits [1:0] and the strobes are not
# read; the protection types are not used (interface datasheet, section 2). No
# writable field lies above bit 23 (LAMBDA's edge_weight is [23:16]), so
# write data bits [31:24] are not read either.
[[allow]]
what   = "unread_input"
names  = [
    "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
    "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]",
    "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]",
    "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
    "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
    "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "word accesses only, write strobes ignored, protection types unused, and no writable field above bit 23 (specification, section 7)"

# ==========================================================================
# Crossings
# ==========================================================================
# Each reset is asserted asynchronously and reaches only the first stage of
# its own two-flop synchronizer. The cfg synchronizer's output is the cfg
# domain's synchronous reset; the core synchronizer's output feeds one
# register for each core unit and lane (specification, section 8).
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in its own domain"

# In shift mode the synchronizers are plain flops outside the chains, and
# the scan muxes inside the scan flops leave the reset paths as they are.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are not scan flops, so shift mode keeps the functional reset paths"

# ==========================================================================
# Port budgets beyond the specification's
# ==========================================================================
# The scan ports are quiet in functional mode: the tester holds scan_in and
# ignores scan_out. They keep 100 ps on the core_clk chains (half a period
# on the cfg_clk chain), so their paths stay timed; half a period on the
# core_clk chains left scan_in 148 ps short of a lane's scan_in at SS after
# the clock tree (run T3). In shift mode the neighbours keep their
# functional budgets, and the tester drives scan_en and each chain, and
# samples each chain, within half the 10 ns shift period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["mc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["ff_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["lf_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.910]
output_ns = [0.0, 0.910]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are chained after global placement"

# ==========================================================================
# Power
# ==========================================================================
[power]
mode = "func"
