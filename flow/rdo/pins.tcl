# ==========================================================================
# pins.tcl : pin placement of the top
# ==========================================================================

set block [ord::get_db_block]
set width [dict get $::rdo_floorplan width]
set height [dict get $::rdo_floorplan height]
set side_edge [dict get $::rdo_floorplan side_edge]
set band [dict get $::rdo_floorplan band]

# Routing tracks of the pin layers: offset and pitch in um.
set ::rdo_tracks [dict create \
    M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}]
set ::rdo_pin_width [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]
set pin_length 0.5

# ==========================================================================
# Ports by interface
# ==========================================================================

# Sort key: data bits first in bit order, then the other ports by name.
proc port_key {name data_base} {
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set rank [expr {$base eq $data_base ? 0 : 1}]
    return [format "%d %s %06d" $rank $base $bit]
}

proc interface_ports {pattern data_base} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend keyed [list [port_key $name $data_base] $name]
        }
    }
    set names {}
    foreach entry [lsort -index 0 $keyed] {
        lappend names [lindex $entry 1]
    }
    return $names
}

proc snap_to_track {layer position} {
    lassign [dict get $::rdo_tracks $layer] offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Places names evenly from start to end along one edge, alternating between
# the two layers given.
proc place_row {names edge start end layers length} {
    set count [llength $names]
    set step [expr {($end - $start) / max($count, 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [snap_to_track $layer [expr {$start + ($index + 0.5) * $step}]]
        set across [dict get $::rdo_pin_width $layer]
        switch -- $edge {
            north { set location [list $along $::rdo_die_height]; set size [list $across $length] }
            south { set location [list $along 0]; set size [list $across $length] }
            west  { set location [list 0 $along]; set size [list $length $across] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
    return $count
}
set ::rdo_die_height $height

# ==========================================================================
# North edge
# ==========================================================================

# The streams in their neighbours' bit order, bit 0 at the west end, and the
# buses from west to east as mc, ff, lf, ec. Each bus takes a share of the
# edge above the lane columns in proportion to its pin count, so the MC
# slots run west to east in the order of the lane columns.
# A bus's handshake and marks stand in the middle of its data bits, nearest
# the unit's port registers: at the east end of the ec bus, ec_ready's pin
# was 118 um east of the centre of ec_port_q and its wire took 95.2 ps of
# the path into ec_port_q at SS (run T25, placement: -20.6 ps).
proc middle_controls {names data_base} {
    set data {}
    set controls {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $data_base} {
            lappend data $name
        } else {
            lappend controls $name
        }
    }
    set half [expr {[llength $data] / 2}]
    return [concat [lrange $data 0 [expr {$half - 1}]] $controls [lrange $data $half end]]
}

set buses {}
foreach prefix {mc ff lf ec} {
    lappend buses $prefix [middle_controls [interface_ports ${prefix}_* ${prefix}_data] ${prefix}_data]
}
set north_count 0
foreach {prefix names} $buses {
    incr north_count [llength $names]
}

set bus_gap 2.0
set north_start $side_edge
set north_span [expr {$width - 2 * $side_edge - 3 * $bus_gap}]
set placed 0
set start $north_start
foreach {prefix names} $buses {
    set end [expr {$start + $north_span * [llength $names] / double($north_count)}]
    incr placed [place_row $names north $start $end {M5 M7} $pin_length]
    puts [format "pins: %-3s %3d pins on the north edge from %.2f to %.2f um" $prefix [llength $names] $start $end]
    set start [expr {$end + $bus_gap}]
}

# ==========================================================================
# West edge
# ==========================================================================

# AXI4-Lite, clocks and resets at the band's height, clocks and resets in
# the middle of the group, near the top's own logic.
set west_names [concat \
    [interface_ports s_axil_aw* s_axil_awaddr] \
    [interface_ports s_axil_w* s_axil_wdata] \
    [interface_ports s_axil_b* s_axil_bresp] \
    {core_clk cfg_clk core_rst_n cfg_rst_n} \
    [interface_ports s_axil_ar* s_axil_araddr] \
    [interface_ports s_axil_r* s_axil_rdata]]
set west_top [expr {$height - 2.0}]
set west_bottom [expr {$height - $band + 2.0}]
incr placed [place_row $west_names west $west_bottom $west_top {M4 M6} $pin_length]
puts [format "pins: %d pins on the west edge from %.2f to %.2f um" [llength $west_names] $west_bottom $west_top]

# ==========================================================================
# South edge
# ==========================================================================

# Scan ports, each chain's input beside its output, in chain order, which
# follows the lane columns from west to east.
set south_names {scan_en}
foreach name [interface_ports scan_in* scan_in] {
    regexp {\[(\d+)\]} $name -> chain
    lappend south_names $name "scan_out\[$chain\]"
}
incr placed [place_row $south_names south $side_edge [expr {$width - $side_edge}] {M5 M7} $pin_length]
puts [format "pins: %d pins on the south edge" [llength $south_names]]

# ==========================================================================
# Check
# ==========================================================================

set signal_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
if {$placed != $signal_count} {
    error "pins: placed $placed of $signal_count signal pins"
}
