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
# Before the lane is routed, -D lane_views names the early views of the
# lane's placed or clocked database (make top-lane-views).
[[macro]]
name = "rdo_lane"
lef  = "$lane_views/rdo_lane.lef"
gds  = "$lane_views/rdo_lane.gds"
lib  = { slow = "$lane_views/rdo_lane_slow.lib", typical = "$lane_views/rdo_lane_typical.lib", fast = "$lane_views/rdo_lane_fast.lib" }

# ==========================================================================
# Crossings
# ==========================================================================
# Each reset is asserted asynchronously and reaches only the first stage of
# its own two-flop synchronizer, whose output is the domain's synchronous
# reset.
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
# functional budgets, and the tester drives and samples each chain within
# half the 10 ns shift period.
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
name      = ["scan_in*", "scan_out*"]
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
