# ==========================================================================
# port_skew.tcl : later clocks for clock-gated registers that miss setup
#                 from the input ports
# ==========================================================================

# Each port budget counts from the clock arrival at a reference register
# near the port registers' mean, taken late at the slow corner, while the
# capturing register's clock is taken early, so a port path loses the
# derates' spread of the whole tree before its logic (about 90 ps at SS on
# T34's global route, where the frame fetch entries of the ingest were
# clocked at 649.6 ps against a reference of 745.5 ps and missed by 55 ps
# from ff_valid). The clock tree step balances the means and cannot see
# this. A clock gate whose registers miss setup from a port therefore gets
# delay buffers ahead of its clock pin, as many as the miss needs and as
# the registers' own launch slack allows, both counted with a margin, and
# no more than keeps its latest register within limit_ps - margin_ps of the
# reference at SS and at FF: sign-off's clocks check holds every register
# on a port path within 5% of the period (45.45 ps) of the mean arrival.

# The reference and the arrivals are those of the sign-off SDC helper.
source /opt/signoff/sdc.tcl

proc port_skew_gate {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return NULL
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $driver_inst
        }
        if {![regexp {^BUF} $master]} {
            return NULL
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return NULL
}

proc port_skew_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[port_skew_sinks [$output getNet]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc port_skew_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
        utl::error FLW 1166 "no core_clk arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc port_skew {block cell step_slow step_fast margin_ps limit_ps max_count} {
    lassign [at_mean_arrival core_clk] - - - reference_pin
    sta::worst_slack_cmd max
    set reference [dict create slow [port_skew_arrival $reference_pin slow] fast [port_skew_arrival $reference_pin fast]]
    set step [dict create slow $step_slow fast $step_fast]
    set ports [get_ports -filter "direction == input" {mc_* ff_* ec_* lf_*}]
    set worst [dict create]
    foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path_end endpoint]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
        set gate [port_skew_gate $inst]
        if {$gate eq "NULL"} continue
        set slack [get_property $path_end slack]
        set name [$gate getName]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    set added 0
    dict for {name port_slack} $worst {
        set gate [$block findInst $name]
        set launch 1e9
        set registers 0
        set latest [dict create slow -1e9 fast -1e9]
        foreach sink [port_skew_sinks [[$gate findITerm GCLK] getNet]] {
            set clock_pin [get_pins -quiet [$sink getName]/CLK]
            if {$clock_pin ne ""} {
                foreach corner {slow fast} {
                    dict set latest $corner [expr {max([dict get $latest $corner], [port_skew_arrival $clock_pin $corner])}]
                }
            }
            foreach output {Q QN} {
                set pin [get_pins -quiet [$sink getName]/$output]
                if {$pin eq ""} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $launch} {
                    set launch $slack
                }
            }
            incr registers
        }
        set need [expr {int(ceil((-$port_slack + $margin_ps) / $step_slow))}]
        set room [expr {int(floor(($launch - $margin_ps) / $step_slow))}]
        set count [expr {min($need, $room, $max_count)}]
        foreach corner {slow fast} {
            set skew_room [expr {int(floor(([dict get $reference $corner] + $limit_ps - $margin_ps \
                - [dict get $latest $corner]) / [dict get $step $corner]))}]
            set count [expr {min($count, $skew_room)}]
        }
        utl::info FLW 1164 [format "%s: %d registers, port setup %.1f ps, launch setup %.1f ps, latest %.1f/%.1f ps against reference %.1f/%.1f ps (SS/FF), %d delay buffers" \
            $name $registers $port_slack $launch [dict get $latest slow] [dict get $latest fast] \
            [dict get $reference slow] [dict get $reference fast] [expr {max($count, 0)}]]
        if {$count <= 0} continue
        lassign [$gate getLocation] x y
        set load_inst $name
        set load_pin CLK
        for {set index 0} {$index < $count} {incr index} {
            set inst [$block findInst $load_inst]
            set pin [get_pins $load_inst/$load_pin]
            set buffer_name port_skew_${added}
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            set load_inst [[[[$inst findITerm $load_pin] getNet] getFirstOutput] getInst]
            set load_inst [$load_inst getName]
            set load_pin A
            incr added
        }
    }
    return $added
}
