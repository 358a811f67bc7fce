# ==========================================================================
# post_cts.tcl : clock branches balanced, then timing repair
# ==========================================================================

set ::clock_tree_built 1
read_sdc $::env(RDO_SDC)

# ==========================================================================
# Global-route parasitics
# ==========================================================================

# Clock arrivals are read on global-route parasitics. On T20's clock-tree
# database the branch means read 64 to 105 ps later on the global route
# than on placement parasitics at SS (free registers +76 ps), so that
# branches balanced on placement parasitics ended 65 ps apart at global
# route, and the top's registers ran about 85 ps later than the lanes,
# whose insertion comes from their views. The lane branch that this hook
# builds is built first on placement parasitics, since repair_clock_nets
# stops with EST-0104 (inconsistent parasitics state) once the router
# follows edits (run T21). The design is
# then legalized and routed once, with the routing stage's hook (pre_grt.tcl
# beside this file) and the congestion iterations of its GLOBAL_ROUTE_ARGS,
# which the flow clears in this stage. The router follows each balance
# buffer incrementally, and clock_parasitics routes the changed nets and
# estimates again before each measurement.
# The incremental route may leave a little overflow after many balance
# buffers (GRT-0116 at the cfg_clk balance, run T22). The estimate still
# stands, and the routing stage routes every net again, so it is allowed.
proc clock_parasitics {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}

proc clock_route_start {} {
    source [file join $::rdo_post_cts_dir pre_grt.tcl]
    global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_cts.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
}
set ::rdo_post_cts_dir [file dirname [info script]]
estimate_parasitics -placement

set balance_limit_ps 15.0
set allowed_ps 30.0
set max_buffers 60
set delay_buffer [lindex [split [string trim $::env(CTS_BUF_LIST)]] 0]

# ==========================================================================
# Clock arrivals
# ==========================================================================

proc mean_clock_arrival_ps {pins corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times core_clk $corner]} {
            set total [expr {$total + [dict get $times core_clk $corner] * 1e12}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 1134 "no core_clk arrival at the pins ($corner)"
    }
    return [expr {$total / $count}]
}

proc add_delay_buffer {cell inst_name pin_name name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 1138 "no instance $inst_name for a balance buffer"
    }
    lassign [$inst getLocation] x y
    set load_pin [get_pins -of_objects [get_cells $inst_name] -filter "name==$pin_name"]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $load_pin]] \
        -load_pins $load_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the name, so the new buffer is the load's driver.
    set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    return [[$driver getInst] getName]
}

proc add_delay_chain {cell inst_name pin_name count prefix} {
    for {set index 0} {$index < $count} {incr index} {
        set inst_name [add_delay_buffer $cell $inst_name $pin_name ${prefix}_$index]
        set pin_name A
    }
}

# ==========================================================================
# Gated branches
# ==========================================================================

# The tree builder balances a clock gate's clock pin with the registers,
# not the registers behind it, so each gated branch ends later by its own
# subtree (run T17 at SS: free registers 527 ps, gated branches 593 to 671
# ps). The free register tree and the early gates are delayed until every
# branch ends within the limit of the latest one. One buffer's step is
# measured first, and each branch then gets its share at once.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst getFirstOutput]
        if {[regexp {^(BUF|INV)} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
        } elseif {![regexp {^ICG} [$master getName]]} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc branch_means {branches corner} {
    sta::worst_slack_cmd max
    set means {}
    dict for {name pins} $branches {
        dict set means $name [mean_clock_arrival_ps $pins $corner]
    }
    return $means
}


# ==========================================================================
# Branches built before the global route
# ==========================================================================

# Lane branch (its balance follows the gated branches below)
set block [ord::get_db_block]
if {[info exists ::rdo_lane_clock_pins]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_cell [lindex [split [string trim $::env(CTS_BUF_LIST)]] end]
    set master [[ord::get_db] findMaster $clock_cell]
    set port [$block findBTerm core_clk]
    set port_net [$port getNet]
    set core [$block getCoreArea]

    # Root and leaves, each leaf just outside its lane's pin
    set lane_net [odb::dbNet_create $block core_clk_lanes]
    $lane_net setSigType CLOCK
    set root [odb::dbInst_create $block $master lane_clock_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $lane_net

    set lane_pins {}
    set leaf_x {}
    set leaf_y {}
    set index 0
    foreach entry $::rdo_lane_clock_pins {
        lassign $entry inst_name pin_name
        set lane [$block findInst $inst_name]
        set iterm [$lane findITerm $pin_name]
        lassign [$iterm getAvgXY] - pin_x pin_y
        set leaf [odb::dbInst_create $block $master lane_clock_leaf_$index]
        set leaf_net [odb::dbNet_create $block core_clk_lane_$index]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $lane_net
        [$leaf findITerm Y] connect $leaf_net
        $iterm connect $leaf_net
        $leaf setLocation $pin_x [expr {[[$lane getBBox] yMax] + $dbu / 2}]
        $leaf setPlacementStatus PLACED
        lappend lane_pins [get_pins [join $entry /]]
        lappend leaf_x $pin_x
        lappend leaf_y [expr {[[$lane getBBox] yMax] + $dbu / 2}]
        incr index
    }

    # The root sits in the band at the middle of the lane columns, so that
    # the leaves are about equally far from it.
    set root_x [expr {round(([tcl::mathfunc::min {*}$leaf_x] + [tcl::mathfunc::max {*}$leaf_x]) / 2.0)}]
    $root setLocation $root_x [tcl::mathfunc::max {*}$leaf_y]
    $root setPlacementStatus PLACED
    # The nets made through odb need fresh parasitics before the repair
    # (EST-0104 otherwise).
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # Every clock net, the tree builder's too, gets repeaters at 100 um
    # rather than the default 180 um: in T27 the latest leaves of the
    # register tree hung on a 165 um net and a 111 um net (wire4214 and
    # clkbuf_leaf_87 took 86.9 and 119.4 ps at FF), and the registers there
    # missed hold by 39.6 ps after the repair.
    repair_clock_nets -max_wire_length 100
    estimate_parasitics -placement
}

# The leaves and the repair buffers stand where they were made, some over
# the lanes, whose pins and M1 to M6 the router cannot reach: unlegalized,
# the global route did not converge (26 extra passes, run T21).
detailed_placement -max_displacement {1800 400}
clock_route_start

set block [ord::get_db_block]
set free_root [$block findInst clkbuf_regs_0_core_clk]
if {$free_root ne "NULL"} {
    set branches [dict create free [clock_sinks [[$free_root getFirstOutput] getNet]]]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set pins [clock_sinks [[$inst getFirstOutput] getNet]]
            if {[llength $pins] > 0} {
                dict set branches [$inst getName] $pins
                lappend gates [$inst getName]
            }
        }
    }
    # Step of one buffer at each corner, measured on the free tree
    set free [dict create free [dict get $branches free]]
    set before [dict create slow [branch_means $free slow] fast [branch_means $free fast]]
    add_delay_chain $delay_buffer clkbuf_regs_0_core_clk A 1 free_balance_probe
    clock_parasitics
    set after [dict create slow [branch_means $free slow] fast [branch_means $free fast]]
    foreach corner {slow fast} {
        dict set step $corner [expr {[dict get $after $corner free] - [dict get $before $corner free]}]
        if {[dict get $step $corner] <= 1.0} {
            utl::error FLW 1143 [format "a delay buffer moved the free registers by %.1f ps (%s)" [dict get $step $corner] $corner]
        }
    }
    utl::info FLW 1144 [format "one %s adds %.1f ps at SS and %.1f ps at FF" $delay_buffer \
        [dict get $step slow] [dict get $step fast]]
}

# ==========================================================================
# Leaves
# ==========================================================================

# Leaf buffers of the register tree and their registers. Late leaves are
# not moved: moving each leaf whose registers ended over 15 ps after the
# median one level up its tree (run T26) put several leaves on one upper
# net at once, whose driver then slowed every leaf below it, so the latest
# leaf went from 732.7 to 988.2 ps at SS in two passes; the third pass's
# estimate stopped with EST-0104.
proc clock_leaves {block} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set pins [clock_sinks [[$inst getFirstOutput] getNet]]
        if {[llength $pins] > 0} {
            dict set leaves [$inst getName] $pins
        }
    }
    return $leaves
}

# ==========================================================================
# Early leaves
# ==========================================================================

# Leaves far from the band's middle end early (run T18: 473 ps at u_decide's
# station context against a median of 602 ps at SS), and the clock reaches
# the band's east half 17 to 19 buffers below the west port. Delayed only
# to the median, the leaves still spread over 111 ps (run T28: 599.7 to
# 710.6 ps), and hold at the registers of the latest leaves (level2_cost_q
# from level1_cost_q) stayed 28.5 ps short after the repair (RSZ-0064).
# Each leaf whose registers end more than the limit before the latest leaf
# is therefore delayed towards the latest, by the step of one buffer. The
# gated branches are balanced after this step, against the delayed leaves.
if {$free_root ne "NULL"} {
    set leaves [clock_leaves $block]
    set means [branch_means $leaves slow]
    set sorted [lsort -real [dict values $means]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set latest [lindex $sorted end]
    set leaf_buffers 0
    set delayed 0
    dict for {name mean} $means {
        set count [expr {min(10, int(round(($latest - $mean) / [dict get $step slow])))}]
        if {$latest - $mean <= $balance_limit_ps || $count <= 0} continue
        add_delay_chain $delay_buffer $name A $count leaf_balance_$leaf_buffers
        incr leaf_buffers $count
        incr delayed
    }
    clock_parasitics
    set means [branch_means $leaves slow]
    utl::info FLW 1146 [format "%d of %d leaves delayed by %d buffers; leaves %.1f to %.1f ps at SS (median %.1f, latest %.1f ps before)" \
        $delayed [dict size $means] $leaf_buffers [tcl::mathfunc::min {*}[dict values $means]] \
        [tcl::mathfunc::max {*}[dict values $means]] $median $latest]
}

# ==========================================================================
# Gated branches, balance
# ==========================================================================

if {$free_root ne "NULL"} {
    set means [dict create slow [branch_means $branches slow] fast [branch_means $branches fast]]
    foreach corner {slow fast} {
        dict set target $corner [expr {[tcl::mathfunc::max {*}[dict values [dict get $means $corner]]] - $balance_limit_ps}]
    }
    utl::info FLW 1142 [format "free registers %.1f ps, gated branches %.1f to %.1f ps at SS; target %.1f ps at SS, %.1f ps at FF" \
        [dict get $means slow free] [tcl::mathfunc::min {*}[lrange [dict values [dict get $means slow]] 1 end]] \
        [tcl::mathfunc::max {*}[lrange [dict values [dict get $means slow]] 1 end]] \
        [dict get $target slow] [dict get $target fast]]

    # Each branch takes the count that leaves it nearest the targets at the
    # worse corner: the free tree is mostly wire and the gated subtrees are
    # short, so a count that meets SS alone left the free registers 20 to 44
    # ps late at FF (run T19).
    set gate_buffers 0
    dict for {name mean} [dict get $means slow] {
        set best_count 0
        set best_error 1e9
        for {set count 0} {$count <= 20} {incr count} {
            set error 0.0
            foreach corner {slow fast} {
                set error [expr {max($error, abs([dict get $means $corner $name] + $count * [dict get $step $corner] \
                    - [dict get $target $corner]))}]
            }
            if {$error < $best_error} {
                set best_error $error
                set best_count $count
            }
        }
        if {$best_count == 0} continue
        if {$name eq "free"} {
            set root [[[[$block findInst clkbuf_regs_0_core_clk] findITerm A] getNet] getFirstOutput]
            add_delay_chain $delay_buffer [[$root getInst] getName] A $best_count free_balance
        } else {
            add_delay_chain $delay_buffer $name CLK $best_count gate_balance_$gate_buffers
            incr gate_buffers $best_count
        }
    }
    clock_parasitics
    set means [branch_means $branches slow]
    set fast_means [branch_means $branches fast]
    utl::info FLW 1145 [format "after %d gate buffers: free registers %.1f ps, gated branches %.1f to %.1f ps at SS (FF %.1f, %.1f to %.1f)" \
        $gate_buffers [dict get $means free] [tcl::mathfunc::min {*}[lrange [dict values $means] 1 end]] \
        [tcl::mathfunc::max {*}[lrange [dict values $means] 1 end]] [dict get $fast_means free] \
        [tcl::mathfunc::min {*}[lrange [dict values $fast_means] 1 end]] \
        [tcl::mathfunc::max {*}[lrange [dict values $fast_means] 1 end]]]
}

# ==========================================================================
# Lane branch
# ==========================================================================

# The lanes' clock pins, held off the tree by pre_cts.tcl, get a branch of
# their own from the core_clk port: a root buffer in the band and one leaf
# buffer beside each lane's pin, the long nets buffered by
# repair_clock_nets. A second clock_tree_synthesis in this session stops
# with CTS-0065, so the branch is built by hand. Each leaf is then delayed
# until its lane's internal insertion (the mean of the view's min and max
# clock-tree paths) ends on the mean arrival of the top's registers at SS.
# If the lanes are late, the register tree's root is delayed first.
proc lane_insertion_ps {corner} {
    set channel [open $::env(RDO_LANE_VIEWS)/rdo_lane_$corner.lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        utl::error FLW 1132 "no core_clk pin in the lane's $corner view"
    }
    set values [regexp -all -inline {values\("([\d.]+)"\)} [string range $text $start [expr {$start + 2000}]]]
    if {[llength $values] < 8} {
        utl::error FLW 1133 "no clock-tree paths on the lane's core_clk ($corner view)"
    }
    # min rise, min fall, max rise, max fall
    return [expr {([lindex $values 1] + [lindex $values 5]) / 2.0}]
}


# Lane flops minus the top's registers, for each lane and corner
proc lane_offsets {lane_pins register_pins insertion} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set offsets {}
    foreach corner {slow fast} {
        set registers [mean_clock_arrival_ps $register_pins $corner]
        foreach pin $lane_pins {
            dict set offsets [get_full_name $pin] $corner [expr {[mean_clock_arrival_ps [list $pin] $corner] \
                + [dict get $insertion $corner] - $registers}]
        }
    }
    return $offsets
}

if {[info exists ::rdo_lane_clock_pins]} {
    set insertion [dict create slow [lane_insertion_ps slow] fast [lane_insertion_ps fast]]
    set register_pins {}
    foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "rdo_lane"} {
            lappend register_pins $pin
        }
    }
    set offsets [lane_offsets $lane_pins $register_pins $insertion]
    dict for {pin values} $offsets {
        utl::info FLW 1135 [format "%s: lane flops minus top registers %.1f ps at SS, %.1f ps at FF before balancing" \
            $pin [dict get $values slow] [dict get $values fast]]
    }

    # Late lanes: the register tree's root waits for the latest
    # The tree builder's root buffer; the port net itself may also feed the
    # lane root through repair buffers.
    if {[$block findInst clkbuf_0_core_clk] eq "NULL"} {
        utl::error FLW 1139 "no root buffer clkbuf_0_core_clk of the register tree"
    }
    set main_root [list clkbuf_0_core_clk A]
    utl::info FLW 1140 [format "register tree root %s, mean register arrival %.1f ps at SS, %.1f ps at FF" \
        [join $main_root /] [mean_clock_arrival_ps $register_pins slow] [mean_clock_arrival_ps $register_pins fast]]
    set latest [tcl::mathfunc::max {*}[lmap {pin values} $offsets {dict get $values slow}]]
    set root_buffers 0
    while {$latest > $balance_limit_ps && $root_buffers < $max_buffers} {
        set main_root [list [add_delay_buffer $delay_buffer {*}$main_root core_clk_balance_$root_buffers] A]
        incr root_buffers
        clock_parasitics
        set offsets [lane_offsets $lane_pins $register_pins $insertion]
        set previous $latest
        set latest [tcl::mathfunc::max {*}[lmap {pin values} $offsets {dict get $values slow}]]
        if {$latest >= $previous} {
            utl::error FLW 1141 [format "a buffer before the register tree moved the latest lane from %.1f to %.1f ps" \
                $previous $latest]
        }
    }

    # Early lanes: delay buffers in front of their leaves
    set lane_buffers 0
    set index 0
    foreach pin $lane_pins {
        set pin_name [get_full_name $pin]
        set load_inst lane_clock_leaf_$index
        set count 0
        # Most of the shortfall in one batch, then one buffer at a time
        set batch [expr {int(-[dict get $offsets $pin_name slow] / [dict get $step slow]) - 1}]
        if {$batch > 0} {
            add_delay_chain $delay_buffer $load_inst A $batch lane_batch_$index
            set count $batch
            clock_parasitics
            set offsets [lane_offsets $lane_pins $register_pins $insertion]
        }
        set previous [expr {abs([dict get $offsets $pin_name slow])}]
        while {[dict get $offsets $pin_name slow] < -$balance_limit_ps && $count < $max_buffers} {
            set name lane_balance_${index}_$count
            set load_inst [add_delay_buffer $delay_buffer $load_inst A $name]
            incr count
            clock_parasitics
            set offsets [lane_offsets $lane_pins $register_pins $insertion]
            if {abs([dict get $offsets $pin_name slow]) >= $previous} {
                break
            }
            set previous [expr {abs([dict get $offsets $pin_name slow])}]
        }
        incr lane_buffers $count
        incr index
    }
    dict for {pin values} $offsets {
        utl::info FLW 1136 [format "%s: lane flops minus top registers %.1f ps at SS, %.1f ps at FF" \
            $pin [dict get $values slow] [dict get $values fast]]
    }
    utl::info FLW 1137 "lane branch: $root_buffers buffers before the register tree, $lane_buffers before the lanes"
}

# ==========================================================================
# Port registers
# ==========================================================================

# The input budgets count from the SDC's reference register, the one
# nearest the mean clock arrival (at_mean_arrival). The registers that
# capture from the ports sat on early branches: in T27 at global route,
# ec_port_q was clocked at 625 ps, ec_read_q at 649 ps and the ingest's
# entries at 604 ps against a reference at 710 ps at SS, and every failing
# setup group began at an input port. Each clock net that feeds such
# registers and ends before the reference is delayed to it by whole
# buffers: at its driver where the net feeds nothing else, behind a new
# buffer for those registers otherwise. Clock gates are left out, since
# their enables hold no path from the ports.
proc reference_arrival_ps {corner} {
    lassign [at_mean_arrival core_clk] - - - pin
    return [mean_clock_arrival_ps [list $pin] $corner]
}

proc port_capture_nets {} {
    set nets [dict create]
    set ports [get_ports -filter "direction == input" {mc_* ff_* ec_* lf_*}]
    foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        dict set nets [[$clock_iterm getNet] getName] [$inst getName] [[$pin instance] find_pin CLK]
    }
    return $nets
}

if {[info exists step]} {
    set block [ord::get_db_block]
    set reference [dict create slow [reference_arrival_ps slow] fast [reference_arrival_ps fast]]
    set capture_nets [port_capture_nets]
    set port_buffers 0
    set delayed_nets 0
    dict for {net_name registers} $capture_nets {
        set net [$block findNet $net_name]
        sta::worst_slack_cmd max
        set pins {}
        foreach pin [dict values $registers] {
            if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]} {
                lappend pins $pin
            }
        }
        if {[llength $pins] < [dict size $registers]} continue
        set mean [mean_clock_arrival_ps $pins slow]
        set early [expr {[dict get $reference slow] - $mean}]
        set count [expr {min(8, int(round($early / [dict get $step slow])))}]
        if {$early <= $balance_limit_ps || $count <= 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::warn FLW 1153 "clock net $net_name of port registers has no driver"
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr sinks
            }
        }
        set driver_inst [[$driver getInst] getName]
        if {$sinks == [dict size $registers]} {
            set input_pin [expr {[regexp {^ICG} [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
            add_delay_chain $delay_buffer $driver_inst $input_pin $count port_capture_$port_buffers
        } else {
            set xs {}
            set ys {}
            foreach inst_name [dict keys $registers] {
                lassign [[$block findInst $inst_name] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
            set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
            set name port_capture_$port_buffers
            insert_buffer -buffer_cell $delay_buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
                -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            set first [[[[$block findInst [lindex [dict keys $registers] 0]] findITerm CLK] getNet] getFirstOutput]
            add_delay_chain $delay_buffer [[$first getInst] getName] A [expr {$count - 1}] ${name}_chain
        }
        utl::info FLW 1151 [format "port registers on %s: %d of %d sinks at %.1f ps, reference %.1f ps at SS, %d buffers" \
            $net_name [dict size $registers] $sinks $mean [dict get $reference slow] $count]
        incr port_buffers $count
        incr delayed_nets
    }
    if {$port_buffers > 0} {
        clock_parasitics
    }
    set capture_pins {}
    sta::worst_slack_cmd max
    dict for {net_name registers} $capture_nets {
        foreach pin [dict values $registers] {
            if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]} {
                lappend capture_pins $pin
            }
        }
    }
    utl::info FLW 1152 [format "%d nets of port registers delayed by %d buffers: registers %.1f ps, reference %.1f ps at SS (FF %.1f, %.1f)" \
        $delayed_nets $port_buffers [mean_clock_arrival_ps $capture_pins slow] [reference_arrival_ps slow] \
        [mean_clock_arrival_ps $capture_pins fast] [reference_arrival_ps fast]]
}

# ==========================================================================
# Crossing registers
# ==========================================================================

# The crossings between cfg_clk and core_clk are timed as synchronous paths,
# and their hold depends on both trees reaching the crossing registers at
# the same time. The cfg_clk tree is much smaller, so its root is delayed by
# clock buffers until its mean insertion at the crossing registers is within
# 30 ps of core_clk's at SS and at FF.

# Clock pins of the registers at either end of the paths between the two
# clocks, as {cfg_clk pins} {core_clk pins}. A path's start is reported at
# the register's output, so the clock pin is found on its instance. Ends
# on ports or lane pins have no clock pin of the top and are left out.
proc register_clock_pin {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
        return ""
    }
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin eq "NULL"} {
        return ""
    }
    return $clock_pin
}

proc crossing_clock_pins {} {
    set cfg_pins {}
    set core_pins {}
    foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set start [register_clock_pin [get_property $path_end startpoint]]
            set end [register_clock_pin [get_property $path_end endpoint]]
            if {$start eq "" || $end eq ""} continue
            if {$from eq "cfg_clk"} {
                dict set cfg_pins [get_full_name $start] $start
                dict set core_pins [get_full_name $end] $end
            } else {
                dict set core_pins [get_full_name $start] $start
                dict set cfg_pins [get_full_name $end] $end
            }
        }
    }
    return [list [dict values $cfg_pins] [dict values $core_pins]]
}

# Mean clock arrival in ps at the pins, for one clock and corner.
proc mean_arrival_ps {pins clock corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock $corner]} {
            set total [expr {$total + [dict get $times $clock $corner] * 1e12}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 951 "no arrival of $clock at the crossing registers ($corner)"
    }
    return [expr {$total / $count}]
}

proc crossing_offsets {cfg_pins core_pins} {
    # Arrivals are read from the timer's paths, which only a full update of
    # both sides leaves at every clock pin.
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set offsets {}
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[mean_arrival_ps $core_pins core_clk $corner] \
            - [mean_arrival_ps $cfg_pins cfg_clk $corner]}]
    }
    return $offsets
}

lassign [crossing_clock_pins] cfg_pins core_pins
if {[llength $cfg_pins] == 0 || [llength $core_pins] == 0} {
    utl::error FLW 952 "no crossing paths between cfg_clk and core_clk"
}
utl::info FLW 953 "crossing registers: [llength $cfg_pins] on cfg_clk, [llength $core_pins] on core_clk"

# ==========================================================================
# Balance
# ==========================================================================

set block [ord::get_db_block]
set root_net [[$block findBTerm cfg_clk] getNet]

# Each new buffer drives the whole cfg_clk tree. It sits by the old root,
# alternately 60 um to the east or west, so that each link carries wire as
# well as a cell. The core_clk tree is mostly wire and large buffers, and a
# chain of cells alone grew about 60 ps more from FF to SS than it did
# (run T17). The root net is looked up from the port each time, because
# removing a trial buffer may keep either net.
proc add_root_buffer {root_net cell index {prefix cfg_clk_balance} {distance 60}} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm cfg_clk] getNet]
    set root_load [lindex [$root_net getITerms] 0]
    lassign [[$root_load getInst] getLocation] x y
    set core [$block getCoreArea]
    set step [expr {$distance * [$block getDbUnitsPerMicron]}]
    set x [expr {$x + $step <= [$core xMax] && ($x - $step < [$core xMin] || [string match {*[02468]} $index]) ? $x + $step : $x - $step}]
    insert_buffer -buffer_cell $cell -net [$root_net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
}

# The core tree carries more wire, so its insertion falls less from SS to
# FF than a buffer chain does (20 buffers left 0.5 ps at SS and 36.3 ps at
# FF). Buffers are added while the predicted offset at the worse corner
# still shrinks, the step of each corner taken from the last buffer. The
# first measured step is larger than the later ones, so the first batch
# stops two buffers short of its prediction.
proc worse_offset {offsets} {
    return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

# The root buffers with their 60 um links grow about 0.45 ps from FF to SS
# for each ps at SS, and core_clk's tree at the crossing registers 0.36
# (run T34: steps of 102.6 to 108.8 ps at SS and 56.5 to 59.1 at FF,
# registers at 702.2 and 451.7 ps). The corners then drift apart as the
# chain grows, and T34 ended 61 ps apart (-30.4 ps at SS, +30.6 at FF),
# which no count of such buffers brings within 30 ps. A BUFx12f beside the
# root grew 0.29 ps for each ps (run T4: 12.7 ps at SS, 9.0 at FF), so the
# root buffers stop 200 ps short of core_clk at SS, and the rest is made
# up by BUFx12f beside the root, which closes the gap between the corners.
set fine_range_ps 200.0
set fine_buffer BUFx12f_ASAP7_75t_L
if {[lsearch -exact [split [string trim $::env(CTS_BUF_LIST)]] $fine_buffer] < 0} {
    utl::error FLW 957 "$fine_buffer is not among the clock buffers"
}

set added 0
set offsets [crossing_offsets $cfg_pins $core_pins]
if {[dict get $offsets slow] > $balance_limit_ps} {
    set before $offsets
    add_root_buffer $root_net $delay_buffer $added
    incr added
    clock_parasitics
    set offsets [crossing_offsets $cfg_pins $core_pins]
    set step_slow [expr {[dict get $before slow] - [dict get $offsets slow]}]
    set step_fast [expr {[dict get $before fast] - [dict get $offsets fast]}]
    utl::info FLW 959 [format "first root buffer: %.1f ps at SS, %.1f ps at FF (step %.1f and %.1f ps)" \
        [dict get $offsets slow] [dict get $offsets fast] $step_slow $step_fast]
    if {$step_slow <= 0.0} {
        utl::error FLW 956 [format "a root buffer moved cfg_clk by %.1f ps at SS" $step_slow]
    }

    # First batch
    set best 0
    set best_offset [worse_offset $offsets]
    for {set count 1} {$count < $max_buffers} {incr count} {
        set predicted [dict create \
            slow [expr {[dict get $offsets slow] - $count * $step_slow}] \
            fast [expr {[dict get $offsets fast] - $count * $step_fast}]]
        if {[dict get $predicted slow] < $fine_range_ps} break
        if {[worse_offset $predicted] < $best_offset} {
            set best $count
            set best_offset [worse_offset $predicted]
        }
    }
    for {set count 0} {$count < $best - 2} {incr count} {
        add_root_buffer $root_net $delay_buffer $added
        incr added
    }
    clock_parasitics
    set offsets [crossing_offsets $cfg_pins $core_pins]
    utl::info FLW 959 [format "first batch, %d root buffers: %.1f ps at SS, %.1f ps at FF" $added \
        [dict get $offsets slow] [dict get $offsets fast]]

    # One at a time
    while {$added < $max_buffers && [dict get $offsets slow] >= $fine_range_ps} {
        set predicted [dict create \
            slow [expr {[dict get $offsets slow] - $step_slow}] \
            fast [expr {[dict get $offsets fast] - $step_fast}]]
        if {[worse_offset $predicted] >= [worse_offset $offsets] || [dict get $predicted slow] < 0.0} {
            break
        }
        set before $offsets
        add_root_buffer $root_net $delay_buffer $added
        incr added
        clock_parasitics
        set offsets [crossing_offsets $cfg_pins $core_pins]
        set step_slow [expr {[dict get $before slow] - [dict get $offsets slow]}]
        set step_fast [expr {[dict get $before fast] - [dict get $offsets fast]}]
        utl::info FLW 959 [format "root buffer %d: %.1f ps at SS, %.1f ps at FF (step %.1f and %.1f ps)" $added \
            [dict get $offsets slow] [dict get $offsets fast] $step_slow $step_fast]
    }
}

# The prediction can stop one buffer short where the two corners pull
# apart (run T4: -6.5 ps at SS, 30.6 ps at FF after 19 buffers). Each
# buffer with its 60 um of wire takes about 63 ps at SS, so one more of
# them overshot both corners (run T29: 18.3 and 47.8 ps after 8 buffers,
# -77.8 and -5.0 ps after the ninth). The last steps are buffers beside the
# old root, added while the predicted worse offset still shrinks, the step
# taken from the last buffer. The earlier trial of each buffer size, with
# the trial buffer removed again each time, left the router's incremental
# state inconsistent on global-route parasitics: trial offsets alternated
# between about 80 and 190 ps and the next incremental route stopped with
# GRT-0116 (run T21).
set fine_step {}
while {$added < $max_buffers} {
    if {$fine_step eq ""} {
        if {[dict get $offsets slow] < -10.0 || [worse_offset $offsets] <= $balance_limit_ps} break
    } else {
        set predicted [dict create \
            slow [expr {[dict get $offsets slow] - [dict get $fine_step slow]}] \
            fast [expr {[dict get $offsets fast] - [dict get $fine_step fast]}]]
        if {[worse_offset $predicted] >= [worse_offset $offsets]} break
    }
    set before $offsets
    add_root_buffer $root_net $fine_buffer $added cfg_clk_balance 0
    incr added
    clock_parasitics
    set offsets [crossing_offsets $cfg_pins $core_pins]
    set fine_step [dict create \
        slow [expr {[dict get $before slow] - [dict get $offsets slow]}] \
        fast [expr {[dict get $before fast] - [dict get $offsets fast]}]]
    utl::info FLW 958 [format "root buffer %d beside the root: %.1f ps at SS, %.1f ps at FF" $added \
        [dict get $offsets slow] [dict get $offsets fast]]
    if {[worse_offset $offsets] >= [worse_offset $before]} {
        break
    }
}
clock_parasitics
set offsets [crossing_offsets $cfg_pins $core_pins]

dict for {corner offset} $offsets {
    utl::info FLW 954 [format "core_clk minus cfg_clk at the crossing registers, %s: %.1f ps after %d buffers" \
        $corner $offset $added]
}
dict for {corner offset} $offsets {
    if {abs($offset) > $allowed_ps} {
        # The balanced but unrepaired tree is kept, so that the miss can be
        # read without building the tree again. The stage itself stops.
        write_db $::env(RESULTS_DIR)/4_cts_balance_miss.odb
        utl::error FLW 955 [format "cfg_clk is %.1f ps off core_clk at the crossing registers (%s), over the %.0f ps allowed" $offset $corner $allowed_ps]
    }
}

# ==========================================================================
# Repair
# ==========================================================================

# The SDC is read again on the balanced trees, so that every port budget
# counts from the new mean arrival. Setup is repaired at SS, hold at SS and
# FF with HOLD_SLACK_MARGIN.
read_sdc $::env(RDO_SDC)
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The chains hop between clock-gate branches, which the tree balances only
# coarsely, so shift hold needs more buffers than the default cap of 20% of
# the instances (RSZ-0060 at 7,607 buffers, 5,873 endpoints, -74 ps at FF).
repair_timing_helper -max_buffer_percent 50

# Repair buffers over a lane are up to 95 um from a legal site. The flow
# clears DETAIL_PLACEMENT_ARGS in this stage, so the reach is given here.
global_route -start_incremental
detailed_placement -max_displacement {1800 400}
check_placement -verbose
# As in clock_parasitics: the routing stage routes every net again, so the
# incremental route that follows the repair buffers may leave overflow
# (GRT-0116 here after 88 minutes, run T25).
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The flow's own report of this stage ran before this hook.
report_metrics 4 "cts final"
