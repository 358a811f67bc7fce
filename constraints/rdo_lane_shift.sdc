# ==========================================================================
# rdo_lane_shift.sdc : lane constraints, scan shift mode (ps, fF)
# ==========================================================================

# ==========================================================================
# core_clk
# ==========================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Left free, so that its path to the scan flops and clock gates is timed
# against the shift period. The tester switches it between the last shift
# edge and the capture edge.

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
# The lane keeps its functional port budgets while shifting at 100 MHz.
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
