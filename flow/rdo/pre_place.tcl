# ==========================================================================
# pre_place.tcl : core reset registers of the handshake ports, and the
# lower lanes' registers
# ==========================================================================

# The third-stage port reset registers of the ingest and the stream-out
# gate the handshake outputs mc_ready, ff_ready, ec_valid and lf_valid on
# the north edge (spec section 8). Left to the placer, the register that gated those
# ports sat next to core_rst_n on the west edge, and its path to ec_valid,
# 585 um away, missed setup by 128 ps at SS after the clock tree (run T3).
# Each of the two is therefore fixed in the band, below the mean x of the
# two ports that it gates, at the first free span of the third row below
# the die's north edge. The synchronizer and the units' own reset
# registers are left to the placer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -decreasing -index 0 $rows]
set port_row [lindex $rows 2 1]

proc fix_port_register {block row register ports} {
    set dbu [$block getDbUnitsPerMicron]
    set sum 0
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 980 "port $name not found"
        }
        set box [$bterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
    }
    set target_x [expr {$sum / [llength $ports]}]

    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string match "${register}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 981 "expected one reset register $register, found [llength $found]"
    }
    set inst [lindex $found 0]

    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$row_box yMin]
    set top [$row_box yMax]
    set width [[$inst getMaster] getWidth]
    set occupied {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$other getBBox]
        if {[$box yMax] <= $y || [$box yMin] >= $top} continue
        lappend occupied [list [$box xMin] [$box xMax]]
    }
    set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
    set placed 0
    while {$x + $width <= [$row_box xMax]} {
        set clear 1
        foreach span $occupied {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set clear 0
                set x [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
                break
            }
        }
        if {$clear} {
            set placed 1
            break
        }
    }
    if {!$placed} {
        utl::error FLW 982 "no free span for the reset register $register in row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 983 [format "%s fixed at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

fix_port_register $block $port_row ingest_port_rst_n_q {mc_ready ff_ready}
fix_port_register $block $port_row stream_port_rst_n_q {ec_valid lf_valid}

# ==========================================================================
# Per-lane registers of the lower row
# ==========================================================================

# Each lane's reset copy, dispatch stage and read-address copies drive that
# lane's pins. The lower row's pins face the channel between the rows. Left
# to the placer, the lower lanes' registers spread along the vertical
# channels from that channel up to the band, and the 5 um channel at the
# die's west edge, where the lower west lane's output buses climb, ended
# the global route with 51 overflowed cells (run T11). They are therefore
# fixed in the channel between the rows, above the pins that they drive,
# where the path from each register to its lane is short and the full
# cycle from the band is left to the wires through the channels.

# The lanes of the lower row
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdo_lane"} continue
    lappend lanes [list [[$inst getBBox] yMin] $inst]
}
if {[llength $lanes] == 0} {
    utl::error FLW 1101 "no lane instance found"
}
set upper_y [tcl::mathfunc::max {*}[lmap entry $lanes {lindex $entry 0}]]
set lower {}
set lower_top 0
foreach entry $lanes {
    lassign $entry y inst
    if {$y < $upper_y} {
        lappend lower $inst
        set lower_top [expr {max($lower_top, [[$inst getBBox] yMax])}]
    }
}

# Channel rows between the rows of lanes, lowest first
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_y} {
        lappend channel_rows [list [$box yMin] $row]
    }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
if {[llength $channel_rows] == 0} {
    utl::error FLW 1102 "no rows between the lane rows"
}

# Occupied spans of each channel row: taps and anything fixed so far
proc row_spans {block row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set ibox [$inst getBBox]
        if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
        if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
        lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
    return $spans
}

# Mean x of a lane's pins whose names match one of the patterns
proc pin_centre {inst patterns} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$iterm getBBox]
                incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 1103 "lane [$inst getName] has no pin matching $patterns"
    }
    return [expr {$sum / $count}]
}

# Registers go row by row from the lowest channel row up, within a span
# centred on the pins, each followed by a gap of 40% of its width for the
# repair buffers of its input wire.
proc fix_cluster {block rows insts centre span label} {
    set dbu [$block getDbUnitsPerMicron]
    set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    foreach entry $rows {
        if {[llength $queue] == 0} break
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0 [expr {max([$box xMin], $centre - $span / 2)}]
        set x1 [expr {min([$box xMax], $centre + $span / 2)}]
        set x [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
        set spans [row_spans $block $row]
        while {[llength $queue] > 0} {
            set inst [lindex $queue 0]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $x1} break
            set clear 1
            foreach occupied $spans {
                lassign $occupied s0 s1
                if {$x < $s1 && $x + $width > $s0} {
                    set clear 0
                    set x [expr {[$box xMin] + (($s1 - [$box xMin] + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {!$clear} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            lappend spans [list $x [expr {$x + $width}]]
            set gap [expr {((int(0.4 * $width) + $site - 1) / $site) * $site}]
            set x [expr {$x + $width + $gap}]
            set queue [lrange $queue 1 end]
        }
    }
    if {[llength $queue] > 0} {
        utl::error FLW 1104 "$label: [llength $queue] registers found no room in the channel"
    }
    utl::info FLW 1105 [format "%s: %d registers fixed around x = %.3f" $label [llength $insts] [expr {$centre / double($dbu)}]]
}

set span [expr {round(40.0 * $dbu)}]
foreach lane_inst $lower {
    # Names from the hierarchical netlist carry escaped brackets.
    set lane_name [string map {\\ ""} [$lane_inst getName]]
    if {![regexp {g_lane\[(\d+)\]} $lane_name -> index]} {
        utl::error FLW 1106 "lane [$lane_inst getName] has no index"
    }
    set stage {}
    set read {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[string match "g_lane\\\[$index\\\].*" $name] && ![string match "*u_lane*" $name]} {
            lappend stage $inst
        } elseif {[string match "*g_read_addr\\\[$index\\\].*" $name]} {
            lappend read $inst
        }
    }
    if {[llength $stage] == 0 || [llength $read] == 0} {
        utl::error FLW 1107 "lane $index: [llength $stage] stage and [llength $read] read-address registers found"
    }
    fix_cluster $block $channel_rows $stage \
        [pin_centre $lane_inst {dsp_* core_rst_n}] $span "lane $index dispatch stage"
    fix_cluster $block $channel_rows $read \
        [pin_centre $lane_inst {crd_addr* rrd_addr*}] $span "lane $index read addresses"
}
