# ==========================================================================
# eco_stage.tcl : the routed ECO as a stage of its own (ORFS 'run' script)
# ==========================================================================
# Reads the router's database (5_2_drt.odb, or RDO_ECO_IN), runs the rounds
# of flow/scripts/eco_route.tcl on it and writes 5_2_route.odb, which the
# fill step reads. The mark 5_2_eco.ok tells make that the stage ended; ORFS
# 'run' pipes through tee and hides the exit code.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(RDO_ECO_IN)] ? $::env(RDO_ECO_IN) : "5_2_drt.odb"}]
file delete -force $::env(RESULTS_DIR)/5_2_eco.ok
# Pins without access point found by earlier runs of this stage, and the
# mark that asks the caller for another run (eco_route.tcl)
set ::env(RDO_ECO_PIN_FILE) $::env(RESULTS_DIR)/5_2_eco_drt_pins.txt
set ::env(RDO_ECO_RETRY) $::env(RESULTS_DIR)/5_2_eco.retry
file delete -force $::env(RDO_ECO_RETRY)
load_design $eco_in 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The incremental global route of a round needs the guides of the first.
if {![grt::have_routes]} {
    utl::error FLW 995 "$eco_in holds no global route guides"
}

# The rounds are those of the lane's settings (RDO_ECO_ROUNDS).
source [file join [file dirname [info script]] eco_route.tcl]

if {[info exists ::env(RDO_ECO_DRY)] && $::env(RDO_ECO_DRY) == 1} {
    utl::info FLW 997 "dry run: no database written"
    exit 0
}
if {![design_is_routed]} {
    utl::error FLW 996 "the database is not fully routed after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set mark [open $::env(RESULTS_DIR)/5_2_eco.ok w]
puts $mark "eco done"
close $mark
