# ==========================================================================
# port_buffers.tcl : buffers at output ports over the slew margin
# ==========================================================================

# Output ports whose transition is within the flow's slew margin of the
# design's 320 ps limit, or over it, get a buffer at the port. The flow's
# port buffers can sit far from their ports, and repair_design leaves such
# nets: on T33's global route, scan_out_buffer_14 stood 394 um from
# scan_out[14] and output511 197 um from s_axil_rdata[0], and of 40 pins
# over the limit, repair_design run again repaired 2. A buffer at each port
# makes the long wire an inner net, which repair_design then buffers
# (probe on T33's global route: 40 pins over the limit, 11 after 27 port
# buffers and repair_design). The buffer sits 2 um inside the core at the
# port's position; insert_buffer stopped with signal 8 in the detailed
# placer until the session had legalized once, so the caller legalizes
# first.
proc port_buffers {block cell threshold_ps prefix} {
    set core [$block getCoreArea]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    set added 0
    foreach port [get_ports -filter "direction==output"] {
        set slew [get_property $port slew_max]
        if {$slew eq "" || $slew < $threshold_ps} continue
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        insert_buffer -buffer_cell $cell -load_pins [list $port] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer_${prefix}_$added -net_name port_net_${prefix}_$added
        incr added
    }
    return $added
}
