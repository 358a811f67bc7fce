# ==========================================================================
# eco_port_skew.tcl : port-register arrival step of the top's routed ECO
# ==========================================================================
# Procedures called in each round of flow/rdo/eco_stage_top.tcl on the
# extracted database. Sign-off's clocks check holds every register on a
# port path within 5% of the period (45.45 ps at 909 ps) of the mean clock
# arrival of those registers, at every corner. The clock-tree stage
# balances them on global-route estimates; on T35's global-route database
# three loop filter read-pointer registers (u_stream/lf_read_q[0] to [2],
# on the free tree) read 48.0 to 48.8 ps before the mean at SS.
#
# Registers more than the limit less the margin before the mean at any
# corner get one delay buffer on their clock pins, a buffer for each clock
# net, at their centroid; the round's timing repair then reads the new
# latency. Registers as far after the mean are counted and named, since a
# buffer cannot make them earlier.

set eco_port_skew_limit [expr {[info exists ::env(RDO_ECO_PORT_SKEW_PS)] ? $::env(RDO_ECO_PORT_SKEW_PS) : 45.45}]
set eco_port_skew_margin 10.0
set eco_port_skew_cell BUFx4_ASAP7_75t_L

# Clock pins of the registers on paths from and to the data ports that
# sign-off's functional mode times (the scan ports are held there).
proc eco_port_register_pin {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq "" || [regexp {^ICG} [get_name $cell]]} {
        return ""
    }
    set pin [$inst find_pin CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}

proc eco_port_registers {} {
    set inputs [get_ports -filter "direction == input" {mc_* ff_* ec_* lf_* s_axil_*}]
    set outputs [get_ports -filter "direction == output" {mc_* ff_* ec_* lf_* s_axil_*}]
    set pins [dict create]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [eco_port_register_pin [[get_property $path_end endpoint] instance]]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[catch {$start instance} inst] || $inst eq "NULL" || $inst eq ""} continue
        set pin [eco_port_register_pin $inst]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Early register clock pins, as a dict of net name to pins, and the figures
# {count late worst_early worst_late} in ps.
proc eco_port_skew_violators {limit margin} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin [eco_port_registers] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $times {
            dict for {corner time} $corners {
                dict set arrivals $clock $corner [get_full_name $pin] [expr {$time * 1e12}]
            }
        }
    }
    set early [dict create]
    set late {}
    set worst_early 0.0
    set worst_late 0.0
    dict for {clock corners} $arrivals {
        dict for {corner pins} $corners {
            set values [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict for {name time} $pins {
                set offset [expr {$time - $mean}]
                set worst_early [expr {min($worst_early, $offset)}]
                set worst_late [expr {max($worst_late, $offset)}]
                if {$offset < -($limit - $margin)} {
                    set pin [get_pins $name]
                    set net [get_full_name [get_nets -of_objects $pin]]
                    if {![dict exists $early $net] || $name ni [dict get $early $net]} {
                        dict lappend early $net $name
                    }
                } elseif {$offset > $limit - $margin && $name ni $late} {
                    lappend late $name
                    utl::warn FLW 1169 [format "%s %.1f ps after the port registers' mean at %s (%s)" $name $offset $corner $clock]
                }
            }
        }
    }
    set count 0
    dict for {net names} $early {
        incr count [llength $names]
    }
    return [list $early [list $count [llength $late] $worst_early $worst_late]]
}

# insert_buffer stops with signal 8 in the detailed placer until the
# session has legalized once (as in port_buffers.tcl), so the step
# legalizes first; the placed cells do not move.
proc eco_port_skew_fix {block by_net cell} {
    detailed_placement
    set added 0
    dict for {net_name names} $by_net {
        set xs {}
        set ys {}
        set pins {}
        foreach name $names {
            set pin [get_pins $name]
            lappend pins $pin
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        set name eco_port_skew_$added
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        utl::info FLW 1168 "[llength $pins] early port registers on $net_name behind $name"
        incr added
    }
    return $added
}
