# ==========================================================================
# pre_cts.tcl : lane clock pins held off the core_clk tree
# ==========================================================================

# The tree builder puts the lanes' clock pins on one macro tree with the
# top's clock gates and balances it against the lanes' insertion, which
# left the gates early and their branches unbalanced (run T14). The lanes
# are disconnected here and get a branch of their own in post_cts.tcl.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::rdo_lane_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rdo_lane"} continue
    lappend ::rdo_lane_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
if {[llength $::rdo_lane_clock_pins] == 0} {
    utl::error FLW 1130 "no lane clock pin on core_clk"
}
utl::info FLW 1131 "[llength $::rdo_lane_clock_pins] lane clock pins held off core_clk for the tree"

# The flow legalizes the tree right after building it, with the default
# reach of 500 sites and 100 rows. In T26 the tree builder's dummy load
# clkload8 (CKINVDCx20) stood in the full 5 um strip west of lane 0, more
# than 100 rows from the gap between the lane rows, and the stage stopped
# with DPL-0036. A call without arguments therefore gets the reach that
# this level's hooks give their own legalizations.
if {[llength [info commands ::rdo_detailed_placement_stock]] == 0} {
    rename ::detailed_placement ::rdo_detailed_placement_stock
    proc ::detailed_placement {args} {
        if {[llength $args] == 0} {
            set args {-max_displacement {1800 400}}
        }
        uplevel 1 [list ::rdo_detailed_placement_stock {*}$args]
    }
}
