# ==========================================================================
# eco_port_skew.tcl : port-register arrival step of the top's routed ECO
# ==========================================================================
# Procedures called in each round of flow/rdo/eco_stage_top.tcl on the
# extracted database. Sign-off's clocks check holds every register on a
# port path within 5% of its clock's period (30 ps at least) of the mean
# clock arrival of all the clock's registers, at every corner: 45.45 ps
# for core_clk and 90.9 ps for cfg_clk. The mean is taken here as the
# SDC takes it (::clock_arrival::measure of /opt/signoff/sdc.tcl, which
# the SDC sources), so that the step and sign-off judge the same offsets.
#
# Registers more than the limit less the margin before the mean at any
# corner get one delay buffer on their clock pins, a buffer for each clock
# net, at their centroid. Registers as far after the mean have their clock
# pin (or the clock pin of the clock gate ahead of them) moved from the
# output of the nearest buffer on their clock path to its input, which
# takes that buffer's delay out of their latency, or, where that input is
# a trunk net, to a strong buffer of their own on it
# (eco_port_skew_late_fix).
# The round's timing repair then reads the new latencies.

set eco_port_skew_fraction 0.05
set eco_port_skew_floor 30.0
set eco_port_skew_margin 5.0
set eco_port_skew_cell BUFx4_ASAP7_75t_L
set eco_port_skew_late_cell BUFx12f_ASAP7_75t_L
set eco_port_skew_late_count 0

# The limit of a clock, in ps
proc eco_port_skew_limit {clock_name} {
    set period [expr {[[sta::find_clock $clock_name] period] * 1e12}]
    return [expr {max($::eco_port_skew_fraction * $period, $::eco_port_skew_floor)}]
}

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

# Early register clock pins, as a dict of net name to pins, the late
# register clock pins, as a list of names, and the figures
# {count late worst_early worst_late} in ps.
proc eco_port_skew_violators {margin} {
    sta::worst_slack_cmd max
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins corner_means
        if {[dict size $corner_means] == 0} {
            error "no register arrival for $clock"
        }
        dict set means $clock $corner_means
    }
    set early [dict create]
    set late {}
    set worst_early 0.0
    set worst_late 0.0
    foreach pin [eco_port_registers] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set name [get_full_name $pin]
        dict for {clock corners} $times {
            if {![dict exists $means $clock]} {
                error "$name is clocked by $clock, which has no mean"
            }
            set limit [eco_port_skew_limit $clock]
            dict for {corner time} $corners {
                set offset [expr {($time - [dict get $means $clock $corner]) * 1e12}]
                set worst_early [expr {min($worst_early, $offset)}]
                set worst_late [expr {max($worst_late, $offset)}]
                if {$offset < -($limit - $margin)} {
                    set net [get_full_name [get_nets -of_objects $pin]]
                    if {![dict exists $early $net] || $name ni [dict get $early $net]} {
                        dict lappend early $net $name
                    }
                } elseif {$offset > $limit - $margin && $name ni $late} {
                    lappend late $name
                    utl::warn FLW 1169 [format "%s %.1f ps after the mean at %s (%s, limit %.2f ps)" $name $offset $corner $clock $limit]
                }
            }
        }
    }
    set count 0
    dict for {net names} $early {
        incr count [llength $names]
    }
    return [list $early $late [list $count [llength $late] $worst_early $worst_late]]
}

# The clock pin to move for a late register, and the buffer to move it
# above: walks up the clock path through clock gates (ICG*) to the first
# buffer. Returns {} where the path reaches anything else first.
proc eco_port_skew_late_point {block pin_name} {
    # Through the timer, since the database escapes the brackets of
    # generate-block names that the timer prints bare.
    set pins [get_pins -quiet $pin_name]
    set iterm [expr {[llength $pins] == 1 ? [sta::sta_to_db_pin $pins] : "NULL"}]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "no instance pin $pin_name"
    }
    for {set step 0} {$step < 8} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        if {[string match BUF* $master]} {
            return [list $iterm $inst]
        }
        return {}
    }
    return {}
}

# Moves the late registers' clock pins (or their clock gates' clock pins)
# above the nearest buffer; a buffer left with no load is removed.
# Returns the number of pins moved.
proc eco_port_skew_late_fix {block late} {
    set moves [dict create]
    foreach name $late {
        set point [eco_port_skew_late_point $block $name]
        if {$point eq ""} {
            utl::warn FLW 1172 "$name: no buffer on its clock path to move above"
            continue
        }
        lassign $point iterm inst
        set key [$inst getName]
        set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $moves $key] || $label ni [dict keys [dict get $moves $key]]} {
            dict set moves $key $label $iterm
        }
    }
    set moved 0
    set cell [[ord::get_db] findMaster $::eco_port_skew_late_cell]
    if {$cell eq "NULL"} {
        error "no master $::eco_port_skew_late_cell"
    }
    dict for {buffer_name pins} $moves {
        set inst [$block findInst $buffer_name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        # The input net of a leaf buffer is a trunk net when it drives
        # other clock buffers or gates: there the pins get a strong buffer
        # of their own, which drives only them (on T35 two pins moved onto
        # such a net read 196.5 ps of clock slew at typical).
        set trunk 0
        foreach other [$input getITerms] {
            if {[$other isOutputSignal] || [$other getInst] eq $inst} continue
            set other_master [[$other getInst] getMaster]
            if {[$other_master isBlock] || [regexp {^(BUF|INV|ICG|CKINV)} [$other_master getName]]} {
                set trunk 1
            }
        }
        set target $input
        if {$trunk} {
            set xs 0.0
            set ys 0.0
            dict for {label iterm} $pins {
                lassign [$iterm getAvgXY] ok x y
                set xs [expr {$xs + $x / double([dict size $pins])}]
                set ys [expr {$ys + $y / double([dict size $pins])}]
            }
            set name eco_port_late_$::eco_port_skew_late_count
            incr ::eco_port_skew_late_count
            set own [odb::dbInst_create $block $cell $name]
            set target [odb::dbNet_create $block ${name}_net]
            $own setLocation [expr {round($xs)}] [expr {round($ys)}]
            $own setPlacementStatus PLACED
            [$own findITerm A] connect $input
            [$own findITerm Y] connect $target
            utl::info FLW 1192 "$buffer_name drives from a trunk net: its late pins get $name ([$cell getName]) of their own"
        }
        dict for {label iterm} $pins {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
        set loads 0
        foreach other [$output getITerms] {
            if {![$other isOutputSignal]} {
                incr loads
            }
        }
        utl::info FLW 1173 "[dict size $pins] clock pins moved above $buffer_name ([[$inst getMaster] getName]): [join [dict keys $pins] {, }]; $loads loads left on it"
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            utl::info FLW 1174 "$buffer_name removed, with no load left"
        }
    }
    return $moved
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
