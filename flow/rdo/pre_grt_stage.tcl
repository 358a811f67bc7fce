# ==========================================================================
# pre_grt_stage.tcl : routing stage hook, capacity and port buffers
# ==========================================================================

set grt_hook_dir [file dirname [file normalize [info script]]]
source [file join $grt_hook_dir pre_grt.tcl]
source [file join $grt_hook_dir port_buffers.tcl]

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
detailed_placement
check_placement -verbose
utl::info FLW 1161 [format "%d output ports over %.0f ps buffered at the port" $port_count $port_threshold]
