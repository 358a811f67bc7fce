# ==========================================================================
# pre_grt_stage.tcl : routing stage hook, capacity and port buffers
# ==========================================================================

set grt_hook_dir [file dirname [file normalize [info script]]]
source [file join $grt_hook_dir pre_grt.tcl]
source [file join $grt_hook_dir port_buffers.tcl]
source [file join $grt_hook_dir port_skew.tcl]

# Output port buffers
# Placed here, before the route, so that the stage's own repair_design
# buffers the long inner nets that they leave. The threshold is the
# design's 320 ps transition limit less the flow's slew margin, on
# placement estimates. The placer is run once before insert_buffer, which
# otherwise can stop with signal 8.
estimate_parasitics -placement
detailed_placement
set port_threshold [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set port_count [port_buffers [ord::get_db_block] BUFx4_ASAP7_75t_R $port_threshold grt]

# Input port buffers, then later clocks for gated port registers that
# still miss setup from the ports, on placement estimates. Both are chosen
# by their own setup slack, so the stage's repairs meet the rest. On T34's
# global-route database (placement estimates) the input buffers alone
# moved ff_valid from -51.5 to -32.4 ps. One BUFx4 adds 26.4 ps at SS and
# 14.4 ps at FF on this tree (FLW-1144 in the clock tree stage of T34;
# BUFx4_ASAP7_75t_L is the first of the tree's buffer list, its delay buffer).
set input_count [input_port_buffers [ord::get_db_block] BUFx12f_ASAP7_75t_SL 40 50 grt]
estimate_parasitics -placement
set skew_count [port_skew [ord::get_db_block] BUFx4_ASAP7_75t_L 26.4 14.4 10 45.45 3]
detailed_placement
check_placement -verbose
utl::info FLW 1161 [format "%d output ports over %.0f ps buffered at the port" $port_count $port_threshold]
utl::info FLW 1165 [format "%d input ports buffered at the port, %d clock-gate delay buffers for port registers" $input_count $skew_count]
