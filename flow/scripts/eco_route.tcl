# ==========================================================================
# eco_route.tcl : timing and slew ECO on a routed database
# ==========================================================================
# Sourced by the lane's ECO stage (flow/scripts/eco_stage.tcl) and by the
# top's POST_DETAIL_ROUTE_TCL.
#
# The routed database is extracted with the kit's OpenRCX rules, as
# sign-off extracts it, and timed at every loaded corner. If setup or hold
# fails, or a slew or capacitance limit, the last violations are repaired
# in place: the driver of a net with pins over the slew limit in the
# extracted timing is swapped to a faster threshold voltage of the same
# footprint, which needs no routing; pins still over the limit get a
# buffer for the far part of their net, repair_design treats what it sees, and
# repair_timing repairs setup and hold with the extracted parasitics. New
# and changed cells alone are legalized, the wires of every net whose pins
# changed are removed, and the global and detailed routers route those
# nets again. A round whose repairs change nothing routes nothing. At most
# RDO_ECO_ROUNDS rounds (default 2) are run. A round that leaves the design
# unrouted stops the flow. RDO_ECO_DRY=1 stops after the first round's
# repairs, before any routing, to try the repairs on a routed database.

set eco_rounds [expr {[info exists ::env(RDO_ECO_ROUNDS)] ? $::env(RDO_ECO_ROUNDS) : 2}]
set eco_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set eco_block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef

# Extraction runs in a session of its own, on a copy of the database:
# extract_parasitics drops the router's patches from the database that it
# runs on, and L9's routed lane, extracted here in the routing session,
# lost them all (21,275 Min_Area markers on M2 at sign-off).
proc eco_extract {spef} {
    set base [file rootname $spef]
    write_db ${base}_copy.odb
    set script [open ${base}_extract.tcl w]
    puts $script "read_db ${base}_copy.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $script "write_spef $spef"
    close $script
    file delete -force $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) ${base}_extract.tcl \
        > ${base}_extract.log 2>@1
    file delete -force ${base}_copy.odb
    if {![file exists $spef]} {
        utl::error FLW 994 "extraction wrote no $spef (see ${base}_extract.log)"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Master and location of every instance, to find what a repair touched.
proc eco_snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc eco_touched_nets {block before} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    # Nets that lost a removed instance
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Pins over their slew limit in the present (extracted) timing, as a dict
# net name -> pins. report_check_types is parsed line by line; a line that
# is neither a header nor a violation stops the ECO.
proc eco_slew_violators {} {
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
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {![dict exists $by_net $net_name] || $pin_name ni [dict get $by_net $net_name]} {
            dict lappend by_net $net_name $pin_name
        }
    }
    return $by_net
}

# The pin is found through the timer, because the database escapes the
# brackets of generate-block names that the report prints bare (T21:
# g_lane[1].stage_shared_q[62]$_DFF_P_/D).
proc eco_pin_xy {block pin_name} {
    set pins [get_pins -quiet $pin_name]
    set iterm [expr {[llength $pins] == 1 ? [sta::sta_to_db_pin $pins] : "NULL"}]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "no instance pin $pin_name in the database"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A driver of a net with load pins over the slew limit is first swapped to
# the next faster threshold voltage of the same cell (R to L, L to SL; an
# L to R swap on L13 raised the count from 7 to 39 pins).
# The flavors share footprint and pins, so the routing stays as it is and
# only the GDS changes. On L13 the 107-load net u_ixfm/net5425 missed the
# limit by 1 ps at FF at 7 pins, and its BUFx10 driver swapped from L to SL
# met it with setup and hold unchanged (read on L13's final database and
# sign-off parasitics). Returns the number of swaps.
proc eco_swap_slew {block} {
    set count 0
    dict for {net_name pins} [eco_slew_violators] {
        set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)([LR])$} $master -> stem flavor]} continue
        set faster [[ord::get_db] findMaster ${stem}[expr {$flavor eq "R" ? "L" : "SL"}]]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr count
        utl::info FLW 982 "ECO slew: driver [$inst getName] of $net_name swapped from $master to [$faster getName]"
    }
    return $count
}

# The router's wires make the far end of a long net slower than any
# estimate that the repair can read (repair_design has no extracted
# parasitics: EST-0027). For each net with load pins over the limit, the
# loads nearer to the violators' centroid than to the driver get a buffer
# of their own, placed at their centroid. A violating driver pin is left to
# repair_design.
proc eco_split_slew {block} {
    set count 0
    dict for {net_name pins} [eco_slew_violators] {
        set net [get_nets $net_name]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $drivers] != 1} {
            utl::warn FLW 985 "ECO slew: net $net_name has [llength $drivers] drivers, not split"
            continue
        }
        set far_pins {}
        foreach pin_name $pins {
            if {[get_property [get_pins $pin_name] direction] eq "input"} {
                lappend far_pins $pin_name
            }
        }
        if {[llength $far_pins] == 0} continue
        lassign [eco_pin_xy $block [get_full_name $drivers]] dx dy
        set cx 0.0
        set cy 0.0
        foreach pin_name $far_pins {
            lassign [eco_pin_xy $block $pin_name] x y
            set cx [expr {$cx + $x / [llength $far_pins]}]
            set cy [expr {$cy + $y / [llength $far_pins]}]
        }
        set group {}
        set gx 0.0
        set gy 0.0
        foreach load $loads {
            set load_name [get_full_name $load]
            lassign [eco_pin_xy $block $load_name] x y
            set to_far [expr {abs($x - $cx) + abs($y - $cy)}]
            set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$load_name in $far_pins || $to_far < $to_driver} {
                lappend group $load
                set gx [expr {$gx + $x}]
                set gy [expr {$gy + $y}]
            }
        }
        if {[llength $group] == [llength $loads]} {
            utl::warn FLW 986 "ECO slew: every load of $net_name is far, not split"
            continue
        }
        set gx [expr {$gx / [llength $group]}]
        set gy [expr {$gy / [llength $group]}]
        set cell [expr {[llength $group] <= 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx10_ASAP7_75t_L"}]
        incr count
        insert_buffer -buffer_cell $cell -net $net -load_pins $group -location [list $gx $gy] \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        utl::info FLW 987 [format "ECO slew: %s, %d of %d loads behind %s at (%.1f, %.1f)" \
            $net_name [llength $group] [llength $loads] $cell $gx $gy]
    }
    return $count
}

# The repair keeps to the flow's cell lists.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set eco_drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend eco_drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router's output of a detailed route is copied to a file of its own,
# so that a stop can be read back. DRT-1231 (a pin without an access
# point) can stop an ECO's detailed route on a net that the ECO did not
# touch: on L13 the SE pin of an untouched flop stopped it 7 minutes into
# its first iteration. A second detailed_route in the same session starts
# from the router's own state of the stopped one (560 violations at half of
# its first iteration on L13, and a second pin without access), so the
# pins are listed in RDO_ECO_PIN_FILE and the stage runs again from the
# router's database: the nets of the listed pins then lose their wires
# with the ECO's own nets (eco_listed_nets) and are routed with them. The
# mark RDO_ECO_RETRY tells the caller to run the stage again. Any other
# stop, or a DRT-1231 that names no pin, ends the ECO.
proc eco_drt_stop_pins {log_file} {
    set pins {}
    set handle [open $log_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    close $handle
    return $pins
}

proc eco_listed_pins {} {
    set pins {}
    if {[info exists ::env(RDO_ECO_PIN_FILE)] && [file exists $::env(RDO_ECO_PIN_FILE)]} {
        set handle [open $::env(RDO_ECO_PIN_FILE)]
        foreach line [split [read $handle] "\n"] {
            set line [string trim $line]
            if {$line ne "" && $line ni $pins} {
                lappend pins $line
            }
        }
        close $handle
    }
    return $pins
}

# Nets of the pins listed by earlier runs of the stage
proc eco_listed_nets {block} {
    set nets {}
    foreach pin [eco_listed_pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "the pin list names $pin, which is no instance pin of the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "the pin list names $pin, which is on no net"
        }
        lappend nets $net
    }
    return $nets
}

proc eco_detailed_route {block drt_args log_file} {
    utl::teeFileBegin $log_file
    set failed [catch {detailed_route {*}$drt_args} message]
    utl::teeFileEnd
    if {!$failed} {
        return
    }
    if {$message ne "DRT-1231"} {
        error "detailed route stopped: $message"
    }
    set pins [eco_drt_stop_pins $log_file]
    if {[llength $pins] == 0} {
        error "detailed route stopped with DRT-1231 and its log names no pin"
    }
    if {![info exists ::env(RDO_ECO_PIN_FILE)] || ![info exists ::env(RDO_ECO_RETRY)]} {
        error "detailed route stopped with DRT-1231 on [join $pins {, }], and no pin file is set"
    }
    set listed [eco_listed_pins]
    set handle [open $::env(RDO_ECO_PIN_FILE) a]
    foreach pin $pins {
        if {$pin in $listed} {
            close $handle
            error "DRT-1231 on $pin, whose net was routed again already"
        }
        puts $handle $pin
    }
    close $handle
    close [open $::env(RDO_ECO_RETRY) w]
    error "detailed route stopped with DRT-1231 on [join $pins {, }]; listed for the next run of the stage"
}

proc eco_run {block rounds hold_margin spef drt_args} {
    for {set round 1} {$round <= $rounds} {incr round} {
        eco_extract $spef
        set setup [sta::worst_slack_cmd max]
        set hold [sta::worst_slack_cmd min]
        set slews [sta::max_slew_violation_count]
        set caps [sta::max_capacitance_violation_count]
        utl::info FLW 990 [format "ECO round %d: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted)" \
            $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
        if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
            return
        }
        # Threshold-voltage swaps keep every wire, so they come before the
        # snapshot that decides which nets are routed again.
        if {$slews > 0 && [eco_swap_slew $block] > 0} {
            set setup [sta::worst_slack_cmd max]
            set hold [sta::worst_slack_cmd min]
            set slews [sta::max_slew_violation_count]
            set caps [sta::max_capacitance_violation_count]
            utl::info FLW 981 [format "ECO round %d after the swaps: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted parasitics, wires unchanged)" \
                $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
            if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
                return
            }
        }
        set before [eco_snapshot $block]
        global_route -start_incremental
        # Slew and capacitance first: L9's routed lane kept 48 pins over the
        # 0.32 ns slew limit at SS, which the repair at global route had met
        # with its estimated wires, and L11's 38, of which repair_design found
        # 2 (it reads no extracted parasitics).
        if {$slews > 0} {
            set split [eco_split_slew $block]
            utl::info FLW 988 "ECO round $round: $split nets split for slew"
        }
        if {$slews > 0 || $caps > 0} {
            repair_design
        }
        if {$setup < 0 || $hold < 0} {
            repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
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
        set listed [expr {$round == 1 ? [eco_listed_nets $block] : {}}]
        if {[llength $listed] > 0} {
            utl::info FLW 983 "ECO round $round: [llength $listed] nets of pins without access point in earlier runs are routed again too"
        }
        foreach net [concat $touched $listed] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::info FLW 991 "ECO round $round: [llength $touched] nets to route again"
        if {[info exists ::env(RDO_ECO_DRY)] && $::env(RDO_ECO_DRY) == 1} {
            utl::info FLW 989 "ECO round $round: dry run, nothing routed"
            return
        }
        global_route -end_incremental
        if {[llength $touched] == 0} {
            utl::info FLW 984 "ECO round $round: the repairs changed nothing, no routing"
            return
        }
        eco_detailed_route $block $drt_args [file rootname $spef]_r${round}_drt.log
        if {![design_is_routed]} {
            utl::error FLW 992 "ECO round $round left the design unrouted"
        }
    }
    eco_extract $spef
    utl::info FLW 990 [format "ECO after %d rounds: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations (extracted)" \
        $rounds [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A failed ECO leaves the routed database as the router wrote it, and says
# so in the log; sign-off then reads the violations that it did not fix.
if {[catch {eco_run $eco_block $eco_rounds $eco_hold_margin $eco_spef $eco_drt_args} eco_message]} {
    utl::warn FLW 993 "ECO stopped: $eco_message"
}
