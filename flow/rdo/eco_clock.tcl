# ==========================================================================
# eco_clock.tcl : clock-pin slew step of the top's routed ECO
# ==========================================================================
# Procedures of the clock-slew step of the top's routed ECO, called in each
# round of flow/rdo/eco_stage_top.tcl on the extracted database.
#
# Register clock pins (macros' aside) are held to a slew limit at the typical corner
# (RDO_ECO_CLOCK_LIMIT_PS, in ps, default 55: the sign-off limit for this
# kit is 60 ps at typical, less 5 ps for the change between this
# extraction and sign-off's). The tree builder and the repair before routing
# judge clock nets by estimates: on T30's global route, with estimated
# parasitics at typical, 16 pins of one gated core_clk leaf net in u_ingest
# read up to 101 ps, and 18 pins on three long cfg_clk leaf nets up to
# 110 ps (T21's routed cfg_clk pins read 165 ps at sign-off).
#
# A leaf net with register clock pins over the limit gets its loads split by
# location into clusters of at most RDO_ECO_CLOCK_CLUSTER loads (default
# 8), each behind a buffer of its own at the cluster's centroid. Every load
# of the net then sees one more buffer, so the net's own skew stays as it
# was; the round's timing repair, which follows in the same round, reads
# the new latency. A net whose driver is not a single output pin stops the
# round.

set eco_clock_limit [expr {[info exists ::env(RDO_ECO_CLOCK_LIMIT_PS)] ? $::env(RDO_ECO_CLOCK_LIMIT_PS) : 55.0}]
set eco_clock_cluster [expr {[info exists ::env(RDO_ECO_CLOCK_CLUSTER)] ? $::env(RDO_ECO_CLOCK_CLUSTER) : 8}]
set eco_clock_cell [expr {[info exists ::env(RDO_ECO_CLOCK_CELL)] ? $::env(RDO_ECO_CLOCK_CELL) : "BUFx12f_ASAP7_75t_L"}]

# Worst slew (ps, rise or fall, late) at a pin in the named corner
proc eco_clock_pin_slew {pin scenes} {
    set worst -1.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set text [$vertex slew_scenes_string $rf $scenes max 0 4]
            if {![string is double -strict $text]} {
                error "unparsed slew '$text' at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $text)}]
        }
    }
    if {$worst < 0} {
        error "no slew at [get_full_name $pin]"
    }
    return $worst
}

# Register clock pins over the limit in the corner, as a dict
# net name -> {pins worst}, and the count and worst over all pins.
proc eco_clock_violators {corner limit} {
    set scenes [sta::find_scenes $corner]
    if {[llength $scenes] == 0} {
        error "corner $corner is not loaded"
    }
    set by_net [dict create]
    set count 0
    set worst 0.0
    set pins [all_registers -clock_pins]
    if {[llength $pins] == 0} {
        error "no register clock pins"
    }
    foreach pin $pins {
        # Macros (the lane's SRAMs) are no registers of the limit.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "no instance pin [get_full_name $pin] in the database"
        }
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set slew [eco_clock_pin_slew $pin $scenes]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $limit} continue
        incr count
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $by_net $net_name]} {
            lassign [dict get $by_net $net_name] names net_worst
            dict set by_net $net_name [list [concat $names [get_full_name $pin]] [expr {max($net_worst, $slew)}]]
        } else {
            dict set by_net $net_name [list [list [get_full_name $pin]] $slew]
        }
    }
    return [list $by_net $count $worst]
}

# Loads split into clusters of at most $size by location (k-means from
# spread starts), as a list of {pins x y}.
proc eco_clock_clusters {block loads size} {
    set points {}
    foreach load $loads {
        lassign [eco_pin_xy $block [get_full_name $load]] x y
        lappend points [list $load $x $y]
    }
    set k [expr {max(2, int(ceil([llength $points] / double($size))))}]
    # Farthest-point starts
    set centers [list [lrange [lindex $points 0] 1 2]]
    while {[llength $centers] < $k} {
        set best {}
        set best_d -1.0
        foreach point $points {
            lassign $point - x y
            set d 1e30
            foreach c $centers {
                set d [expr {min($d, abs($x - [lindex $c 0]) + abs($y - [lindex $c 1]))}]
            }
            if {$d > $best_d} {
                set best_d $d
                set best [list $x $y]
            }
        }
        lappend centers $best
    }
    for {set iter 0} {$iter < 20} {incr iter} {
        set groups [lrepeat $k {}]
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_d 1e30
            set i 0
            foreach c $centers {
                set d [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
                if {$d < $best_d} {
                    set best_d $d
                    set best $i
                }
                incr i
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved 0
        set new_centers {}
        foreach group $groups c $centers {
            if {[llength $group] == 0} {
                lappend new_centers $c
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 1]}]
                set sy [expr {$sy + [lindex $point 2]}]
            }
            set nc [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {abs([lindex $nc 0] - [lindex $c 0]) + abs([lindex $nc 1] - [lindex $c 1]) > 0.01} {
                set moved 1
            }
            lappend new_centers $nc
        }
        set centers $new_centers
        if {!$moved} break
    }
    set clusters {}
    foreach group $groups c $centers {
        if {[llength $group] == 0} continue
        set pins {}
        foreach point $group {
            lappend pins [lindex $point 0]
        }
        lappend clusters [list $pins {*}$c]
    }
    return $clusters
}

# Whether a clock load is part of the tree (a buffer, an inverter, a clock
# gate or a hardened block) rather than a register
proc eco_clock_tree_load {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "no instance pin [get_full_name $pin] in the database"
    }
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]}]
}

# Splits each net of the violators (a dict from eco_clock_violators) into
# clusters behind buffers of their own, placed at the clusters' centroids
# and not yet legalized. Returns the number of buffers added.
proc eco_clock_split {block by_net size cell} {
    set added 0
    dict for {net_name info} $by_net {
        lassign $info pins net_worst
        set net [get_nets $net_name]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            error "clock net $net_name has [llength $drivers] drivers"
        }
        set loads [get_pins -of_objects $net -filter "direction==input"]
        # On a net that also drives the tree (clock buffers, clock gates,
        # a lane's clock pin), only the registers' pins are split off: a
        # buffer ahead of a branch would move the latency of all its
        # registers. T35's ECO had moved two port registers onto such a net
        # (196.5 ps at typical at sign-off).
        set registers {}
        foreach load $loads {
            if {![eco_clock_tree_load $load]} {
                lappend registers $load
            }
        }
        if {[llength $registers] < [llength $loads]} {
            utl::info FLW 1191 [format "ECO clock slew: %s drives %d tree loads; its %d register pins alone are split" \
                $net_name [expr {[llength $loads] - [llength $registers]}] [llength $registers]]
            set loads $registers
        }
        set clusters [eco_clock_clusters $block $loads $size]
        foreach cluster $clusters {
            lassign $cluster group x y
            incr added
            insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $x $y] \
                -buffer_name eco_clk_$added -net_name eco_clk_net_$added
        }
        utl::info FLW 971 [format "ECO clock slew: %s (worst %.1f ps at %d pins), %d loads behind %d buffers" \
            $net_name $net_worst [llength $pins] [llength $loads] [llength $clusters]]
    }
    return $added
}
