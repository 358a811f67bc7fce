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

# Input ports whose first loads stand far from the port, on paths with
# little setup slack, get a buffer at the port that drives all of the net's
# loads. The flow's input buffers are placed by their loads: on T34's
# global route, input79 stood 183 um from ff_valid, whose port then drove
# 40.2 fF (103.9 ps, and 43.5 ps in the buffer at a 220 ps input slew) on
# the worst path of the design (-51.6 ps into the ingest's frame fetch
# entries), and lf_ready (76 um, BUFx2) and ec_ready (59 um) led the next
# two families. Ports whose loads are all within min_um, clock ports and
# ports with more than slack_ps of setup slack are left alone, so the hold
# buffers on data ports stay as they are.
proc input_port_buffers {block cell min_um slack_ps prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {2 * $dbu}]
    set clock_ports {}
    foreach clk [all_clocks] {
        foreach src [get_property $clk sources] {
            lappend clock_ports [get_full_name $src]
        }
    }
    set added 0
    foreach port [get_ports -filter "direction==input"] {
        set name [get_full_name $port]
        if {[lsearch -exact $clock_ports $name] >= 0} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            set loc [[$iterm getInst] getLocation]
            set far [expr {max($far, abs([lindex $loc 0] - $px) + abs([lindex $loc 1] - $py))}]
            lappend loads [get_pins [$iterm getName]]
        }
        if {$far < $min_um * $dbu || [llength $loads] == 0} continue
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path eq "" || [get_property $path slack] > $slack_ps} continue
        set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset)}]
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer_${prefix}_in_$added -net_name port_net_${prefix}_in_$added
        utl::info FLW 1163 [format "%s: load %.1f um away, setup slack %.1f ps, buffered at the port" \
            $name [expr {$far / double($dbu)}] [get_property $path slack]]
        incr added
    }
    return $added
}
