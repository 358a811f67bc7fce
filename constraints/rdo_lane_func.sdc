# ==========================================================================
# rdo_lane_func.sdc : lane constraints, functional mode (ps, fF)
# ==========================================================================

# ==========================================================================
# core_clk
# ==========================================================================
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Held low in functional mode. The flow leaves it free (RDO_SCAN_EN_FREE) so
# that the shift paths get hold repair alongside the functional ones.
if {![info exists ::env(RDO_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(RDO_VIEWS)]} {
    # scan_en switches only between the last shift edge and the capture
    # edge, one 10 ns shift period apart. The shift constraints leave it
    # free and time it against that period, so its setup is dropped here.
    # The hand-off views keep its setup arcs for the top's shift mode.
    set_false_path -setup -from [get_ports scan_en]
}

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================
# The hand-off views are written without a driver on the clock, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::env(RDO_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The fakeram views are typical only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==========================================================================
# Port budgets
# ==========================================================================
# Inputs arrive within 500 ps of the clock, and outputs leave within 250 ps
# of the clock (909 - 250 = 659 ps of output delay).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set input_max 500
set output_max 659

# Reset and dispatch
set_input_delay {*}$outside -max $input_max [get_ports {core_rst_n dsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n dsp_*}]

# Coefficient and recon reads
set_input_delay {*}$outside -max $input_max [get_ports {crd_en crd_addr* rrd_en rrd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {crd_en crd_addr* rrd_en rrd_addr*}]
set_output_delay {*}$outside -max $output_max [get_ports {crd_data* rrd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {crd_data* rrd_data*}]

# Cost and boundary
set_output_delay {*}$outside -max $output_max [get_ports {cost_* bnd_*}]
set_output_delay {*}$outside -min 0 [get_ports {cost_* bnd_*}]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
