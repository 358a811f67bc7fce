# ==========================================================================
# rdo_shift.sdc : rdo top level, scan shift mode
# ==========================================================================

# Times in ps, capacitances in fF.

# ==========================================================================
# Clocks
# ==========================================================================

# Both clocks shift at 100 MHz from the tester with rising edges aligned,
# so they are timed together with no exception between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ==========================================================================
# Electrical environment
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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

# The neighbours keep their functional budgets, which the shift period
# meets with room to spare.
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

set_port_budget $core_outside 360 mc_*
set_port_budget $core_outside 450 ff_*
set_port_budget $core_outside 410 ec_*
set_port_budget $core_outside 360 lf_*
set_port_budget $cfg_outside 910 s_axil_*

# ==========================================================================
# Scan ports
# ==========================================================================

# The tester drives and samples each chain within half the shift period.
# The last chain is the cfg_clk chain.
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set cfg_scan_in [get_ports scan_in\[$cfg_chain\]]
set cfg_scan_out [get_ports scan_out\[$cfg_chain\]]

set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 5000 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max 5000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# scan_en is left free, so that its path to every scan flop and clock gate
# is timed against the shift period. The tester switches it between the
# last shift edge and the capture edge, within half the shift period like
# the scan inputs.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# ==========================================================================
# Resets
# ==========================================================================

# The reset pins are asynchronous and reach only the first stage of their
# two-flop synchronizers. They keep the bounds of the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports cfg_rst_n]

# The synchronizers absorb any arrival, so the reset pins get no hold check.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
