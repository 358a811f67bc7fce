# ==========================================================================
# eco_stage_top.tcl : the top's routed ECO stage (ORFS 'run' script)
# ==========================================================================
# The lane's stage (flow/scripts/eco_stage.tcl) with a clock-slew step in
# each round. The rounds are those of flow/scripts/eco_route.tcl, whose
# procedures this script calls (that file, which the lane's stage also
# reads, is unchanged): extraction in a session of its own, Vt swaps of
# slew drivers, then in one incremental global route the clock-slew split
# (flow/rdo/eco_clock.tcl), the slew split, repair_design and
# repair_timing, legalization of the new and changed cells alone, the
# incremental global route of the changed nets, and a detailed route
# (RDO_TOP_ECO_ROUTE, see eco_top_route). The clock split shares the
# round's detailed route. A last pass swaps threshold voltages only.
#
# The session loads the typical corner beside the slow and the fast one
# (CORNERS on the make line), since the clock-pin slew limit is judged at
# typical. Reads the router's database (5_2_drt.odb, or RDO_ECO_IN: a name
# in the results folder, or the absolute path of a kept round) and
# writes 5_2_route.odb, which the fill step reads, and the mark
# 5_2_eco.ok when it ends. RDO_ECO_DRY=1 stops after the first round's
# repairs and placement, before any routing, and writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_here [file dirname [file normalize [info script]]]
set eco_in [expr {[info exists ::env(RDO_ECO_IN)] ? $::env(RDO_ECO_IN) : "5_2_drt.odb"}]
# A round's database is kept outside the results folder (see below); named
# by an absolute path, it is copied in under a name of no stage's outputs.
if {[file pathtype $eco_in] eq "absolute"} {
    file copy -force $eco_in $::env(RESULTS_DIR)/eco_resume.odb
    set eco_in eco_resume.odb
}
file delete -force $::env(RESULTS_DIR)/5_2_eco.ok

# How a round routes (RDO_TOP_ECO_ROUTE): "changed" removes the wires of
# the nets that the round changed and routes them alone among the kept
# wires; "full" removes every signal wire and routes the die again on its
# guides; "none" runs no round, only the swap pass.
set eco_route_mode [expr {[info exists ::env(RDO_TOP_ECO_ROUTE)] ? $::env(RDO_TOP_ECO_ROUTE) : "changed"}]
if {$eco_route_mode ni {changed full none}} {
    utl::error FLW 1181 "RDO_TOP_ECO_ROUTE is '$eco_route_mode', not changed, full or none"
}
# A detailed route of the changed nets can stop with DRT-1231 (a pin
# without access point) on a net that the round did not change (T31, and
# the lane's L13 and L14). eco_detailed_route (flow/scripts/eco_route.tcl)
# then lists the pins and leaves the mark 5_2_eco.retry, and make runs the
# stage again: that run resumes from the round's database as it stood
# before its detailed route (written outside the results folder), removes
# the listed pins' wires too, and routes again, so the extraction and the
# repairs are not made twice.
set ::env(RDO_ECO_PIN_FILE) $::env(RESULTS_DIR)/5_2_eco_drt_pins.txt
set ::env(RDO_ECO_RETRY) $::env(RESULTS_DIR)/5_2_eco.retry
set eco_pre_db $::env(WORK_HOME)/eco_rounds/5_2_eco_pre.odb
set eco_resume [expr {$eco_route_mode eq "changed" && [file exists $::env(RDO_ECO_RETRY)] && [file exists $eco_pre_db]}]
file delete -force $::env(RDO_ECO_RETRY)
if {$eco_resume} {
    file copy -force $eco_pre_db $::env(RESULTS_DIR)/eco_resume.odb
    set eco_in eco_resume.odb
    utl::info FLW 1182 "resuming from the round's database before its detailed route, with the pins of [file tail $::env(RDO_ECO_PIN_FILE)]"
} else {
    file delete -force $::env(RDO_ECO_PIN_FILE) $eco_pre_db
}
load_design $eco_in 5_1_grt.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    utl::error FLW 995 "$eco_in holds no global route guides"
}
if {[lsearch $::env(CORNERS) typical] < 0} {
    utl::error FLW 975 "the clock-slew step needs the typical corner (CORNERS is $::env(CORNERS))"
}

# eco_route.tcl, sourced with no rounds, defines its procedures and
# extracts the routed database once (its own rounds are not run here).
# One round by default (RDO_TOP_ECO_ROUNDS): each round routes the whole
# die again (1 h 18 min on T35), and the round's repairs are made to
# margins that the full route eats into (see eco_setup_margin).
set eco_rounds_asked [expr {[info exists ::env(RDO_TOP_ECO_ROUNDS)] ? $::env(RDO_TOP_ECO_ROUNDS) : 1}]
if {$eco_route_mode eq "none"} {
    set eco_rounds_asked 0
}
set ::env(RDO_ECO_ROUNDS) 0
source [file join $eco_here .. scripts eco_route.tcl]
set ::env(RDO_ECO_ROUNDS) $eco_rounds_asked
source [file join $eco_here eco_clock.tcl]
source [file join $eco_here eco_port_skew.tcl]
source [file join $eco_here eco_scan_en.tcl]

# The committed SDC is read again on each extraction, as sign-off reads it,
# so that every port budget counts from the reference register nearest the
# port registers' mean on the routed tree. The written SDC of the routing
# stage keeps the register that the clock-tree stage chose: on T35's
# global-route database it read -9.1 ps on 69 endpoints where the SDC read
# again read -3.1 ps on one. The SPEF is read again after it, since the
# SDC's set_load is timed wrongly until then.
proc eco_top_read_sdc {spef} {
    set ::clock_tree_built 1
    catch {array unset ::clock_arrival::chosen}
    read_sdc $::env(RDO_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    foreach clock {core_clk cfg_clk} {
        set reference "no register"
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            set reference [lindex [split $key ,] 1]
        }
        utl::info FLW 1167 "$clock port budgets count from $reference"
    }
}
eco_top_read_sdc $eco_spef

# The top's slew report lists output ports too (the design's 320 ps
# limit), which eco_route.tcl's procedure takes for instance pins: T33's
# dry run stopped there with STA-2204 at scan_out[14]. This copy leaves
# ports out. Their nets get a buffer at the port (port_buffers.tcl)
# and then repair_design, so the Vt swap and the split see only pins.
proc eco_slew_violators {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set by_net [dict create]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
            error "unparsed line in the slew report: '$line'"
        }
        if {[string first / $pin_name] < 0 && [$block findBTerm $pin_name] ne "NULL"} {
            continue
        }
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {![dict exists $by_net $net_name] || $pin_name ni [dict get $by_net $net_name]} {
            dict lappend by_net $net_name $pin_name
        }
    }
    return $by_net
}

# Setup is repaired to a margin (in the Liberty's unit, ps), since the
# nets that a round routes again are timed on global-route estimates until
# the next extraction: T30's first round left -0.38 ps on such estimates,
# which would have taken a second round of detailed routing over the whole
# die. Hold keeps the flow's HOLD_SLACK_MARGIN.
# A full route of the die moves every net's parasitics: T35's first round
# repaired setup to +10 ps and hold to +10 ps, and its extraction after the
# full route read -36.3 ps and -11.7 ps; with +25 ps and +15 ps (3,549 hold
# buffers) it read -95.9 ps and -9.2 ps. A route of the changed nets keeps
# the other nets' parasitics, and the margins are the flow's. Hold is
# repaired to 15 ps: the flat timing check (both netlists, the lane's own
# parasitics) read hold at lane 5's first registers 11.6 ps worse than
# sign-off read at the lane's pins through its timing view (T35 after its
# routed ECO: -26.7 against -15.1 ps). That round (2,458 hold buffers)
# left sign-off's hold met (+1.6 ps, flat -10.1 ps), and each hold buffer
# is a net to route again, so a round on its database repairs hold to
# RDO_ECO_HOLD_MARGIN=5 (make line).
set eco_setup_margin [expr {[info exists ::env(RDO_ECO_SETUP_MARGIN)] ? $::env(RDO_ECO_SETUP_MARGIN) : 10}]
set eco_hold_margin [expr {[info exists ::env(RDO_ECO_HOLD_MARGIN)] ? $::env(RDO_ECO_HOLD_MARGIN) : 15}]

# With RDO_TOP_ECO_ROUTE=changed, the nets on the scan-enable and
# scan-input pins of the scan flops and clock gates are routed again with
# the changed nets. Each stop of a route of the changed nets on the top so
# far (T31's five, and two of T35's changed-net round) named such a pin on
# a net that the round had not changed, and a listed pin passed once its
# net was routed again; each stop cost 7 to 60 minutes of routing.
proc eco_top_clear_scan_wires {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        foreach pin_name {SE SI} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    set count 0
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# With RDO_TOP_ECO_ROUTE=full, after the repairs and the incremental global
# route of the changed nets, every signal wire is removed, and the detailed
# route starts from the guides alone.
proc eco_top_clear_signal_wires {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Output ports within the slew margin of the design's limit get a buffer
# at the port (port_buffers.tcl), as in the routing stage.
source [file join $eco_here port_buffers.tcl]

# Slew drivers: a buffer that drives a net with load pins over the slew
# limit becomes a BUFx12f. On T35's final database the worst three slew
# pins were each behind a BUFx2 in the channel between the lane rows
# whose net the router took around a lane to the north band: 66.6 fF of
# wire in the extraction, where the placement estimate reads 19.9 fF, so
# that no repair on estimates sees the miss. The larger footprint is
# legalized with the round's other changed cells.
set eco_top_slew_cell BUFx12f_ASAP7_75t_L
set eco_top_small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_* BUFx5_ASAP7_75t_*}
proc eco_top_upsize_slew {block} {
    set master [[ord::get_db] findMaster $::eco_top_slew_cell]
    if {$master eq "NULL"} {
        error "no master $::eco_top_slew_cell"
    }
    set count 0
    dict for {net_name pins} [eco_slew_violators] {
        set net [get_nets $net_name]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set old [[$inst getMaster] getName]
        if {![regexp {^BUFx(\d+)} $old -> drive] || $drive >= 12} continue
        $inst swapMaster $master
        incr count
        utl::info FLW 1193 "ECO slew: driver [$inst getName] of $net_name from $old to $::eco_top_slew_cell"
    }
    return $count
}

# Useful skew for the failing setup endpoints whose own paths have room
# (made with the round's other edits, on the extraction):
# a register whose data pin fails setup by less than eco_top_skew_floor,
# while every path that it launches has at least eco_top_skew_room ps of
# setup slack, gets a buffer on its clock pin (eco_top_skew_cell, an RVT
# BUFx2 with one load: about 30 ps at the slow corner). On T35's final
# database ec_ready reached u_stream/ec_nonempty_q -10.3 ps late, with
# that register clocked 96 ps before the port budget's reference
# register; the flat timing check read the same path at -24.5 ps. The
# round's hold repair then reads the new latency.
set eco_top_skew_room 80.0
set eco_top_skew_floor -25.0
set eco_top_skew_cell BUFx2_ASAP7_75t_R
proc eco_top_path_slack_ps {path} {
    set slack [get_property $path slack]
    # The property is in the user's time unit (ps here); guard against
    # seconds.
    if {abs($slack) < 1e-6 && $slack != 0} {
        set slack [expr {$slack * 1e12}]
    }
    return $slack
}
proc eco_top_useful_skew {block} {
    # The path objects of one find_timing_paths are freed by the next
    # search and by any edit, so each step reads what it needs first: the
    # failing endpoints, then each register's own paths, then the edits.
    # (Reading a path after an edit crashed the session with signal 11.)
    set done [dict create]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        set slack [eco_top_path_slack_ps $path]
        set end [get_property $path endpoint]
        set sta_inst [$end instance]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        if {$slack < $::eco_top_skew_floor} {
            utl::info FLW 1194 [format "ECO skew: %s fails setup by %.1f ps, beyond a clock buffer's reach" $name $slack]
            continue
        }
        set clk_pin [$sta_inst find_pin CLK]
        if {$clk_pin eq "NULL" || $clk_pin eq ""} continue
        lappend candidates [list $inst $name $clk_pin $slack]
    }
    set chosen {}
    foreach candidate $candidates {
        lassign $candidate inst name clk_pin slack
        set room 1e9
        foreach o [find_timing_paths -path_delay max -from $clk_pin -group_path_count 1 -endpoint_path_count 1] {
            set room [expr {min($room, [eco_top_path_slack_ps $o])}]
        }
        if {$room < $::eco_top_skew_room} {
            utl::info FLW 1194 [format "ECO skew: %s fails setup by %.1f ps; its own paths have %.1f ps, no buffer" $name $slack $room]
            continue
        }
        lappend chosen [list $inst $name $clk_pin $slack $room]
    }
    set added 0
    foreach item $chosen {
        lassign $item inst name clk_pin slack room
        lassign [$inst getLocation] x y
        set net [get_nets -of_objects $clk_pin]
        incr added
        insert_buffer -buffer_cell $::eco_top_skew_cell -net $net -load_pins $clk_pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_skew_$added -net_name eco_skew_net_$added
        utl::info FLW 1195 [format "ECO skew: %s fails setup by %.1f ps with %.1f ps on its own paths; its clock pin behind eco_skew_%d" \
            $name $slack $room $added]
    }
    return $added
}

set ::eco_top_routed_rounds 0

proc eco_top_figures {} {
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
                [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_top_run {block rounds hold_margin spef drt_args clock_limit clock_size clock_cell} {
    for {set round 1} {$round <= $rounds} {incr round} {
        # The sourcing of eco_route.tcl extracted the database just now;
        # eco_extract removes the SPEF first, so it exists only if that
        # extraction ended.
        if {$round > 1 || ![file exists $spef]} {
            eco_extract $spef
            eco_top_read_sdc $spef
        }
        lassign [eco_top_figures] setup hold slews caps
        utl::info FLW 990 [format "ECO round %d: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted)" \
            $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
        lassign [eco_clock_violators typical $clock_limit] clock_nets clock_count clock_worst
        utl::info FLW 970 [format "ECO round %d: %d register clock pins over %.1f ps at typical on %d nets, worst %.1f ps (extracted)" \
            $round $clock_count $clock_limit [dict size $clock_nets] $clock_worst]
        lassign [eco_port_skew_violators $::eco_port_skew_margin] skew_nets skew_late_pins skew_figures
        lassign $skew_figures skew_count skew_late skew_early_ps skew_late_ps
        utl::info FLW 1170 [format "ECO round %d: %d port registers within %.1f ps of the limit before the mean, %d after it; %.1f to %.1f ps (extracted)" \
            $round $skew_count $::eco_port_skew_margin $skew_late $skew_early_ps $skew_late_ps]
        if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $clock_count == 0 && $skew_count == 0 && $skew_late == 0} {
            return
        }
        # Vt swaps keep every wire, so they come before the snapshot.
        if {$slews > 0 && [eco_swap_slew $block] > 0} {
            lassign [eco_top_figures] setup hold slews caps
            utl::info FLW 981 [format "ECO round %d after the swaps: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted parasitics, wires unchanged)" \
                $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
            if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $clock_count == 0 && $skew_count == 0 && $skew_late == 0} {
                return
            }
        }
        set before [eco_snapshot $block]
        global_route -start_incremental
        if {$clock_count > 0} {
            set added [eco_clock_split $block $clock_nets $clock_size $clock_cell]
            # The split moves the latency of the nets' registers.
            lassign [eco_top_figures] setup hold slews caps
            utl::info FLW 979 [format "ECO round %d after %d clock buffers: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
                $round $added [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
        }
        if {$skew_count > 0} {
            set added [eco_port_skew_fix $block $skew_nets $::eco_port_skew_cell]
            lassign [eco_top_figures] setup hold slews caps
            utl::info FLW 1171 [format "ECO round %d after %d port-register clock buffers: worst setup %.1f ps, worst hold %.1f ps" \
                $round $added [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        }
        if {$skew_late > 0} {
            set moved [eco_port_skew_late_fix $block $skew_late_pins]
            lassign [eco_top_figures] setup hold slews caps
            utl::info FLW 1177 [format "ECO round %d after %d late port-register clock pins moved up: worst setup %.1f ps, worst hold %.1f ps" \
                $round $moved [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        }
        if {$round == 1} {
            set added [eco_scan_en_lanes $block]
            utl::info FLW 1178 "ECO round $round: $added scan_en buffers for the lanes' pins"
            set added [eco_scan_en_top $block]
            utl::info FLW 1178 "ECO round $round: $added scan_en buffers for the tree's deep nets"
        }
        # With RDO_TOP_ECO_ESTIMATE=1 the nets that the round adds from
        # here on get placement estimates, the edits in the database above
        # being made first: with
        # no estimate (EST-0027) T35's round timed new nets with no wire,
        # sized its repair buffers for short wires (63 slew pins at
        # sign-off) and read -75.9 ps of setup after its route where its
        # repairs had left +10 ps. The extraction is read again over the
        # estimates, before the SDC too, since the SDC picks its reference
        # registers from the clock arrivals when it is read (read on the
        # estimates alone, setup went from -11.5 to -32.9 ps).
        # RDO_TOP_ECO_ESTIMATE=1 (make line) turns this on; it is off by
        # default since a third round on the second's database stopped in
        # the slew split's insert_buffer with EST-0104 (inconsistent
        # parasitics state), and the second round's route still took
        # setup from +10.3 ps to -210.9 ps.
        if {[info exists ::env(RDO_TOP_ECO_ESTIMATE)] && $::env(RDO_TOP_ECO_ESTIMATE) == 1} {
            estimate_parasitics -placement
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner $spef
            }
            eco_top_read_sdc $spef
        }
        lassign [eco_top_figures] setup hold slews caps
        utl::info FLW 1196 [format "ECO round %d before the repairs: worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
            $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
        if {$setup < 0} {
            set added [eco_top_useful_skew $block]
            lassign [eco_top_figures] setup hold slews caps
            utl::info FLW 1197 [format "ECO round %d after %d useful-skew clock buffers: worst setup %.1f ps, worst hold %.1f ps" \
                $round $added [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        }
        if {$slews > 0} {
            detailed_placement
            set threshold [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
            set ports [port_buffers $block BUFx4_ASAP7_75t_R $threshold eco$round]
            utl::info FLW 1160 [format "ECO round %d: %d output ports over %.0f ps buffered at the port" $round $ports $threshold]
            set upsized [eco_top_upsize_slew $block]
            utl::info FLW 1193 "ECO round $round: $upsized slew drivers upsized"
            set split [eco_split_slew $block]
            utl::info FLW 988 "ECO round $round: $split nets split for slew"
        }
        # Placement estimates read T35's worst slew nets at a third of
        # their routed wire (see eco_top_upsize_slew), so buffers below
        # BUFx6f are barred for repair_design alone: T35's round had left
        # BUFx2 repair buffers on 134 um nets.
        if {$slews > 0 || $caps > 0} {
            set_dont_use $::eco_top_small_buffers
            repair_design
            unset_dont_use $::eco_top_small_buffers
        }
        if {$setup < 0 || $hold < 0} {
            repair_timing -setup_margin $::eco_setup_margin -hold_margin $hold_margin -repair_tns 100
        }
        # Only new and changed cells may move.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
                    && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        foreach clear {RDO_CHANNEL_CLEAR RDO_KEEPOUT_CLEAR} {
            if {[info exists ::env($clear)]} {
                source $::env($clear)
            }
        }
        detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set touched [eco_touched_nets $block $before]
        foreach net $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::info FLW 991 "ECO round $round: [llength $touched] nets changed"
        if {[info exists ::env(RDO_ECO_DRY)] && $::env(RDO_ECO_DRY) == 1} {
            utl::info FLW 989 "ECO round $round: dry run, nothing routed"
            return
        }
        global_route -end_incremental
        if {[llength $touched] == 0} {
            utl::info FLW 984 "ECO round $round: the repairs changed nothing, no routing"
            return
        }
        if {$::eco_route_mode eq "full"} {
            set cleared [eco_top_clear_signal_wires $block]
            utl::info FLW 969 "ECO round $round: the wires of all $cleared routed signal nets removed, the die is routed again on its guides"
        } else {
            set scan_nets [eco_top_clear_scan_wires $block]
            utl::info FLW 1186 "ECO round $round: the wires of $scan_nets nets on scan-enable and scan-input pins removed"
            file mkdir [file dirname $::eco_pre_db]
            write_db $::eco_pre_db
        }
        eco_top_route $block $drt_args [file rootname $spef]_r${round}_drt.log $round
    }
    eco_top_final $block $rounds $spef $clock_limit
}

# The round's detailed route, and the routed round's database kept
proc eco_top_route {block drt_args log_file round} {
    # Nets of pins without access point listed by earlier tries
    set listed [eco_listed_nets $block]
    foreach net $listed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {[llength $listed] > 0} {
        utl::info FLW 1183 "ECO round $round: the wires of [llength $listed] nets of listed pins removed"
    }
    eco_detailed_route $block $drt_args $log_file
    if {![design_is_routed]} {
        utl::error FLW 992 "ECO round $round left the design unrouted"
    }
    # Each round's routed database is kept for probes, outside the results
    # folder, whose stage outputs flow/scripts/stage.py removes when the
    # stage starts again.
    file mkdir $::env(WORK_HOME)/eco_rounds
    write_db $::env(WORK_HOME)/eco_rounds/5_2_eco_r${round}.odb
    set ::eco_top_routed_rounds $round
}

proc eco_top_final {block rounds spef clock_limit} {
    eco_extract $spef
    eco_top_read_sdc $spef
    lassign [eco_top_figures] setup hold slews caps
    utl::info FLW 990 [format "ECO after %d rounds: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted)" \
        $rounds [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
    lassign [eco_port_skew_violators $::eco_port_skew_margin] skew_nets skew_late_pins skew_figures
    lassign $skew_figures skew_count skew_late skew_early_ps skew_late_ps
    utl::info FLW 1170 [format "ECO after %d rounds: %d port registers within %.1f ps of the limit before the mean, %d after it; %.1f to %.1f ps (extracted)" \
        $rounds $skew_count $::eco_port_skew_margin $skew_late $skew_early_ps $skew_late_ps]
    lassign [eco_clock_violators typical $clock_limit] clock_nets clock_count clock_worst
    utl::info FLW 970 [format "ECO after %d rounds: %d register clock pins over %.1f ps at typical on %d nets, worst %.1f ps (extracted)" \
        $rounds $clock_count $clock_limit [dict size $clock_nets] $clock_worst]
    eco_top_swap_pass $block
}

# Cells that drive the failing setup paths get the next lower threshold
# voltage of the same cell (R to L, L to SL), a path at a time from the
# worst, until no path fails or no cell is left to swap. Registers are left
# as they are, since their clock-to-output also times hold. repair_timing
# with '-sequence vt_swap' was not used: on T35's first full-route round it
# also sized up and cloned cells, which left nets unrouted.
proc eco_top_vt_swap_setup {block} {
    set swapped 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
        if {[llength $paths] == 0} {
            break
        }
        set done [dict create]
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set sta_inst [$pin instance]
                if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
                set inst [sta::sta_to_db_inst $sta_inst]
                if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
                set name [$inst getName]
                if {[dict exists $done $name]} continue
                dict set done $name 1
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)([LR])$} $master -> stem flavor]} continue
                set faster [[ord::get_db] findMaster ${stem}[expr {$flavor eq "R" ? "L" : "SL"}]]
                if {$faster eq "NULL"} continue
                $inst swapMaster $faster
                incr count
            }
        }
        incr swapped $count
        lassign [eco_top_figures] setup hold slews caps
        utl::info FLW 1185 [format "ECO swap pass %d: %d cells swapped on %d failing paths; worst setup %.1f ps, worst hold %.1f ps" \
            [expr {$pass + 1}] $count [llength $paths] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        if {$count == 0} {
            break
        }
    }
    return $swapped
}

# The last pass keeps every wire: slew drivers and setup paths get cells of
# a lower threshold voltage, whose footprint and pins are those of the cell
# they replace, so the routed database needs no routing again. It works on
# the extraction of the last round's route.
proc eco_top_swap_pass {block} {
    lassign [eco_top_figures] setup hold slews caps
    if {$slews > 0} {
        set swapped [eco_swap_slew $block]
        utl::info FLW 1179 "ECO swap pass: $swapped slew drivers swapped"
    }
    lassign [eco_top_figures] setup hold slews caps
    if {$setup < 0} {
        set swapped [eco_top_vt_swap_setup $block]
        utl::info FLW 1184 "ECO swap pass: $swapped cells on setup paths swapped to a lower threshold voltage"
    }
    lassign [eco_top_figures] setup hold slews caps
    utl::info FLW 1180 [format "ECO after the swap pass: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted parasitics, wires unchanged)" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
}

# A stop in a round ends the stage with no database written, unless it
# stopped after the round's detailed route: the routed database is then
# whole, and sign-off reads what the ECO did not fix.
if {$eco_resume} {
    set eco_call {eco_top_route $eco_block $eco_drt_args [file rootname $eco_spef]_r1_drt.log 1
                  eco_top_final $eco_block 1 $eco_spef $eco_clock_limit}
} else {
    set eco_call {eco_top_run $eco_block $eco_rounds_asked $eco_hold_margin $eco_spef $eco_drt_args \
                      $eco_clock_limit $eco_clock_cluster $eco_clock_cell}
}
if {[catch $eco_call eco_message]} {
    # A stop before the first round's detailed route leaves the router's
    # database unrepaired but routed; that is a failure of the stage too
    # (a dry run on T33 stopped with STA-2204 in its first round and would
    # otherwise have passed).
    if {![design_is_routed] || $::eco_top_routed_rounds == 0} {
        utl::error FLW 976 "ECO stopped before a routed round, or with the design not fully routed: $eco_message"
    }
    utl::warn FLW 993 "ECO stopped: $eco_message"
}
if {[info exists ::env(RDO_ECO_DRY)] && $::env(RDO_ECO_DRY) == 1} {
    utl::info FLW 997 "dry run: no database written"
    exit 0
}
if {![design_is_routed]} {
    utl::error FLW 996 "the database is not fully routed after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set mark [open $::env(RESULTS_DIR)/5_2_eco.ok w]
puts $mark "eco done"
close $mark
