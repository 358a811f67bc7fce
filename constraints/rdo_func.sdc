# ==========================================================================
# rdo_func.sdc : rdo top level, functional mode
# ==========================================================================

# Times in ps, capacitances in fF.

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period 909 [get_ports core_clk]

# cfg_clk comes from the same generator at exactly half rate with rising
# edges aligned, so both clocks are timed together and no exception is set
# between them.
create_clock -name cfg_clk -period 1818 -waveform {0 909} [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# The implementation flow sets RDO_SCAN_EN_FREE to leave scan_en free, so
# that hold repair covers the shift paths as well. Sign-off holds it low.
if {[info exists ::env(RDO_SCAN_EN_FREE)]} {
    set scan_enable_free 1
} else {
    set scan_enable_free 0
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
}

# ==========================================================================
# Electrical environment
# ==========================================================================

# The hand-off views are written without a driver on the clocks, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::env(RDO_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# Every pin and port is held to the cell library's 320 ps transition limit.
# The lane's hand-off views and the top's ports carry no limit of their own,
# so without this the flow's repair never looked at them: on run T31's
# global route, lane 4's dsp_own inputs, driven 250 um along the north band,
# read up to 1.17 ns, and scan_out and s_axil_rdata up to 0.75 ns.
set_max_transition 320 [current_design]

# ==========================================================================
# Derates
# ==========================================================================

# The lane brings a Liberty view for each corner, so no instance here needs
# the 10% derate of a macro with only a typical view.

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ==========================================================================
# Port budgets
# ==========================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

proc set_port_budget {outside delay pattern} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Motion compensation, north edge
set_port_budget $core_outside 360 mc_*

# Frame fetch, north edge
set_port_budget $core_outside 450 ff_*

# Entropy coder, north edge
set_port_budget $core_outside 410 ec_*

# Loop filter, north edge
set_port_budget $core_outside 360 lf_*

# AXI4-Lite control, west edge
set_port_budget $cfg_outside 910 s_axil_*

# ==========================================================================
# Scan ports
# ==========================================================================

# Scan ports are quiet in this mode: the tester holds scan_in and ignores
# scan_out. Each keeps a budget so that its paths stay timed without binding
# placement: 100 ps for the core_clk chains, whose ports are up to 600 um
# from the first and last registers of their chains (half a period, 455 ps,
# left scan_in to a lane's scan_in 148 ps short at SS after the clock tree,
# run T3), and half a period for the cfg_clk chain. The last chain is the
# cfg_clk chain.
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set cfg_scan_in [get_ports scan_in\[$cfg_chain\]]
set cfg_scan_out [get_ports scan_out\[$cfg_chain\]]

set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 909 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max 909 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# Left free in the flow, scan_en keeps its hold checks for repair.
if {$scan_enable_free} {
    set_input_delay {*}$core_outside -max 455 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    if {![info exists ::env(RDO_VIEWS)]} {
        # scan_en switches only between the last shift edge and the capture
        # edge, one 10 ns shift period apart. The shift constraints leave it
        # free and time it against that period, so its setup is dropped
        # here. The hand-off views keep its setup arcs.
        set_false_path -setup -from [get_ports scan_en]
    }
}

# ==========================================================================
# Resets
# ==========================================================================

# The reset pins are asynchronous and reach only the first stage of their
# two-flop synchronizers. A bound of one period of the domain's clock keeps
# each synchronizer near its west pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports cfg_rst_n]

# The synchronizers absorb any arrival, so the reset pins get no hold check.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
