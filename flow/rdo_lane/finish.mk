# ==========================================================================
# finish.mk : lane fillers, final report and hand-off views
# ==========================================================================
# Keep-outs cleared before the legalizations of the global route's repair
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rdo_lane/pre_grt.tcl
export RDO_CHANNEL_CLEAR    = $(PROJECT_ROOT)/flow/rdo_lane/channel_clear.tcl

# Timing and slew ECO on the routed database, a stage of its own
# (flow/scripts/eco_stage.tcl) before the fillers go in. The second round
# extracts the first round's result and repairs only if it fails, since
# the buffers of a slew split add delay to the far loads.
export RDO_ECO_ROUNDS = 2

# Detailed routing stops after 20 iterations, so that a stage that does
# not converge still ends with a database. Violations that remain are
# listed by sign-off.
export DETAILED_ROUTE_END_ITERATION = 20

# The channels between SRAM columns are opened again for the fillers.
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/rdo_lane/pre_fill.tcl

# The final report reads the extracted parasitics once. The hook reads them
# again for each corner and reports both, as sign-off times them.
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/rdo_lane/final_report.tcl

# Typical Liberty, for the view that is written at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
